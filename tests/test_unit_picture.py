"""The unit picture must fail when a unit has no cell or the DEF can't be read, and draw the layout otherwise."""

import os
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "unit_picture.py")
MISSING = os.path.join(ROOT, "tests", "cases", "units_quadrant3_missing.def")
LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")

# The second quadrant 2 register of the case, renamed into quadrant 3
SECOND_REGISTER = r"g_quad\[2\].u_quadrant.count\[1\]"
QUADRANT_3 = r"g_quad\[3\].u_quadrant.count\[0\]"


def run(def_path, out):
    return subprocess.run([sys.executable, SCRIPT, str(def_path), "--lef-dir", LEF_DIR, "--out", str(out)],
                          capture_output=True, text=True)


def every_unit(tmp_path):
    path = tmp_path / "units.def"
    with open(MISSING) as source:
        path.write_text(source.read().replace(SECOND_REGISTER, QUADRANT_3))
    return path


def test_unit_without_cells_fails(tmp_path):
    out = tmp_path / "units.png"
    result = run(MISSING, out)
    assert result.returncode == 1, result.stdout
    assert "unit prefix matches no cell: g_quad[3].u_quadrant" in result.stderr
    assert not out.exists()


def test_every_unit_draws(tmp_path):
    out = tmp_path / "units.png"
    result = run(every_unit(tmp_path), out)
    assert result.returncode == 0, result.stderr
    assert "walker                            1        2        3" in result.stdout
    assert "1 macros outlined, 2 taps, fill and decap cells left out" in result.stdout
    header = out.read_bytes()[:24]
    assert header[:8] == b"\x89PNG\r\n\x1a\n"
    assert struct.unpack(">I", header[16:20])[0] == 1200


def test_cut_def_fails(tmp_path):
    cut = tmp_path / "cut.def"
    with open(MISSING) as source:
        cut.write_text(source.read().split("END COMPONENTS")[0])
    result = run(cut, tmp_path / "units.png")
    assert result.returncode == 2
    assert "no UNITS, DIEAREA or COMPONENTS section" in result.stderr


def test_missing_def_fails(tmp_path):
    result = run(tmp_path / "missing.def", tmp_path / "units.png")
    assert result.returncode == 2
    assert "missing.def" in result.stderr
