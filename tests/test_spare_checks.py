"""The spare-cell and mask checks must fail on their bad inputs in tests/cases and on input they can't read."""

import json
import os
import subprocess
import sys

import pytest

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


def completed(tmp_path):
    """The revision case with every input of spare_02_aoi0 wired and the used flops' QN on a new pin."""
    return edited(tmp_path, "spare_revision.def",
                  ("( spare_02_nor1 B ) ( spare_02_aoi0 A2 ) ( spare_02_aoi0 B1 ) ( spare_02_aoi0 B2 )",
                   "( spare_02_nor1 B )"),
                  ("( spare_02_aoi0 A1 ) ( PIN in_a )",
                   "( spare_02_aoi0 A1 ) ( spare_02_aoi0 A2 ) ( spare_02_aoi0 B1 ) ( spare_02_aoi0 B2 ) ( PIN in_a )"),
                  ("( spare_01_ff0 SI ) + USE", "( spare_01_ff0 SI ) ( u_core.state_reg SI ) + USE"),
                  ("( spare_02_ff1 SI ) + USE", "( spare_02_ff1 SI ) ( u_core.state_reg SE ) + USE"))


def test_revision_names_used_spares(tmp_path):
    report = tmp_path / "revision.rst"
    result = revision(completed(tmp_path), "--out", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare_report: 4 spares used" in result.stdout
    assert "used spare_00_ff1 (SDFHx1, spare_00): D on out_y; QN reaches 1 new pin on scan_2" in result.stdout
    assert "used spare_01_nand0 (NAND2x1, spare_01): A on _n2_, B on _n1_; Y drives 1 pin on eco_fix" \
        in result.stdout
    assert "used spare_02_aoi0 (AOI22x1, spare_02): A1 on in_a, A2 on in_a, B1 on in_a, B2 on in_a; " \
        "Y drives 1 pin on eco_aoi" in result.stdout
    assert "spare_report: 0 spares removed" in result.stdout
    assert "38 spares left in 3 clusters" in result.stdout
    assert "left by band: west 13, east 25" in result.stdout
    text = report.read_text()
    assert "spare_01  east  13    2       2      1      1        2       2        1        0        1       1" \
           "       1     0" in text


def test_partly_wired_spares_fail():
    result = revision(case("spare_revision.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_00_ff1 is half-wired: D wired, QN reaches no new pin" in result.stdout
    assert "spare_02_aoi0 is half-wired: A1 wired, A2, B1, B2 still tied, Y drives 1 pin on eco_aoi" in result.stdout


def test_half_wired_spare_fails(tmp_path):
    result = revision(case("spare_half_wired.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_01_nor0 is half-wired: A wired, B still tied, Y open" in result.stdout
    nand = edited(tmp_path, "spare_base.def",
                  ("( spare_01_nand0 A ) ( spare_01_nand0 B )", "( spare_01_nand0 B )"),
                  ("- _n2_ ( _101_ Y )", "- _n2_ ( spare_01_nand0 A ) ( _101_ Y )"),
                  ("( spare_00_xor Y ) + USE", "( spare_00_xor Y ) ( _103_ B ) + USE"))
    result = revision(nand)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_report: spare_01_nand0 is half-wired: A wired, B still tied, Y open" in result.stdout
    assert "spare_report: spare_00_xor is half-wired: A, B still tied, Y drives 1 pin on spare_00_xor_y" \
        in result.stdout


def test_removed_spares(tmp_path):
    without = edited(tmp_path, "spare_base.def",
                     ("    - spare_01_inv1 INVx1_ASAP7_75t_R + PLACED ( 16902 1620 ) FS ;\n", ""),
                     ("COMPONENTS 54 ;", "COMPONENTS 53 ;"),
                     ("( spare_01_inv1 A ) ", ""))
    result = revision(without)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_report: 1 spare of the base missing in the revision: spare_01_inv1" in result.stdout

    listed = tmp_path / "removed.txt"
    listed.write_text("# under the new cell\nspare_01_inv1\n\n")
    report = tmp_path / "removed.rst"
    result = revision(without, "--removed", str(listed), "--out", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare_report: 1 spare removed: spare_01_inv1" in result.stdout
    assert "spare_01_inv1  INVx1   spare_01  east" in report.read_text()

    listed.write_text("spare_01_inv0\nspare_00_ff0  # a flop\n")
    result = revision(without, "--removed", str(listed))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"missing in the revision: spare_01_inv1, and not listed in {listed}" in result.stdout
    assert "spare_01_inv0 is listed as removed but is still in the revision" in result.stdout
    assert "spare_00_ff0 is listed as removed, but a spare flop is a clock sink" in result.stdout

    result = revision(without, "--removed", str(tmp_path / "none.txt"))
    assert result.returncode == 2
    assert "none.txt: No such file or directory" in result.stderr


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


# New cells of a base-layer revision: one buffer added on ROW_6_1, a filler taken out
NEW_BUFFER = "    - eco_flag_buf BUFx2_ASAP7_75t_R + PLACED ( 10800 2700 ) FS ;\n"


def with_new_cell(tmp_path, *changes):
    return edited(tmp_path, "spare_base.def",
                  ("    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) FS ;\n", NEW_BUFFER),
                  *changes)


def assignment(tmp_path, new_cells, removed=()):
    path = tmp_path / "assign.json"
    path.write_text(json.dumps({"new_cells": list(new_cells), "removed": list(removed)}))
    return str(path)


BUFFER_ENTRY = {"name": "eco_flag_buf", "master": "BUFx2_ASAP7_75t_R", "reason": "drives the overflow flag"}


def new_cells(revision_def, assign, *extra):
    return run("new_cells.py", case("spare_base.def"), revision_def, "--assignment", assign, "--lef-dir", LEF_DIR,
               *extra)


def test_new_cell_passes(tmp_path):
    report = tmp_path / "new_cells.rst"
    result = new_cells(with_new_cell(tmp_path), assignment(tmp_path, [BUFFER_ENTRY]), "--max-changes", "1",
                       "--out", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "new_cells: 1 cell added, 0 removed, 1 of 1 changes" in result.stdout
    assert "new_cells: fill and decap cells: 0 added, 1 removed, 0 moved or resized" in result.stdout
    assert "eco_flag_buf  BUFx2_ASAP7_75t_R  10.800  2.700  ROW_6_1  180   drives the overflow flag" \
        in report.read_text()


def test_moved_cell_fails(tmp_path):
    moved = with_new_cell(tmp_path, ("_101_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 4320 )",
                                     "_101_ NAND2x1_ASAP7_75t_R + PLACED ( 6534 4320 )"))
    result = new_cells(moved, assignment(tmp_path, [BUFFER_ENTRY]), "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "new_cells: _101_ moved from (6.480, 4.320) FS to (6.534, 4.320) FS" in result.stdout


def test_new_cell_without_reason_fails(tmp_path):
    result = new_cells(with_new_cell(tmp_path), assignment(tmp_path, [dict(BUFFER_ENTRY, reason=" ")]),
                       "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "new_cells: eco_flag_buf is new and has no reason in the assignment" in result.stdout
    result = new_cells(with_new_cell(tmp_path), assignment(tmp_path, []), "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco_flag_buf (BUFx2_ASAP7_75t_R) is new, but the assignment does not list it" in result.stdout


def test_changes_over_budget_fail(tmp_path):
    removed = with_new_cell(tmp_path, ("    - _102_ INVx1_ASAP7_75t_R + PLACED ( 16200 4320 ) FS ;\n", ""),
                            ("COMPONENTS 54 ;", "COMPONENTS 53 ;"))
    result = new_cells(removed, assignment(tmp_path, [BUFFER_ENTRY], [{"name": "_102_", "reason": "folded"}]),
                       "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "new_cells: 1 cell added and 1 removed, 2 changes where at most 1 are allowed" in result.stdout
    result = new_cells(removed, assignment(tmp_path, [BUFFER_ENTRY]), "--max-changes", "2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "_102_ (INVx1_ASAP7_75t_R) is removed, but the assignment's removed list does not name it" \
        in result.stdout


def test_new_cell_off_grid_or_overlapping_fails(tmp_path):
    off = with_new_cell(tmp_path, (NEW_BUFFER, NEW_BUFFER.replace("10800 2700", "10810 2700")))
    result = new_cells(off, assignment(tmp_path, [BUFFER_ENTRY]), "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco_flag_buf is off the site grid: x 10.810 um is off the site grid of row ROW_6_1" in result.stdout
    over = with_new_cell(tmp_path, (NEW_BUFFER, NEW_BUFFER.replace("10800 2700", "17334 2700")))
    result = new_cells(over, assignment(tmp_path, [BUFFER_ENTRY, dict(BUFFER_ENTRY, name="eco_spare")]),
                       "--max-changes", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "new_cells: eco_flag_buf overlaps _103_" in result.stdout
    assert "eco_spare is a new cell of the assignment, but the revision has no such cell" in result.stdout


def test_new_cells_unreadable_inputs_exit_2(tmp_path):
    result = new_cells(with_new_cell(tmp_path), str(tmp_path / "none.json"), "--max-changes", "1")
    assert result.returncode == 2
    assert "none.json: No such file or directory" in result.stderr
    broken = tmp_path / "broken.json"
    broken.write_text('{"new_cells": [{"name": "eco_flag_buf"')
    result = new_cells(with_new_cell(tmp_path), str(broken), "--max-changes", "1")
    assert result.returncode == 2
    assert "broken.json: not read" in result.stderr
