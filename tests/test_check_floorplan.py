import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "check_floorplan.py"


def run_chip(def_file, tmp_path):
    # the partition and its abstract are small cases too; the stitched
    # layout is absent, so the chains are not checked
    command = [sys.executable, str(SCRIPT), "--level", "chip", "--def", str(def_file),
               "--part-def", str(CASES / "floorplan_part.def"), "--part-lef", str(CASES / "floorplan_part.lef"),
               "--stitched", str(tmp_path / "absent.def"), "--pending", str(tmp_path / "pending")]
    # the small layouts are judged against an empty list of open items, so that
    # the design's own listed misses neither hide a fault nor fail the good case
    (tmp_path / "pending").write_text("")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|INFO|NOT CHECKED)\s+(.+?)\s{2,}", line)
        if match:
            verdicts[match[2]] = match[1]
    return result, verdicts


def test_bad_layout_fails_each_fault(tmp_path):
    result, verdicts = run_chip(CASES / "floorplan_bad.def", tmp_path)
    assert result.returncode == 1
    assert verdicts["pin sides"] == "FAIL"
    assert verdicts["partition u_part2"] == "FAIL"
    assert verdicts["strap directions"] == "FAIL"
    assert verdicts["keep-out cells"] == "FAIL"
    assert "out_clk on west" in result.stdout
    assert "Metal5 vertical 1" in result.stdout
    assert "u_ring.frame_reg" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_good_layout_passes(tmp_path):
    result, verdicts = run_chip(CASES / "floorplan_good.def", tmp_path)
    assert result.returncode == 0, result.stdout
    for item in ("pin sides", "partition u_part2", "strap directions", "keep-out cells", "SRAM supply Via4",
                 "SRAM count", "core area", "supply pads"):
        assert verdicts[item] == "PASS"
    assert verdicts["scan chains"] == "NOT CHECKED"
    assert result.stdout.splitlines()[-1] == "PASS"


def test_missing_layout_fails(tmp_path):
    result, verdicts = run_chip(tmp_path / "none.def", tmp_path)
    assert result.returncode == 1
    assert "cannot check" in result.stdout


def test_named_stage_without_its_layout_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--level", "chip", "--stage", "stitch", "--def",
               str(CASES / "floorplan_good.def"), "--part-def", str(CASES / "floorplan_part.def"),
               "--part-lef", str(CASES / "floorplan_part.lef"), "--stitched", str(tmp_path / "absent.def"),
               "--pending", str(tmp_path / "pending")]
    (tmp_path / "pending").write_text("")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert re.search(r"^FAIL\s+scan chains\s+cannot check", result.stdout, re.M)


def test_pending_row_lists_a_miss_and_a_stale_row_fails(tmp_path):
    # a listed miss is reported as listed; a row under which nothing fails is a failure
    pending = tmp_path / "pending"
    command = [sys.executable, str(SCRIPT), "--level", "chip", "--part-def", str(CASES / "floorplan_part.def"),
               "--part-lef", str(CASES / "floorplan_part.lef"), "--stitched", str(tmp_path / "absent.def"),
               "--pending", str(pending)]
    pending.write_text("floorplan_chip_keep_out_cells four cells inside\n")
    bad = subprocess.run(command + ["--def", str(CASES / "floorplan_bad.def")], cwd=ROOT, capture_output=True,
                         text=True)
    assert re.search(r"^LISTED\s+keep-out cells", bad.stdout, re.M)
    good = subprocess.run(command + ["--def", str(CASES / "floorplan_good.def")], cwd=ROOT, capture_output=True,
                          text=True)
    assert good.returncode == 1
    assert "row floorplan_chip_keep_out_cells lists nothing that fails" in good.stdout
