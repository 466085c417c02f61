import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BASE = CASES / "find_patch_base.v"


def find_patch(tmp_path, new, *options, base=BASE, library="find_patch_lib"):
    out = tmp_path / "patch.json"
    summary = tmp_path / "patch.txt"
    command = [sys.executable, str(ROOT / "eco" / "find_patch.py"), "--base", str(base), "--new", str(CASES / new),
               "--liberty-dir", str(CASES / library), "--out", str(out), "--summary", str(summary),
               "--patterns", "2048", *options]
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    patch = json.loads(out.read_text()) if out.exists() else None
    return run, patch


def test_new_register(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_new_register.v")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["registers_new"] == ["\\u.flag$_SDFF_PP0_"]
    assert patch["compare"]["registers_changed"] == []
    register, = patch["registers"]
    assert register["name"] == "eco2_flag"
    assert register["master"] == "SDFHx1_ASAP7_75t_R"
    assert register["clock_like"] == "u.r$_DFF_P_"
    assert set(register["pins"]) == {"D", "QN"}
    assert register["pins"]["QN"] == "eco2_flag_qn"
    masters = sorted(cell["master"] for cell in patch["cells"])
    assert masters == ["INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
    gate = next(cell for cell in patch["cells"] if cell["master"] == "OR2x2_ASAP7_75t_R")
    assert gate["pins"]["Y"] == register["pins"]["D"]
    assert "ev" in gate["pins"].values()
    assert patch["reconnect"] == [] and patch["removed"] == []
    assert patch["check"]["differ"] == []


def test_changed_register_reuses_a_base_net(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_changed.v")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["registers_changed"] == ["u.r$_DFF_P_"]
    assert patch["registers"] == []
    cell, = patch["cells"]
    assert cell["master"] == "OR2x2_ASAP7_75t_R"
    # The AND output is reused rather than the hold buffer behind it, which then has no load left.
    assert sorted(net for pin, net in cell["pins"].items() if pin != "Y") == ["c", "n_ab"]
    assert patch["reconnect"] == [{"instance": "u.r$_DFF_P_", "pin": "D", "from": "n_d", "to": cell["pins"]["Y"]}]
    assert patch["removed"] == [{"name": "hold1", "master": "BUFx2_ASAP7_75t_R"}]
    assert {row["net"]: row["match"] for row in patch["reused"]} == {"n_ab": "same", "c": "cut"}


def test_change_behind_a_wide_decode(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_decode.v")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["registers_changed"] == ["u.r$_DFF_P_"]
    assert patch["check"]["differ"] == []
    assert any(cell["master"] == "AND4x1_ASAP7_75t_R" for cell in patch["cells"])


def test_random_patterns_alone_miss_the_decode(tmp_path):
    # Guards the test above: without targeted patterns the 16-bit compare never fires.
    run, patch = find_patch(tmp_path, "find_patch_decode.v", "--rounds", "0")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["registers_changed"] == []


def test_changed_output_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_output_changed.v")
    assert run.returncode == 1
    assert "no register patch carries" in run.stderr and "y: differs" in run.stderr
    assert patch is None


def test_changed_output_named_as_expected_passes(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_output_changed.v", "--expect-change", "y")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["outputs_changed"][0].startswith("y: differs")
    assert patch["compare"]["registers_changed"] == ["u.r$_DFF_P_"]


def test_unparsable_netlist_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_unparsable.v")
    assert run.returncode == 1
    assert "find_patch_unparsable.v:31: instance _12_ connects by position" in run.stderr
    assert patch is None


def test_truncated_liberty_fails(tmp_path):
    library = tmp_path / "library"
    library.mkdir()
    text = (CASES / "find_patch_lib" / "cells.lib").read_text()
    (library / "cells.lib").write_text(text[:text.rindex("  }")])
    run, patch = find_patch(tmp_path, "find_patch_changed.v", library=str(library))
    assert run.returncode == 1
    assert "group" in run.stderr and "not closed" in run.stderr


def test_cell_without_function_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_changed.v", library="find_patch_bad_lib")
    assert run.returncode == 1
    assert "OR2x2_ASAP7_75t_R: output Y has no function" in run.stderr


def test_unmatched_cut_point_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_extra_input.v")
    assert run.returncode == 1
    assert "cut point port z has no match" in run.stderr


def test_patch_over_the_bound_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_new_register.v", "--max-cells", "2")
    assert run.returncode == 1
    assert "over the bound of 2" in run.stderr
    assert patch is None
    assert (tmp_path / "patch.txt").exists()
