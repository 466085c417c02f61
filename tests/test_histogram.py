"""The slack histogram must fail on a design that it can't time or classify, and classify a small one."""

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "slack_histogram.tcl")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def histogram(tmp_path, definition, constraints, **env):
    settings = {"MRE_DEF": definition, "MRE_SDC": constraints, "PLATFORM_DIR": PLATFORM, "MRE_CORNER": "SS",
                "MRE_HISTOGRAM_TSV": str(tmp_path / "histogram.tsv"),
                "MRE_HISTOGRAM_REPORT": str(tmp_path / "histogram.rpt"), **env}
    command = ["openroad", "-no_init", "-threads", "2", "-exit", SCRIPT]
    return subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, **settings))


def case(name):
    return os.path.join(CASES, name)


def test_missing_spef_fails(tmp_path):
    result = histogram(tmp_path, case("macro_slack.def"), case("clock_gated.sdc"), MRE_SPEF=str(tmp_path / "missing.spef"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "slack_histogram: FAIL, cannot read" in result.stdout
    assert "DONE" not in result.stdout


def test_unconstrained_design_fails(tmp_path):
    constraints = tmp_path / "nothing.sdc"
    constraints.write_text("# No clock, so no path is timed\nset_load 1 [all_outputs]\n")
    result = histogram(tmp_path, case("macro_slack.def"), str(constraints))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "slack_histogram: FAIL, no timed setup endpoint" in result.stdout
    assert "DONE" not in result.stdout


def test_register_of_unknown_unit_fails(tmp_path):
    definition = tmp_path / "unknown_unit.def"
    with open(case("macro_slack.def")) as source:
        definition.write_text(source.read().replace("out_q", "u_other.out_q"))
    result = histogram(tmp_path, str(definition), case("clock_gated.sdc"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "slack_histogram: ERROR, u_other.out_q/D belongs to no known unit" in result.stdout
    assert "slack_histogram: FAIL, endpoints not classified: 1" in result.stdout


def test_small_design_classified(tmp_path):
    result = histogram(tmp_path, case("macro_slack.def"), case("clock_gated.sdc"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().splitlines()[-1].startswith("slack_histogram: DONE at corner SS, 4 endpoints, 0 failing")
    rows = (tmp_path / "histogram.tsv").read_text().splitlines()[1:]
    kinds = sorted(row.split("\t")[2] for row in rows)
    assert kinds == ["clock-gate enable", "into u_memory", "into u_memory", "out of u_memory"]
