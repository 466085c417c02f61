"""Each check of revision B must fail on its bad input in tests/cases and on input it can't read."""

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
    assert "FAIL, 2 of 4 base instances added, moved or resized (50.00%" in result.stdout


def test_unchanged_cells_pass():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("eco_changes_base.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 0 of 4 base instances" in result.stdout


def test_unread_def_fails():
    result = run("eco_changes.py", case("eco_changes_base.def"), case("components_cut.def"))
    assert result.returncode == 2
    assert "declares 4 entries and holds 3" in result.stderr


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
