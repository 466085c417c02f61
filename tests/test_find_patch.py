import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BASE = CASES / "find_patch_base.v"
STUB_PROVER = f"{sys.executable} {CASES / 'find_patch_stub_prover.py'}"


def prover_command():
    """The prover that the flow gives the patch finder: ECO_PROVER, else its setting in the tool settings."""
    command = os.environ.get("ECO_PROVER")
    if not command:
        setting = re.search(r"^ECO_PROVER\s*[?:]?=\s*(\S.*)$", (ROOT / "tools" / "tools.mk").read_text(), re.M)
        command = setting.group(1).strip() if setting else None
    assert command, "ECO_PROVER is set neither in the environment nor in tools/tools.mk"
    return command


def find_patch(tmp_path, new, *options, base=BASE, library="find_patch_lib", prover=None):
    out = tmp_path / "patch.json"
    summary = tmp_path / "patch.txt"
    command = [sys.executable, str(ROOT / "eco" / "find_patch.py"), "--base", str(base), "--new", str(CASES / new),
               "--liberty-dir", str(CASES / library), "--out", str(out), "--summary", str(summary),
               "--patterns", "2048", "--prover-command", prover_command() if prover is None else prover, *options]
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
    assert {row["net"]: row["proof"] for row in patch["reused"]} == {"n_ab": "proved equal", "c": "cut point"}
    assert patch["proofs"]["registers"] == [{"register": "u.r$_DFF_P_", "verdict": "equal", "detail": None}]


def test_near_match_is_refused_by_the_proof(tmp_path):
    # In the base, a & b holds r's D except when addr is A5C3. Without targeted
    # patterns the random ones never reach A5C3, so that net passes the
    # simulation as a match of the new a & b, and only the proof refuses it.
    run, patch = find_patch(tmp_path, "find_patch_changed.v", "--rounds", "0", base=CASES / "find_patch_near_base.v")
    assert run.returncode == 0, run.stderr
    assert patch["compare"]["registers_changed"] == ["u.r$_DFF_P_"]
    refused, = patch["proofs"]["matches_refused"]
    assert (refused["base_net"], refused["new_net"], refused["verdict"]) == ("n_near", "_1_", "differ")
    example = refused["counterexample"]
    address = sum(example[f"port addr[{bit}]"] << bit for bit in range(16))
    assert (address, example["port a"], example["port b"]) == (0xA5C3, 1, 1)

    # The old D net with c is refused too, so the whole cone is built from the inputs.
    assert [(row["term"], row["verdict"]) for row in patch["proofs"]["rebuilds"]] == [("new net c", "differ")]
    assert sorted(cell["master"] for cell in patch["cells"]) == ["AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
    assert {row["net"]: row["proof"] for row in patch["reused"]} == {"a": "cut point", "b": "cut point",
                                                                     "c": "cut point"}
    assert {"g2", "hit"} <= {row["name"] for row in patch["removed"]}
    assert patch["proofs"]["registers"][0]["verdict"] == "equal"
    assert "n_near for _1_ (same): differ" in (tmp_path / "patch.txt").read_text()


def test_undecided_proof_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_changed.v", prover=f"{STUB_PROVER} timeout")
    assert run.returncode == 1
    assert "not proved equal" in run.stderr and "u.r$_DFF_P_ (undecided)" in run.stderr
    assert patch is None
    summary = (tmp_path / "patch.txt").read_text()
    assert "u.r$_DFF_P_: undecided (no answer within 60 s)" in summary


def test_counterexample_that_simulation_denies_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_changed.v", prover=f"{STUB_PROVER} wrong")
    assert run.returncode == 1
    assert "counterexample of the prover does not hold in simulation" in run.stderr
    assert patch is None


def test_missing_prover_fails(tmp_path):
    run, patch = find_patch(tmp_path, "find_patch_changed.v", prover="")
    assert run.returncode == 1
    assert "no prover command" in run.stderr
    run, patch = find_patch(tmp_path, "find_patch_changed.v", prover=str(tmp_path / "no_such_prover"))
    assert run.returncode == 1
    assert "prover can't start" in (tmp_path / "patch.txt").read_text()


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


def test_final_proof_catches_a_match_taken_on_trust(tmp_path, monkeypatch, capsys):
    # With the proof of each match skipped, the near-match goes into the patch,
    # and the proof of the patched next state must still refuse the patch.
    sys.path.insert(0, str(ROOT / "eco"))
    import find_patch

    def trust_signatures(patch, roots):
        stack = list(roots)
        while stack:
            net = stack.pop()
            if (net, "same") in patch.proved or patch.fixed_leaf(net):
                continue
            patch.proved[(net, "same")] = patch.candidate(net, "same")
            patch.proved[(net, "inverse")] = None
            if patch.proved[(net, "same")] is None:
                stack.extend(patch.driver_of(net)[1])

    monkeypatch.setattr(find_patch.Patch, "settle", trust_signatures)
    out, summary = tmp_path / "patch.json", tmp_path / "patch.txt"
    status = find_patch.main(["--base", str(CASES / "find_patch_near_base.v"), "--new", str(CASES / "find_patch_changed.v"),
                              "--liberty-dir", str(CASES / "find_patch_lib"), "--out", str(out), "--summary", str(summary),
                              "--patterns", "2048", "--rounds", "0", "--prover-command", prover_command()])
    assert status == 1
    assert "u.r$_DFF_P_ (differ)" in capsys.readouterr().err
    assert not out.exists()
    text = summary.read_text()
    assert "n_near                   same     none" in text
    assert "Patched base against the new netlist, by simulation: 2 compare points on 4096 patterns, 0 differ" in text
