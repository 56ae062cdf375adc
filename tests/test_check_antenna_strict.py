import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "check_antenna_strict.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

# an inverter whose input pin carries a Metal1 strip of the given length
STRIP = """
import os, sys
import klayout.db as db
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
scale = 1 / layout.dbu
top.shapes(layout.layer(8, 0)).insert(db.Box(round(-float(sys.argv[2]) * scale), round(1.52 * scale),
                                             round(0.625 * scale), round(1.85 * scale)))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
"""


def run_case(tmp_path, strip_um):
    gds = tmp_path / "case.gds"
    subprocess.run([PYTHON, "-c", STRIP, str(gds), str(strip_um)], check=True)
    command = [PYTHON, str(SCRIPT), "--gds", str(gds), "--top", "antenna_case", "--out", str(tmp_path / "out"),
               "--threads", "1"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL"), result.stdout + result.stderr
    return result


def test_short_strip_passes(tmp_path):
    # 20 um x 0.33 um of Metal1 on a gate of 0.24 um2: a ratio of about 28
    result = run_case(tmp_path, 20)
    assert result.returncode == 0, result.stdout
    assert ", 0 markers" in result.stdout


def test_long_strip_without_diode_fails(tmp_path):
    # 200 um: a ratio of about 270, over the unprotected limit of 200
    result = run_case(tmp_path, 200)
    assert result.returncode == 1, result.stdout
    assert "  Ant.b_Metal1: " in result.stdout
