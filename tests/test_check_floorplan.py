"""The floorplan check must catch a macro turned R90, fail on input it can't read and hold each level to its own outline."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
TURNED = os.path.join(ROOT, "tests", "cases", "macro_r90.def")
COMPACT = os.path.join(ROOT, "tests", "cases", "compact_floorplan.def")


def run(*args):
    return subprocess.run([sys.executable, CHECK, *args], capture_output=True, text=True)


def test_turned_macro_fails():
    result = run("--def", TURNED)
    assert result.returncode == 1
    assert "FAIL  macro orientation: macro_0 W" in result.stdout


def test_upright_macros_pass(tmp_path):
    upright = tmp_path / "upright.def"
    with open(TURNED) as source:
        upright.write_text(source.read().replace(" W ;", " N ;"))
    result = run("--def", str(upright))
    assert result.returncode == 0, result.stdout


def test_missing_input_fails(tmp_path):
    result = run("--def", str(tmp_path / "missing.def"))
    assert result.returncode == 2
    assert "missing.def" in result.stderr


def test_unreadable_chains_fail(tmp_path):
    broken = tmp_path / "chains.json"
    broken.write_text("{")
    result = run("--def", TURNED, "--chains", str(broken))
    assert result.returncode == 2


def pin_case(tmp_path, x, y):
    """The macro case with its macros upright and one egress 3 pin at (x, y)."""
    with open(TURNED) as source:
        text = source.read().replace(" W ;", " N ;")
    pins = ("PINS 1 ;\n    - eg3_credit[0] + NET eg3_credit[0] + DIRECTION INPUT + USE SIGNAL\n"
            f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( {x} {y} ) N ;\nEND PINS\n")
    case = tmp_path / "pin.def"
    case.write_text(text.replace("COMPONENTS 14 ;", pins + "COMPONENTS 14 ;"))
    return str(case)


def test_revision_b_takes_link_3_on_the_south_edge(tmp_path):
    result = run("--revision-b", "--def", pin_case(tmp_path, 150000, 42))
    assert result.returncode == 0, result.stdout


def test_revision_b_fails_on_link_3_on_the_east_edge(tmp_path):
    result = run("--revision-b", "--def", pin_case(tmp_path, 158178, 20000))
    assert result.returncode == 1
    assert "FAIL  pin sides: eg3_credit[0] east" in result.stdout


def test_revision_b_fails_on_link_3_west_on_the_south_edge(tmp_path):
    result = run("--revision-b", "--def", pin_case(tmp_path, 20000, 42))
    assert result.returncode == 1
    assert "FAIL  egress 3 pins" in result.stdout


def test_base_fails_on_link_3_on_the_south_edge(tmp_path):
    result = run("--def", pin_case(tmp_path, 150000, 42))
    assert result.returncode == 1
    assert "FAIL  pin sides: eg3_credit[0] south" in result.stdout


# LEF areas of the compact case's 14 macros and of the flop that fills its core
MACRO_AREA = 9660.322
FLOP_AREA = 1.08 * 0.27
COMPACT_FIGURES = ("--utilization", "65", "--aspect", "1.3", "--max-die-area", "25221")


def outline_case(tmp_path, die, sites, rows, utilization):
    """The compact case on the given die and core, with unplaced flops up to the utilization."""
    with open(COMPACT) as source:
        text = source.read()
    last = rows - 1
    text = text.replace("( 139320 179820 )", f"( {die[0]} {die[1]} )").replace("DO 2500", f"DO {sites}")
    text = text.replace("ROW_649 asap7sc7p5t 2160 177390 FS", f"ROW_{last} asap7sc7p5t 2160 {2160 + 270 * last} {'FS' if last % 2 else 'N'}")
    count = round((utilization / 100 * sites * 0.054 * rows * 0.27 - MACRO_AREA) / FLOP_AREA)
    flops = "".join(f"    - fill_{index} DFFHQNx1_ASAP7_75t_R ;\n" for index in range(count))
    text = text.replace("COMPONENTS 14 ;", f"COMPONENTS {14 + count} ;").replace("END COMPONENTS", flops + "END COMPONENTS")
    case = tmp_path / "outline.def"
    case.write_text(text)
    outline = tmp_path / "outline.json"
    outline.write_text(f'{{"utilization_target": {utilization / 100}}}\n')
    return "--def", str(case), "--floorplan-def", str(case), "--outline", str(outline)


def compact_case(tmp_path, die=(139320, 179820)):
    return outline_case(tmp_path, die, 2500, 650, 65)


def mre_case(tmp_path):
    return outline_case(tmp_path, (150660, 209250), 2710, 759, 52)


def test_compact_passes_its_own_figures(tmp_path):
    result = run(*compact_case(tmp_path), *COMPACT_FIGURES)
    assert result.returncode == 0, result.stdout
    assert "pass  die area: 139.32 x 179.82 um, 25053 um2 (at most 25221)" in result.stdout
    assert "pass  utilization at the floorplan: 65.0% of 23692 um2 (target 65 +- 2)" in result.stdout
    assert "pass  outline: core 135.00 x 175.50 um, height/width 1.300" in result.stdout


def test_compact_fails_mre_figures(tmp_path):
    result = run(*compact_case(tmp_path))
    assert result.returncode == 1
    assert "FAIL  utilization at the floorplan: 65.0% of 23692 um2 (target 52 +- 2)" in result.stdout
    assert "FAIL  outline: core 135.00 x 175.50 um, height/width 1.300" in result.stdout


def test_mre_fails_compact_figures(tmp_path):
    result = run(*mre_case(tmp_path), *COMPACT_FIGURES)
    assert result.returncode == 1
    assert "FAIL  die area: 150.66 x 209.25 um, 31526 um2 (at most 25221)" in result.stdout
    assert "FAIL  utilization at the floorplan: 52.0% of 29989 um2 (target 65 +- 2)" in result.stdout
    assert "FAIL  outline: core 146.34 x 204.93 um, height/width 1.400" in result.stdout


def test_die_over_the_compact_limit_fails(tmp_path):
    result = run(*compact_case(tmp_path, die=(140000, 180180)), *COMPACT_FIGURES)
    assert result.returncode == 1
    assert "FAIL  die area: 140.00 x 180.18 um, 25225 um2 (at most 25221)" in result.stdout
    assert "1 failed" in result.stdout


def test_die_area_unchecked_without_a_limit(tmp_path):
    result = run(*mre_case(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "die area" not in result.stdout
