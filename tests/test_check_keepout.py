import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "check_keepout.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run_case(gds, outline="keepout_outline.tcl", options=()):
    command = [PYTHON, str(SCRIPT), "--gds", str(CASES / gds), "--def", str(CASES / "keepout_chip.def"),
               "--outline", str(CASES / outline), *options]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL"), result.stdout + result.stderr
    return result


def test_good_chip_passes():
    result = run_case("keepout_good.gds")
    assert result.returncode == 0, result.stdout
    assert "keep-out, the core's northeast 250 um: (650.160, 650.000) to (900.160, 900.000)" in result.stdout
    assert "strap vias in the keep-out: 1 (1 via_top2)" in result.stdout


def test_metal3_wire_inside_fails():
    result = run_case("keepout_metal3.gds")
    assert result.returncode == 1
    assert "Metal3 30/0 shape of keepout_chip at (700.000, 659.900) to (720.000, 660.100)" in result.stdout
    assert "FAIL 1 Metal1 to Metal5 shapes inside the keep-out" in result.stdout


def test_cell_inside_fails():
    result = run_case("keepout_cell.gds")
    assert result.returncode == 1
    assert "monitor at (800.000, 699.000) to (820.000, 721.000)" in result.stdout
    assert "FAIL 1 cell instances inside the keep-out" in result.stdout


def test_moved_keepout_fails():
    result = run_case("keepout_good.gds", "keepout_moved_outline.tcl")
    assert result.returncode == 1
    assert "FAIL the outline's keep-out (600.16, 650.0, 850.16, 900.0) is not the core's northeast" in result.stdout


def test_unread_outline_fails():
    result = run_case("keepout_good.gds", "keepout_garbled_outline.tcl")
    assert result.returncode == 1
    assert "'keepout' is not read" in result.stdout


def test_layer_missing_from_the_map_fails():
    result = run_case("keepout_good.gds", options=["--layer-map", str(CASES / "keepout_no_metal3.map")])
    assert result.returncode == 1
    assert "gives Metal3 0 layer numbers instead of one" in result.stdout


def test_missing_gds_fails():
    result = run_case("keepout_absent.gds")
    assert result.returncode == 1
    assert "GDS" in result.stdout and "keepout_absent.gds is missing" in result.stdout


def test_missing_layer_map_fails(tmp_path):
    result = run_case("keepout_good.gds", options=["--layer-map", str(tmp_path / "none.map")])
    assert result.returncode == 1
    assert "layer map" in result.stdout and "none.map is missing" in result.stdout
