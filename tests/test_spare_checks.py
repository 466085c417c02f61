"""The spare-cell and mask checks must fail on their bad inputs in tests/cases and on input they can't read."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPTS = os.path.join(ROOT, "scripts")
LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
BANDS = ["--band", "west", "0", "0", "10.8", "10.8", "--band", "east", "10.8", "0", "21.6", "10.8"]
LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 10)]


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args], capture_output=True, text=True)


def case(name):
    return os.path.join(CASES, name)


def edited(tmp_path, name, *changes):
    """A copy of the case with each (old, new) pair replaced, where old occurs exactly once."""
    text = open(case(name)).read()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def spares(def_path, *extra):
    return run("spare_report.py", def_path, *BANDS, *extra)


# Base layout: three clusters, one in the west band and two in the east
def test_good_base_passes():
    result = spares(case("spare_base.def"), "--min-clusters", "3", "--max-reach", "8",
                    "--min-band-clusters", "west", "1", "--min-band-clusters", "east", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare_report: 3 clusters, 45 spare cells" in result.stdout
    assert "45 of 49 placed standard cells are spares (91.84%)" in result.stdout
    assert "reach 7.95 um (99th percentile 7.32 um) at (8.10, 8.64) in ROW_27_1, nearest spare_00" in result.stdout
    assert "clusters by band: west 1, east 2" in result.stdout
    assert "spare_report: PASS, no problems" in result.stdout


def test_report_with_lef_sizes(tmp_path):
    report = tmp_path / "spares.rst"
    result = spares(case("spare_base.def"), "--lef-dir", LEF_DIR, "--out", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "6.1 of 6.6 um2 of standard-cell area (92.51%)" in result.stdout
    text = report.read_text()
    assert "spare_02  16.25  7.30  east  15     2 SDFHx1, 2 INVx1, BUFx2" in text
    assert "east  2         4       4      2      4        4       4        2        1        1       2       2" in text


def test_missing_cell_fails(tmp_path):
    cut = edited(tmp_path, "spare_base.def",
                 ("    - spare_01_inv1 INVx1_ASAP7_75t_R + PLACED ( 16902 1620 ) FS ;\n", ""),
                 ("COMPONENTS 54 ;", "COMPONENTS 53 ;"))
    result = spares(cut)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_report: spare_01: no spare_01_inv1" in result.stdout


def test_untied_input_fails(tmp_path):
    untied = edited(tmp_path, "spare_base.def", (" ( spare_00_nand1 B )", ""))
    result = spares(untied)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_00: spare_00_nand1/B on no net, not on spare_00_low" in result.stdout


def test_wrong_master_and_driving_output_fail(tmp_path):
    bad = edited(tmp_path, "spare_base.def",
                 ("spare\\_02\\_buf BUFx2_ASAP7_75t_R", "spare\\_02\\_buf BUFx4_ASAP7_75t_R"),
                 ("( spare_00_xor Y ) + USE", "( spare_00_xor Y ) ( _103_ A ) + USE"))
    result = spares(bad)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_02: spare_02_buf is BUFx4_ASAP7_75t_R, not BUFx2_ASAP7_75t_R" in result.stdout
    assert "spare_00: spare_00_xor/Y drives 1 pin on spare_00_xor_y" in result.stdout


def test_reach_too_large_fails():
    result = spares(case("spare_base.def"), "--max-reach", "5")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_report: reach 7.95 um, at most 5.0 um allowed" in result.stdout


def test_too_few_clusters_fail():
    result = spares(case("spare_base.def"), "--min-clusters", "4", "--min-band-clusters", "west", "2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_report: 3 clusters, where at least 4 are required" in result.stdout
    assert "spare_report: band west: 1 cluster, at least 2 required" in result.stdout


# Revision: four spares taken into use, one of them half-wired in the other case
def revision(def_path, *extra):
    return run("spare_report.py", "--base", case("spare_base.def"), def_path, *BANDS, *extra)


def test_revision_names_used_spares(tmp_path):
    report = tmp_path / "revision.rst"
    result = revision(case("spare_revision.def"), "--out", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare_report: 4 spares used" in result.stdout
    assert "used spare_00_ff1 (SDFHx1, spare_00): D on out_y" in result.stdout
    assert "used spare_01_nand0 (NAND2x1, spare_01): A on _n2_, B on _n1_; Y drives 1 pin on eco_fix" \
        in result.stdout
    assert "used spare_02_aoi0 (AOI22x1, spare_02): A1 on in_a; Y drives 1 pin on eco_aoi" in result.stdout
    assert "38 spares left in 3 clusters" in result.stdout
    assert "left by band: west 13, east 25" in result.stdout
    text = report.read_text()
    assert "spare_01  east  13    2       2      1      1        2       2        1        0        1       1" in text


def test_half_wired_spare_fails():
    result = revision(case("spare_half_wired.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_01_nor0 is half-wired: A wired, B still tied, Y open" in result.stdout


def test_missing_and_extra_spares_fail(tmp_path):
    changed = edited(tmp_path, "spare_revision.def", ("spare\\_02\\_xor XOR2x2", "spare_03_xor XOR2x2"))
    result = revision(changed)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 spare of the base missing in the revision: spare_02_xor" in result.stdout
    assert "1 spare-named cell not in the base: spare_03_xor" in result.stdout


def test_unreadable_layouts_exit_2(tmp_path):
    result = spares(str(tmp_path / "mre.def"))
    assert result.returncode == 2
    assert "mre.def: No such file or directory" in result.stderr
    broken = edited(tmp_path, "spare_base.def", ("( _101_ B ) + USE SIGNAL", "( _101_ B + USE SIGNAL"))
    result = spares(broken)
    assert result.returncode == 2
    assert "net entry not read: - _n1_ ( u_core.state_reg QN ) ( _101_ B" in result.stderr
    cut = tmp_path / "cut.def"
    cut.write_text(open(case("spare_base.def")).read().split("NETS 18 ;")[0])
    result = revision(str(cut))
    assert result.returncode == 2
    assert "no NETS section" in result.stderr


# Masks
def masks(revision_def, *extra):
    return run("mask_diff.py", case("spare_base.def"), revision_def, *extra)


def test_changed_m3_wire_found():
    result = masks(case("mask_m3_moved.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "M3              7         7          1         1      1  differs" in result.stdout
    assert "M2              3         3          0         0      0  same" in result.stdout
    assert "  _n2_: M3 -1 +1" in result.stdout
    assert "1 layer differs (M3)" in result.stdout


def test_changed_layer_expected_same_fails():
    result = masks(case("mask_m3_moved.def"), "--expect-same", "M1", "M2", "M3", "V1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "mask_diff: FAIL, M3 expected the same, but it differs" in result.stdout


def test_reordered_wiring_passes():
    result = masks(case("mask_reordered.def"), "--expect-same", *LAYERS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mask_diff: 0 nets changed" in result.stdout


def test_revision_wiring_listed():
    result = masks(case("spare_revision.def"), "--expect-same", "M1", "M4", "V3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  out_y: M2 -1 +1, M3 -1 +1, V1 -0 +1, V2 -1 +1" in result.stdout
    assert "4 layers differ (M2, M3, V1, V2)" in result.stdout


def test_unreadable_wiring_exits_2(tmp_path):
    result = masks(str(tmp_path / "mre.def"))
    assert result.returncode == 2
    assert "mre.def: No such file or directory" in result.stderr
    result = masks(edited(tmp_path, "spare_base.def", ("VIA45", "VIA4X")))
    assert result.returncode == 2
    assert "via VIA4X is neither in VIAS nor a technology via" in result.stderr
    result = masks(edited(tmp_path, "spare_base.def", ("NEW M2 ( 6597 4509 ) VIA23", "NEW M2 ( 6597 4509 VIA23")))
    assert result.returncode == 2
    assert "net in_a: point not read" in result.stderr
    result = masks(case("mask_m3_moved.def"), "--expect-same", "M10")
    assert result.returncode == 2
    assert "no layer M10" in result.stderr
