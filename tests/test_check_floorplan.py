"""The floorplan check must catch a macro turned R90 and fail on input it can't read."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
TURNED = os.path.join(ROOT, "tests", "cases", "macro_r90.def")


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
