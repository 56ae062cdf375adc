import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "check_current.py"


def run_case(csv_name, tmp_path, options=()):
    (tmp_path / "ir").mkdir()
    shutil.copy(CASES / csv_name, tmp_path / "ir" / "VDD.current.csv")
    command = [sys.executable, str(SCRIPT), "--run", str(tmp_path), "--config", str(CASES / "current_block.toml"),
               "--def", str(CASES / "current_block.def"), *options]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL")
    return result


def test_good_currents_pass(tmp_path):
    result = run_case("current_good.csv", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "59.52%" in result.stdout
    assert "TopMetal1 pin at x 20.00" in result.stdout


def test_current_over_the_share_fails(tmp_path):
    result = run_case("current_over.csv", tmp_path)
    assert result.returncode == 1
    assert "FAIL VDD Metal5 wire at (5.00, 20.00)-(15.00, 20.00): 78.1% of its limit" in result.stdout


def test_unknown_width_and_cuts_fail(tmp_path):
    result = run_case("current_unknown.csv", tmp_path)
    assert result.returncode == 1
    assert "no shape of VDD on Metal5" in result.stdout
    assert "no Via4 via of VDD" in result.stdout


def test_unread_line_fails(tmp_path):
    result = run_case("current_garbled.csv", tmp_path)
    assert result.returncode == 1
    assert "current.csv:3 is not read" in result.stdout


def test_missing_current_file_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--run", str(tmp_path), "--config", str(CASES / "current_block.toml"),
               "--def", str(CASES / "current_block.def")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "no ir/NET.current.csv" in result.stdout


def test_feed_points_of_the_grid_stage(tmp_path):
    result = run_case("current_good.csv", tmp_path, ["--sources", str(CASES / "current_sources")])
    assert result.returncode == 0, result.stdout
    assert "TopMetal1 (20, 30)" in result.stdout


def test_feed_point_off_the_metal_fails(tmp_path):
    result = run_case("current_good.csv", tmp_path, ["--sources", str(CASES / "current_sources_off")])
    assert result.returncode == 1
    assert "the feed point (5.0, 5.0) lies on no TopMetal1 shape" in result.stdout


def test_missing_feed_file_fails(tmp_path):
    result = run_case("current_good.csv", tmp_path, ["--sources", str(tmp_path)])
    assert result.returncode == 1
    assert "sources_VDD.txt" in result.stdout


# two hardened blocks; the power table gives both their load, so only the
# drop analysis's list decides
def run_blocks(tmp_path, watts_name, options=(), table=True):
    (tmp_path / "ir").mkdir()
    (tmp_path / "power").mkdir()
    shutil.copy(CASES / "current_good.csv", tmp_path / "ir" / "VDD.current.csv")
    if table:
        shutil.copy(CASES / "current_instances.tsv", tmp_path / "power" / "instances.tsv")
    if watts_name:
        shutil.copy(CASES / watts_name, tmp_path / "ir" / "VDD.tcl")
    command = [sys.executable, str(SCRIPT), "--run", str(tmp_path), "--config", str(CASES / "current_blocks.toml"),
               "--def", str(CASES / "current_blocks.def"), *options]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL")
    return result


def test_block_loads_listed_pass(tmp_path):
    result = run_blocks(tmp_path, "current_watts_both.tcl")
    assert result.returncode == 0, result.stdout
    assert "block loads from ir/VDD.tcl: 2 blocks placed" in result.stdout


def test_missing_watts_list_fails(tmp_path):
    result = run_blocks(tmp_path, None)
    assert result.returncode == 1
    assert "VDD.tcl is missing, so the load of 2 blocks is not known" in result.stdout


def test_empty_watts_list_fails(tmp_path):
    result = run_blocks(tmp_path, "current_watts_empty.tcl")
    assert result.returncode == 1
    assert "ir/VDD.tcl lists no load" in result.stdout


def test_block_left_out_of_the_list_fails(tmp_path):
    result = run_blocks(tmp_path, "current_watts_one.tcl")
    assert result.returncode == 1
    assert "ir/VDD.tcl does not name u_part1 (current_part)" in result.stdout
    assert "u_part0 (current_part)" not in result.stdout


def test_garbled_watts_list_fails(tmp_path):
    result = run_blocks(tmp_path, "current_watts_garbled.tcl")
    assert result.returncode == 1
    assert "the list of watts is not read" in result.stdout


def test_table_loads_of_the_shift_run(tmp_path):
    result = run_blocks(tmp_path, None, ["--loads", "table"])
    assert result.returncode == 0, result.stdout
    assert "block loads from power/instances.tsv" in result.stdout


def test_missing_table_of_the_shift_run_fails(tmp_path):
    result = run_blocks(tmp_path, "current_watts_both.tcl", ["--loads", "table"], table=False)
    assert result.returncode == 1
    assert "instances.tsv is missing" in result.stdout
