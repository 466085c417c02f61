"""The abandon proof of mre_tables must pass as stated, and give a counterexample once an assumption is widened."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOF = os.path.join(ROOT, "tests", "formal", "tables_abandon.py")


def run(work, *args, env=None):
    return subprocess.run([sys.executable, PROOF, "--work", str(work), "--timeout", "900", *args],
                          capture_output=True, text=True, env=env)


def test_abandon_mutant_changes_no_output(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tables_abandon prove: PASS" in result.stdout
    assert "tables_abandon cover: PASS" in result.stdout


# Widened surroundings, in which the mutant can be told apart
def test_short_apb_reset_gives_counterexample(tmp_path):
    result = run(tmp_path, "--reset-cycles", "2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "tables_abandon prove: FAIL, counterexample" in result.stdout


def test_slow_table_answer_gives_counterexample(tmp_path):
    result = run(tmp_path, "--ack-cycles", "40")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "tables_abandon prove: FAIL, counterexample" in result.stdout


def test_missing_prover_cannot_pass(tmp_path):
    bin_folder = tmp_path / "bin"
    bin_folder.mkdir()
    env = dict(os.environ, PATH=str(bin_folder))
    assert shutil.which("sby", path=env["PATH"]) is None
    result = run(tmp_path / "work", env=env)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "tables_abandon: FAIL, cannot run: sby" in result.stderr


def test_undecided_proof_cannot_pass(tmp_path):
    result = run(tmp_path, "--timeout", "3")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "prove: time-out after 3 s" in result.stderr
