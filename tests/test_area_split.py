import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "area_split.py"


def run_case(definition):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / definition), "--lef", str(CASES / "area_split_cells.lef")]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def row(output, first):
    return next(line.split() for line in output.splitlines() if line.split()[:1] == [first])


def test_block_is_split():
    result = run_case("area_split_block.def")
    assert result.returncode == 0, result.stderr
    assert "cells 14, cell area 422.8 um2, without fill and pads 419.1 um2" in result.stdout
    assert row(result.stdout, "repair") == ["repair", "buffers", "1", "7.3", "1.7"]
    assert row(result.stdout, "u_line.tap")[1:] == ["3", "147", "delay", "line", "2,", "port", "1"]
    assert row(result.stdout, "u_count.value")[1:] == ["2", "98", "state"]
    assert row(result.stdout, "u_sum.mixed")[1:] == ["1", "49", "pipeline"]
    assert row(result.stdout, "u_out.data")[1:] == ["1", "49", "port"]
    assert row(result.stdout, "u_sum")[1:3] == ["3", "71"]


def test_cell_missing_from_the_lef_fails():
    result = run_case("area_split_unknown_cell.def")
    assert result.returncode == 1
    assert "cells without a LEF size: sg13g2_mux2_2" in result.stderr
    assert result.stdout == ""


def test_missing_def_fails():
    result = run_case("area_split_none.def")
    assert result.returncode == 1
    assert "missing DEF" in result.stderr
