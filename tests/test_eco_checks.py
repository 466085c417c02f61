"""Each ECO check must fail on its bad input in tests/cases and on input it can't read."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPTS = os.path.join(ROOT, "scripts")


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args], capture_output=True, text=True)


def case(name):
    return os.path.join(CASES, name)


# Clock arrivals
def test_moved_clock_buffer_and_late_pin_fail():
    result = run("eco_clocks.py", "--arrivals", case("eco_clocks_base.tsv"), case("eco_clocks_moved.tsv"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock cell clkbuf_1_0__f_clk moved from 120.204 12.150 MX to 120.204 12.420 R0" in result.stdout
    assert "eg_data[0]$_DFFE_PP_/CLK: late rise arrival moved by 2.595 ps" in result.stdout
    assert "FAIL, 1 pins over 1.0 ps" in result.stdout


def test_unchanged_clocks_pass():
    result = run("eco_clocks.py", "--arrivals", case("eco_clocks_base.tsv"), case("eco_clocks_base.tsv"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "largest change 0.000 ps" in result.stdout


def test_missing_arrivals_fail(tmp_path):
    result = run("eco_clocks.py", "--arrivals", case("eco_clocks_base.tsv"), str(tmp_path / "eco_slow.tsv"))
    assert result.returncode == 2
    assert "eco_slow.tsv" in result.stderr


def test_missing_layout_fails(tmp_path):
    missing = str(tmp_path / "mre.def")
    result = run("eco_clocks.py", "--work", str(tmp_path), "--base-def", missing, "--base-sdc", missing,
                 "--base-spef", missing, missing, "--eco-def", missing, "--eco-sdc", missing,
                 "--eco-spef", missing, missing)
    assert result.returncode == 2
    assert "mre.def: No such file or directory" in result.stderr


# Instance changes
def test_added_and_moved_cells_fail():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco_changes_moved.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 added: eco_buf_0" in result.stdout
    assert "1 moved: output1012" in result.stdout
    assert "FAIL, 2 of 2 placed cells of the base added, moved or resized (100.00%" in result.stdout


def test_unchanged_cells_pass():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco_changes_base.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 0 of 2 placed cells of the base" in result.stdout


def test_unread_def_fails():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("components_cut.def"))
    assert result.returncode == 2
    assert "declares 4 entries and holds 3" in result.stderr


# Cells that the release 1.1 ECO takes out: exactly those its patch lists
def test_patched_cells_pass():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco2_changes_patched.def"),
                 "--patch", case("eco2_patch.json"), "--limit-pct", "100")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 added: eco2_buf_0, eco2_dropped_0" in result.stdout
    assert "1 removals listed in the patch, 1 of them made" in result.stdout


def test_unlisted_removal_fails(tmp_path):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"removed": []}))
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco2_changes_patched.def"),
                 "--patch", str(patch), "--limit-pct", "100")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 removed but not listed in the patch: _35484_" in result.stdout


def test_listed_cell_left_in_place_fails(tmp_path):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"removed": [{"name": "_35484_"}, {"name": "output1012"}]}))
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco2_changes_patched.def"),
                 "--patch", str(patch), "--limit-pct", "100")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 listed in the patch but still in the layout: output1012" in result.stdout


def test_changes_over_half_a_percent_fail():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco2_changes_patched.def"),
                 "--patch", case("eco2_patch.json"), "--limit-pct", "0.5")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL, 2 of 2 placed cells of the base added, moved or resized (100.00%, limit 0.5%)" in result.stdout


def test_patch_without_removals_fails(tmp_path):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"cells": []}))
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco2_changes_patched.def"),
                 "--patch", str(patch))
    assert result.returncode == 2
    assert "no list of removed cells" in result.stderr


# New clock pins of the release 1.1 ECO: on a leaf of the STATUS flops
def new_sink(*extra, eco_def=None):
    return run("eco_clocks.py", "--arrivals", case("eco2_clocks_base.tsv"), case("eco2_clocks_joined.tsv"),
               "--base-def", case("eco2_clocks_base.def"), "--eco-def", eco_def or case("eco2_clocks_joined.def"),
               *extra)


def test_new_sink_on_status_leaf_passes():
    result = new_sink("--new-sinks", "eco2_dropped_*", "--leaf-of", "u_tables.status*")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco2_dropped_0/CLK on leaf clknet_leaf_0_clk with u_tables.status*, driven by clkbuf_leaf_0_clk" \
        in result.stdout
    assert "largest change 0.209 ps" in result.stdout


def test_new_sink_not_allowed_fails():
    result = run("eco_clocks.py", "--arrivals", case("eco2_clocks_base.tsv"), case("eco2_clocks_joined.tsv"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock pin eco2_dropped_0/CLK added" in result.stdout


def moved_sink(tmp_path, after):
    """The joined layout with the new clock pin moved behind the connection AFTER."""
    moved = tmp_path / "moved.def"
    text = open(case("eco2_clocks_joined.def")).read().replace(" ( eco2_dropped_0 CLK )", "")
    assert after in text
    moved.write_text(text.replace(after, after + " ( eco2_dropped_0 CLK )"))
    return str(moved)


def test_new_sink_on_other_leaf_fails(tmp_path):
    other = moved_sink(tmp_path, "( u_tables.command_addr\\[13\\]$_DFFE_PP_ CLK )")
    result = new_sink("--new-sinks", "eco2_dropped_*", "--leaf-of", "u_tables.status*", eco_def=other)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco2_dropped_0/CLK is on clknet_leaf_2_clk, which clocks no u_tables.status* register" in result.stdout


def test_new_sink_on_other_leaf_of_the_gate_passes_as_tree(tmp_path):
    other = moved_sink(tmp_path, "( u_tables.command_addr\\[13\\]$_DFFE_PP_ CLK )")
    result = new_sink("--new-sinks", "eco2_dropped_*", "--leaf-of", "u_tables.status*", "--tree", eco_def=other)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "on leaf clknet_leaf_2_clk in the tree of tables_clk with u_tables.status*" in result.stdout


def test_new_sink_outside_the_gate_fails_as_tree(tmp_path):
    ungated = moved_sink(tmp_path, "( u_req_in.skid_q\\[82\\]$_DFF_P_ CLK )")
    result = new_sink("--new-sinks", "eco2_dropped_*", "--leaf-of", "u_tables.status*", "--tree", eco_def=ungated)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco2_dropped_0/CLK is on clknet_leaf_1_clk, in the tree of clk, which clocks no u_tables.status*" \
        in result.stdout


def test_new_sink_above_the_leaves_fails(tmp_path):
    upper = moved_sink(tmp_path, "( clkbuf_leaf_2_clk A )")
    result = new_sink("--new-sinks", "eco2_dropped_*", "--leaf-of", "u_tables.status*", "--tree", eco_def=upper)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco2_dropped_0/CLK is on tables_clk, which is no leaf of the base" in result.stdout


def test_new_sink_pattern_that_matches_nothing_fails():
    result = new_sink("--new-sinks", "eco2_dropped_*", "eco2_flag_*", "--leaf-of", "u_tables.status*")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no new clock pin of eco2_flag_*" in result.stdout


def test_new_sinks_without_layouts_fail():
    result = run("eco_clocks.py", "--arrivals", case("eco2_clocks_base.tsv"), case("eco2_clocks_joined.tsv"),
                 "--new-sinks", "eco2_dropped_*")
    assert result.returncode == 2
    assert "--new-sinks needs --base-def and --eco-def" in result.stderr


def test_tree_without_register_fails():
    result = new_sink("--new-sinks", "eco2_dropped_*", "--tree")
    assert result.returncode == 2
    assert "--tree needs --leaf-of" in result.stderr


# New clock pins as the ECO's finish step checks them: any leaf of the start
def test_new_sink_on_any_leaf_passes(tmp_path):
    other = moved_sink(tmp_path, "( u_req_in.skid_q\\[82\\]$_DFF_P_ CLK )")
    result = new_sink("--new-sinks", "eco2_*", eco_def=other)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "new clock pin eco2_dropped_0/CLK on leaf clknet_leaf_1_clk, driven by clkbuf_leaf_1_clk" in result.stdout


def test_new_sink_above_the_leaves_fails_on_any_leaf(tmp_path):
    upper = moved_sink(tmp_path, "( clkbuf_leaf_2_clk A )")
    result = new_sink("--new-sinks", "eco2_*", eco_def=upper)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco2_dropped_0/CLK is on tables_clk, which is no leaf of the base" in result.stdout


def test_loaded_leaf_reported(tmp_path):
    leaves = tmp_path / "leaves"
    leaves.write_text("clknet_leaf_0_clk\n")
    result = new_sink("--new-sinks", "eco2_*", "--leaf-nets", str(leaves))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "leaf clknet_leaf_0_clk: 2 pins of the base, largest change +0.209 ps (late fall); " \
        "new eco2_dropped_0/CLK" in result.stdout


def test_loaded_leaf_missing_from_layout_fails(tmp_path):
    leaves = tmp_path / "leaves"
    leaves.write_text("clknet_leaf_0_clk\nclknet_leaf_9_clk\n")
    result = new_sink("--new-sinks", "eco2_*", "--leaf-nets", str(leaves))
    assert result.returncode == 2
    assert "no clock net clknet_leaf_9_clk" in result.stderr


def test_loaded_leaves_unread_fail(tmp_path):
    result = new_sink("--new-sinks", "eco2_*", "--leaf-nets", str(tmp_path / "2_apply.clocks"))
    assert result.returncode == 2
    assert "2_apply.clocks: No such file or directory" in result.stderr


# Scan chains of the release 1.1 ECO: the new flops in one chain
def scan(eco, *extra):
    return run("eco_scan.py", case("eco2_chains_start.json"), eco, "--new", "eco2_dropped_*", "--count", "4",
               "--chains", "2", *extra)


def test_new_flops_in_one_chain_pass(tmp_path):
    chains = json.load(open(case("eco2_chains_start.json")))
    chains["chains"][0]["cells"][2:2] = [{"name": f"eco2_dropped_{index}", "kind": "flop", "clock": "clk",
                                          "inverting": True} for index in range(4)]
    chains["chains"][0]["flops"] += 4
    eco = tmp_path / "chains.json"
    eco.write_text(json.dumps(chains))
    result = scan(str(eco))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: 7 flops, 3 at the start, new eco2_dropped_0" in result.stdout
    assert "PASS, 4 new flops in chain 0" in result.stdout


def test_new_flops_split_over_two_chains_fail():
    result = scan(case("eco2_chains_split.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the new flops are in 2 chains, where one is expected" in result.stdout


def test_lost_start_flop_fails(tmp_path):
    chains = json.load(open(case("eco2_chains_split.json")))
    del chains["chains"][1]["cells"][4]
    chains["chains"][1]["flops"] -= 1
    eco = tmp_path / "chains.json"
    eco.write_text(json.dumps(chains))
    result = scan(str(eco))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 1: the cells of the start are not all there in their order" in result.stdout


def test_new_flop_without_scan_fails(tmp_path):
    plain = tmp_path / "plain_flop.def"
    plain.write_text(open(case("eco2_changes_patched.def")).read().replace(
        "eco2_dropped_0 SDFHx1_ASAP7_75t_R", "eco2_dropped_0 DFFHQNx1_ASAP7_75t_R"))
    result = scan(case("eco2_chains_split.json"), "--def", str(plain))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eco2_dropped_0 is DFFHQNx1_ASAP7_75t_R, not a scan flop" in result.stdout
    assert "eco2_dropped_1 is not in the DEF, not a scan flop" in result.stdout


def test_unread_chains_fail():
    result = scan(case("eco2_patch.json"))
    assert result.returncode == 2
    assert "chain description" in result.stderr


# Names of the new registers for the equivalence proof
def names_patch(tmp_path, name, synth_name):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"registers": [{"name": name, "synth_name": synth_name}]}))
    return str(patch)


def test_new_register_renamed(tmp_path):
    out = tmp_path / "renamed.v"
    result = run("eco_names.py", case("eco2_names.v"), str(out),
                 "--patch", names_patch(tmp_path, "eco2_dropped_0", "\\u_tables.dropped[0]$_SDFF_PP0_"))
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert "SDFHx1_ASAP7_75t_R \\u_tables.dropped[0]$_SDFF_PP0_ (.CLK(clk)," in text
    assert "eco2_dropped_0 (" not in text and ".QN(eco2_dropped_0_qn)" in text


def test_register_missing_from_netlist_fails(tmp_path):
    result = run("eco_names.py", case("eco2_names.v"), str(tmp_path / "renamed.v"),
                 "--patch", names_patch(tmp_path, "eco2_dropped_1", "\\u_tables.dropped[1]$_SDFF_PP0_"))
    assert result.returncode == 2
    assert "0 instances named eco2_dropped_1, where one is expected" in result.stderr


def test_name_taken_fails(tmp_path):
    result = run("eco_names.py", case("eco2_names.v"), str(tmp_path / "renamed.v"),
                 "--patch", names_patch(tmp_path, "eco2_dropped_0", "\\u_tables.status[0]$_SDFF_PP0_"))
    assert result.returncode == 2
    assert "an instance is already named \\u_tables.status[0]$_SDFF_PP0_" in result.stderr


# Pin sides and budgets
def test_east_pin_and_old_budgets_fail():
    result = run("eco_pins.py", "--base-def", case("eco_pins_base.def"), "--def", case("eco_pins_half_moved.def"),
                 "--sdc", case("eco_pins_old_budgets.sdc"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "eg3_valid at (150.618, 29.280) is not on the south edge's eastern 20%" in result.stdout
    assert "scan_out[7] is not where the base has it" in result.stdout
    assert "eg3_credit[0]: input delay -max 445.0 where revision B sets 555" in result.stdout
    assert "eg3_valid: output delay -max 445.0 where revision B sets 555" in result.stdout
    assert "eco_pins: FAIL" in result.stdout


def test_moved_pins_and_new_budgets_pass(tmp_path):
    moved = tmp_path / "moved.def"
    with open(case("eco_pins_half_moved.def")) as source:
        text = source.read()
    text = text.replace("LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 150618 29292 )",
                        "LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 141312 42 )")
    moved.write_text(text.replace("( 139884 42 )", "( 139836 42 )"))
    sdc = tmp_path / "revb.sdc"
    with open(case("eco_pins_old_budgets.sdc")) as source:
        sdc.write_text(source.read().replace("-max 445", "-max 555"))
    result = run("eco_pins.py", "--base-def", case("eco_pins_base.def"), "--def", str(moved), "--sdc", str(sdc))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco_pins: PASS" in result.stdout


def test_port_missing_from_sdc_fails(tmp_path):
    sdc = tmp_path / "revb.sdc"
    sdc.write_text("set_input_delay 590 -max [get_ports {req_nothing}]\n")
    result = run("eco_pins.py", "--base-def", case("eco_pins_base.def"), "--def", case("eco_pins_base.def"),
                 "--sdc", str(sdc))
    assert result.returncode == 2
    assert "no port matches" in result.stderr
