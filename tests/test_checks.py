"""Each check script must fail on its bad input in tests/cases and on input it can't read."""

import importlib.machinery
import importlib.util
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPTS = os.path.join(ROOT, "scripts")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
CELLS = os.path.join(PLATFORM, "verilog", "stdcell")


def run(script, *args, env=None):
    command = [sys.executable, os.path.join(SCRIPTS, script), *args]
    if script.endswith(".tcl"):
        command = ["openroad", "-no_init", "-threads", "2", "-exit", os.path.join(SCRIPTS, script)]
    return subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, **(env or {})))


def case(name):
    return os.path.join(CASES, name)


# SLVT share and instance count
def test_slvt_over_limit_fails():
    result = run("vt_share.py", case("vt_share_over.v"))
    assert result.returncode == 1
    assert "vt_share: FAIL, SLVT share 66.67%" in result.stdout
    assert "1 physical cells left out" in result.stdout


def test_unread_netlist_line_fails(tmp_path):
    netlist = tmp_path / "bad.v"
    netlist.write_text("module mre (a);\n  input a;\n  BUFx2_ASAP7_75t_R #(1) u_buf (.A(a));\nendmodule\n")
    result = run("vt_share.py", str(netlist))
    assert result.returncode == 2
    assert "line 3 not read" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = run("vt_share.py", str(tmp_path / "missing.v"))
    assert result.returncode == 2
    assert "missing.v" in result.stderr


def test_cut_components_fail():
    result = run("instance_count.py", case("components_cut.def"))
    assert result.returncode == 2
    assert "declares 4 entries and holds 3" in result.stderr


def test_instance_count_reports(tmp_path):
    whole = tmp_path / "whole.def"
    with open(case("components_cut.def")) as source:
        whole.write_text(source.read().replace("COMPONENTS 4 ;", "COMPONENTS 3 ;"))
    result = run("instance_count.py", str(whole))
    assert result.returncode == 0, result.stderr
    assert "3 standard-cell instances (1 taps included" in result.stdout


# Four-state reset check
def test_cut_reset_synchronizer_fails(tmp_path):
    result = run("xcheck", "--rtl", os.path.join(ROOT, "design.json"), "--replace", case("mre_reset_sync_cut.sv"),
                 "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "XCHECK unknown req_ready = x" in result.stdout
    assert "xcheck rtl: FAIL" in result.stdout


def test_rtl_passes(tmp_path):
    result = run("xcheck", "--rtl", os.path.join(ROOT, "design.json"), "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "xcheck rtl: PASS" in result.stdout


def test_missing_netlist_fails_xcheck(tmp_path):
    result = run("xcheck", "--netlist", str(tmp_path / "missing.v"), "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 2
    assert "missing.v: no such file" in result.stderr


# Scan shift
def test_scan_short_chain_fails(tmp_path):
    result = run("scan_shift", "--netlist", case("scan_short_chain.v"), "--chains", case("scan_short_chain.json"),
                 "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SCAN chain 5: FAIL" in result.stdout
    assert "SCAN chain 2: PASS" in result.stdout


def mend_chain(tmp_path):
    mended = tmp_path / "mended.v"
    with open(case("scan_short_chain.v")) as source:
        lines = source.read().splitlines(keepends=True)
    mended.write_text("".join(line.replace(".SI(scan_in[5])", ".SI(first_qn[5])") if " chain5_1 " in line else line
                              for line in lines))
    return str(mended)


def test_scan_mended_chain_passes(tmp_path):
    result = run("scan_shift", "--netlist", mend_chain(tmp_path), "--chains", case("scan_short_chain.json"),
                 "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift mended.v: PASS" in result.stdout


# The layout gives scan_en two core cycles (2222 ps) to settle.
@pytest.mark.parametrize("margin", [500, 2100])
def test_late_scan_en_fails(tmp_path, margin):
    result = run("scan_shift", "--netlist", mend_chain(tmp_path), "--chains", case("scan_short_chain.json"),
                 "--cells", CELLS, "--work", str(tmp_path), "--scan-en-margin-ps", str(margin))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"SCAN FAIL: scan_en changed {margin} ps before a rising edge of clk" in result.stdout
    assert f"SCAN FAIL: scan_en changed {margin} ps before a rising edge of apb_clk" in result.stdout
    assert "SCAN chain 5: PASS" in result.stdout
    assert "scan_shift mended.v: FAIL" in result.stdout


def test_settled_scan_en_passes(tmp_path):
    result = run("scan_shift", "--netlist", mend_chain(tmp_path), "--chains", case("scan_short_chain.json"),
                 "--cells", CELLS, "--work", str(tmp_path), "--scan-en-margin-ps", "2300")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift mended.v: PASS" in result.stdout


def test_scan_no_stitched_netlist_fails(tmp_path):
    result = run("scan_shift", "--netlist", str(tmp_path / "mre.v"), "--chains", str(tmp_path / "chains.json"),
                 "--cells", CELLS, "--work", str(tmp_path))
    assert result.returncode == 2
    assert "no stitched netlist" in result.stderr


# Idle power
def load_idle_power():
    loader = importlib.machinery.SourceFileLoader("idle_power", os.path.join(SCRIPTS, "idle_power"))
    spec = importlib.util.spec_from_loader("idle_power", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def test_workload_without_idle_phase_fails(tmp_path):
    result = run("idle_power", "--netlist", str(tmp_path / "unused.v"), "--figures", case("workload_no_idle.log"),
                 "--cells", CELLS, "--platform", PLATFORM, "--work", str(tmp_path))
    assert result.returncode == 2
    assert "no FIGURE idle_start_ns and idle_end_ns" in result.stderr


def test_power_report_without_macro_row_fails():
    idle_power = load_idle_power()
    with open(case("power_report_no_macro.log")) as source:
        report = source.read()
    with pytest.raises(idle_power.InputError, match="no Macro row"):
        idle_power.read_power(report, "power_report_no_macro.log")


# Clock report
def clock_report(definition, constraints, **env):
    return run("clock_report.tcl", env={"MRE_DEF": definition, "MRE_SDC": constraints, "PLATFORM_DIR": PLATFORM,
                                        "MRE_CORNER": "SS", **env})


def test_design_without_clock_tree_fails():
    result = clock_report(case("clock_no_tree.def"), case("clock_no_tree.sdc"))
    assert result.returncode == 1
    assert "clock_report: FAIL, clock clk has no clock tree: 2 register clock pins" in result.stdout


def test_missing_def_fails_clock_report(tmp_path):
    result = clock_report(str(tmp_path / "missing.def"), case("clock_no_tree.sdc"))
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_late_root_gate_enable_fails():
    result = clock_report(case("clock_gated.def"), case("clock_gate_short_period.sdc"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock_report: FAIL, root clock gate u_core_gate.u_icg has enable setup slack -" in result.stdout


def test_gated_tree_passes():
    result = clock_report(case("clock_gated.def"), case("clock_gated.sdc"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock_report: PASS at corner SS" in result.stdout
    assert re.search(r"^u_core_gate\.u_icg +clk +[0-9.]+ +enable_q ", result.stdout, re.M)
    for row, count in (("clk, registers", 3), ("clk, port registers", 3), ("clk, macros", 1), ("u_core_gate.u_icg", 3)):
        assert re.search(rf"^{re.escape(row)} +{count} +[0-9.]+ ", result.stdout, re.M), row


def test_slow_clock_edge_fails():
    result = clock_report(case("clock_gated.def"), case("clock_gated_slow_edge.sdc"))
    assert result.returncode == 1
    assert re.search(r"clock_report: FAIL, \d+ clock-net pins over the clock transition limit of 1", result.stdout)


def test_missing_clock_transition_limit_fails(tmp_path):
    constraints = tmp_path / "no_limit.sdc"
    constraints.write_text("create_clock -name clk -period 1111 [get_ports clk]\n")
    result = clock_report(case("clock_gated.def"), str(constraints))
    assert result.returncode == 1
    assert "the constraints set no clock transition limit" in result.stdout


def test_empty_port_register_section_fails():
    result = clock_report(case("clock_gated.def"), case("clock_gated.sdc"), MRE_PORT_EXCLUDE="*")
    assert result.returncode == 1
    assert "clock_report: FAIL, no port registers found" in result.stdout


def test_design_without_root_gate_fails():
    result = clock_report(case("clock_gated.def"), case("clock_gated.sdc"), MRE_ROOT_GATES="*.no_gate")
    assert result.returncode == 1
    assert "clock_report: FAIL, no root clock gate (*.no_gate)" in result.stdout


def test_register_file_clock_pins_counted():
    result = clock_report(case("clock_regfile.def"), case("clock_gated.sdc"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^clk, macros +2 +[0-9.]+ ", result.stdout, re.M)
    for pin in ("u_queue/rclk", "u_queue/wclk"):
        assert re.search(rf"^{re.escape(pin)} +fakeregfile_64x64 +clk +[0-9.]+$", result.stdout, re.M), pin


def test_macro_clock_pin_without_net_fails():
    result = clock_report(case("clock_regfile_open.def"), case("clock_gated.sdc"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock_report: FAIL, macro clock pin u_queue/wclk is on no clock net (it has no net)" in result.stdout


def test_macro_clock_pin_on_data_net_fails(tmp_path):
    definition = tmp_path / "data_net.def"
    with open(case("clock_regfile_open.def")) as source:
        definition.write_text(source.read().replace("( enable_q D )", "( enable_q D ) ( u_queue wclk )"))
    result = clock_report(str(definition), case("clock_gated.sdc"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro clock pin u_queue/wclk is on no clock net (wake carries no clock)" in result.stdout


# Macro clock slack
def macro_clock_slack(definition, **env):
    return run("macro_clock_slack.tcl", env={"MRE_DEF": definition, "MRE_SDC": case("clock_gated.sdc"),
                                             "PLATFORM_DIR": PLATFORM, "MRE_CORNER": "SS", "MRE_MACRO_COUNT": "1", **env})


@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_macro_clock_slack_reports(corner):
    result = macro_clock_slack(case("macro_slack.def"), MRE_CORNER=corner)
    assert result.returncode == 0, result.stdout + result.stderr
    slacks = r" +[0-9.]+" * 4
    assert re.search(rf"^u_memory/clk +[0-9.]+ +[0-9.]+ +[-+][0-9.]+ +[0-9.]+ +2{slacks}$", result.stdout, re.M)
    assert f"macro_clock_slack: PASS at corner {corner}, 1 macro clock pins of 1 macros" in result.stdout


def test_macro_output_without_path_fails():
    result = macro_clock_slack(case("macro_slack_no_read.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro_clock_slack: FAIL, no setup path from the outputs of u_memory/clk into a register" in result.stdout


def test_missing_macro_fails():
    result = macro_clock_slack(case("macro_slack.def"), MRE_MACRO_COUNT="2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro_clock_slack: FAIL, 1 macros found, 2 expected" in result.stdout


def test_short_hold_into_macro_fails():
    result = macro_clock_slack(case("macro_slack.def"), MRE_SDC=case("macro_slack_hold_short.sdc"), MRE_CORNER="FF")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^macro_clock_slack: FAIL, hold slack -[0-9.]+ into the inputs of u_memory/clk, from in_q/QN$",
                     result.stdout, re.M)
    assert "macro_clock_slack: FAIL at corner FF, 1 findings" in result.stdout


def test_macro_output_without_hold_path_fails(tmp_path):
    constraints = tmp_path / "no_hold.sdc"
    with open(case("clock_gated.sdc")) as source:
        constraints.write_text(source.read() + "set_false_path -hold -through [get_pins {u_memory/rd_out[0]}]\n")
    result = macro_clock_slack(case("macro_slack.def"), MRE_SDC=str(constraints))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro_clock_slack: FAIL, no hold path from the outputs of u_memory/clk into a register" in result.stdout


def test_missing_fast_parasitics_fail_the_target(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(ROOT, "mk", "checks.mk"), "macro-clock-slack",
                             f"MACRO_SLACK_DEF={case('macro_slack.def')}", "MACRO_SLACK_SPEF=",
                             f"MACRO_SLACK_SPEF_FF={tmp_path / 'missing.spef'}", f"CHECKS_BUILD={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "missing.spef" in result.stderr
    assert "Macro clock pins at" not in result.stdout


def test_macro_offset_within_plan_passes(tmp_path):
    plan = tmp_path / "offsets.tsv"
    plan.write_text("# instance\tpin\toffset\ttolerance\nu_*\t*\t5\t10\n")
    result = macro_clock_slack(case("macro_slack.def"), MRE_MACRO_OFFSETS=str(plan))
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^u_memory/clk .* +\+5\.0 +10\.0$", result.stdout, re.M)
    assert "macro_clock_slack: PASS at corner SS" in result.stdout


def test_macro_offset_outside_plan_fails():
    result = macro_clock_slack(case("macro_slack.def"), MRE_MACRO_OFFSETS=case("macro_slack_offsets_far.tsv"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^macro_clock_slack: FAIL, u_memory/clk has offset [-+][0-9.]+, planned \+50\.0 within 10\.0$",
                     result.stdout, re.M)
    assert "macro_clock_slack: FAIL at corner SS, 1 findings" in result.stdout


def test_unused_or_unread_plan_line_fails(tmp_path):
    plan = tmp_path / "offsets.tsv"
    plan.write_text("u_memory\tclk\t0\t10\nu_other\tclk\t0\t10\n")
    result = macro_clock_slack(case("macro_slack.def"), MRE_MACRO_OFFSETS=str(plan))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro_clock_slack: FAIL, line 2 of offsets.tsv matches no macro clock pin" in result.stdout
    plan.write_text("u_memory clk 0 10\n")
    result = macro_clock_slack(case("macro_slack.def"), MRE_MACRO_OFFSETS=str(plan))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macro_clock_slack: FAIL, line 1 of offsets.tsv not read" in result.stdout


# Drop flags where a drop meets the clearing write
def test_status_meet_passes_on_the_rtl(tmp_path):
    result = run("status_meet.py", "--work", str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "status_meet: PASS, drop met its clearing write in quadrants 0, 1, 2, 3" in result.stdout


def test_status_meet_fails_when_the_clear_wins(tmp_path):
    source = open(os.path.join(ROOT, "rtl", "mre_tables.sv")).read()
    drop_wins = "dropped <= (dropped & ~command_wdata[6:3]) | drop;"
    assert drop_wins in source
    planted = tmp_path / "mre_tables.sv"
    planted.write_text(source.replace(drop_wins, "dropped <= (dropped | drop) & ~command_wdata[6:3];"))
    result = run("status_meet.py", "--work", str(tmp_path / "work"), "--replace", "rtl/mre_tables.sv", str(planted))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "status_meet: FAIL" in result.stdout


def test_status_meet_fails_on_a_missing_file(tmp_path):
    result = run("status_meet.py", "--work", str(tmp_path), "--replace", "rtl/mre_tables.sv", str(tmp_path / "none.sv"))
    assert result.returncode == 2


def test_macro_buffer_behind_a_chain_of_buffers(tmp_path):
    # A delay buffer and a repeater, each driving the next alone, stand between
    # the tree net and the macro buffer. Both must be passed over.
    with open(case("macro_slack.def")) as source:
        text = source.read()
    chain = ("    - delay_buffer BUFx2_ASAP7_75t_R + PLACED ( 21600 29970 ) N ;\n"
             "    - repeat_buffer BUFx4_ASAP7_75t_R + PLACED ( 24840 29970 ) N ;\n"
             "    - macro_buffer BUFx8_ASAP7_75t_R + PLACED ( 28080 29970 ) N ;\n")
    nets = ("    - clk_delay ( delay_buffer Y ) ( repeat_buffer A ) + USE CLOCK ;\n"
            "    - clk_repeat ( repeat_buffer Y ) ( macro_buffer A ) + USE CLOCK ;\n"
            "    - clk_macro ( macro_buffer Y ) ( u_memory clk ) + USE CLOCK ;\n")
    text = text.replace("COMPONENTS 10 ;\n", "COMPONENTS 13 ;\n" + chain).replace("NETS 13 ;\n", "NETS 16 ;\n" + nets)
    text = text.replace("( out_q CLK ) ( u_memory clk )", "( out_q CLK ) ( delay_buffer A )")
    chained = tmp_path / "macro_slack_chain.def"
    chained.write_text(text)
    result = macro_clock_slack(str(chained))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_memory/clk: below u_core_gate.u_icg, on the net of gated_buffer through repeat_buffer, delay_buffer" \
        in result.stdout
