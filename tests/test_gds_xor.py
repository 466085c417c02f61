"""The GDS XOR must find a changed shape in a cell or in the top, and fail on what it can't read."""

import json
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gds_xor.py")
M1, V0, M9, UNNAMED = (19, 0), (18, 0), (90, 0), (31, 0)

# The layout module comes with the machine's own Python, which runs the
# script and writes the test layouts.
PYTHON = os.environ.get("PYTHON_EXE", "")

WRITER = """
import json, sys
import klayout.db as db
spec = json.loads(sys.argv[1])
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("INVx1_ASAP7_75t_R")
top = layout.create_cell("mre")
cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 288, 2160))
cell.shapes(layout.layer(18, 0)).insert(db.Box(72, 900, 216, 1044))
for (layer, datatype), box in spec["extra_cell"]:
    cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(4000, 0)))
top.shapes(layout.layer(90, 0)).insert(db.Box(0, 3000, 8000, 3640))
top.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 100, 100))
for (layer, datatype), box in spec["extra_top"]:
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
if spec["second_top"]:
    layout.create_cell("loose").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 10, 10))
layout.write(spec["path"])
"""


def python():
    assert PYTHON and os.access(PYTHON, os.X_OK), "PYTHON_EXE must name the Python with the klayout module"
    return PYTHON


def run(*args):
    return subprocess.run([python(), SCRIPT, *args], capture_output=True, text=True)


def write_gds(path, extra_top=(), extra_cell=(), second_top=False):
    """A top with two placements of one cell (M1 and V0 shapes) and an M9 strap, in 0.25 nm units."""
    spec = {"path": str(path), "extra_top": list(extra_top), "extra_cell": list(extra_cell), "second_top": second_top}
    result = subprocess.run([python(), "-c", WRITER, json.dumps(spec)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return str(path)


def test_same_layout_passes(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    report = tmp_path / "xor.rst"
    result = run(base, write_gds(tmp_path / "revision.gds"), "--expect-same", "M1", "V0", "M9", "--out",
                 str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "gds_xor: 4 layers compared" in result.stdout and "none changed" in result.stdout
    text = report.read_text()
    assert "M1     19/0  2            2                0          0.0000" in text
    assert "31/0   31/0  1" in text


def test_added_m9_shape_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    revision = write_gds(tmp_path / "revision.gds", extra_top=[(M9, (0, 8000, 4000, 8640))])
    result = run(base, revision, "--expect-same", "M8", "V8", "M9")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 layer changed (M9)" in result.stdout
    assert "gds_xor: M9 expected the same, but M9 differs" in result.stdout
    assert "gds_xor: M8 expected the same, but neither file has it" in result.stdout


def test_shape_inside_a_cell_counts_at_every_placement(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    revision = write_gds(tmp_path / "revision.gds", extra_cell=[(V0, (72, 1500, 216, 1644))])
    result = run(base, revision, "--expect-same", "M1", "V0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "gds_xor: V0 expected the same, but V0 differs" in result.stdout
    report = run(base, revision)
    assert report.returncode == 0
    assert "V0     18/0  2            4                0          0.0000          2" in report.stdout


def test_unreadable_inputs_exit_2(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(base, str(tmp_path / "missing.gds"))
    assert result.returncode == 2
    assert "missing.gds: no such file" in result.stderr
    broken = tmp_path / "broken.gds"
    broken.write_bytes(open(base, "rb").read()[:200])
    result = run(base, str(broken))
    assert result.returncode == 2
    assert "broken.gds: not read" in result.stderr
    result = run(base, write_gds(tmp_path / "two_tops.gds", second_top=True))
    assert result.returncode == 2
    assert "2 top cells" in result.stderr
