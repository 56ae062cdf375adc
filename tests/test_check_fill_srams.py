import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "check_fill_srams.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run_case(gds, options=()):
    result = subprocess.run([PYTHON, str(SCRIPT), "--gds", str(gds), *options], cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL"), result.stdout + result.stderr
    return result


def test_clean_chip_passes():
    result = run_case(CASES / "sram_fill_good.gds")
    assert result.returncode == 0, result.stdout
    assert "SRAMs: 15 (3 in cwd_chip, 12 within 4 cwd_part instances, 0 elsewhere)" in result.stdout
    assert "Metal3   30/22             33       0            0.000" in result.stdout


def test_fill_in_a_partition_sram_fails():
    result = run_case(CASES / "sram_fill_metal3.gds")
    assert result.returncode == 1
    assert "Metal3 in cwd_chip at (260.000, 145.000) to (262.000, 147.000)" in result.stdout
    assert "FAIL Metal3 fill inside the SRAMs' outlines: 4.000 um2" in result.stdout


def test_missing_partition_fails():
    result = run_case(CASES / "sram_fill_parts.gds")
    assert result.returncode == 1
    assert "FAIL 9 SRAMs within cwd_part instead of 12" in result.stdout


def test_missing_fill_layer_fails():
    result = run_case(CASES / "sram_fill_no_activ.gds")
    assert result.returncode == 1
    assert "FAIL the GDS holds no Activ fill (1/22)" in result.stdout


def test_layer_missing_from_the_map_fails():
    result = run_case(CASES / "sram_fill_good.gds", ["--layer-map", str(CASES / "keepout_no_metal3.map")])
    assert result.returncode == 1
    assert "gives Metal3 0 fill layers instead of one" in result.stdout


def test_missing_gds_fails():
    result = run_case(CASES / "sram_fill_absent.gds")
    assert result.returncode == 1
    assert "sram_fill_absent.gds is missing" in result.stdout


def test_unreadable_gds_fails(tmp_path):
    garbage = tmp_path / "garbage.gds"
    garbage.write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"not a stream" * 8)
    result = run_case(garbage)
    assert result.returncode == 1
    assert "garbage.gds is not read" in result.stdout


def test_missing_layer_properties_fail(tmp_path):
    result = run_case(CASES / "sram_fill_good.gds", ["--layer-properties", str(tmp_path / "none.lyp")])
    assert result.returncode == 1
    assert "layer properties" in result.stdout and "none.lyp is missing" in result.stdout
