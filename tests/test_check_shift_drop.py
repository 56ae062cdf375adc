import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "check_shift_drop.py"
TECH_LEF = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"


def run_case(summary, limits, tech_lef=TECH_LEF):
    command = [sys.executable, str(SCRIPT), "--summary", str(summary), "--limits", str(limits),
               "--tech-lef", str(tech_lef)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] in ("PASS", "FAIL")
    return result


def test_partition_within_its_share_passes():
    result = run_case(CASES / "shift_drop_part.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 0, result.stdout
    assert "limit 0.75% (9.0 mV)" in result.stdout
    assert "2.612" in result.stdout
    assert "layer resistances as in sg13g2_tech.lef" in result.stdout


def test_limit_below_the_figure_fails():
    result = run_case(CASES / "shift_drop_part.txt", CASES / "shift_drop_tight.limits.toml")
    assert result.returncode == 1
    assert "FAIL VDD drops 2.61 mV at 1.25 times, over 0.3 mV" in result.stdout


def test_chip_over_its_share_fails():
    result = run_case(CASES / "shift_drop_chip_over.txt", ROOT / "signoff" / "cwd_chip.limits.toml")
    assert result.returncode == 1
    assert "FAIL VSS drops 21.25 mV at 1.25 times, over 15.0 mV" in result.stdout


def test_chip_without_partition_load_fails():
    result = run_case(CASES / "shift_drop_chip_unloaded.txt", ROOT / "signoff" / "cwd_chip.limits.toml")
    assert result.returncode == 1
    assert "the partitions draw no power" in result.stdout


def test_unread_line_fails():
    result = run_case(CASES / "shift_drop_garbled.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 1
    assert "shift_drop_garbled.txt:6 is not read" in result.stdout


def test_missing_net_fails():
    result = run_case(CASES / "shift_drop_no_vss.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 1
    assert "FAIL VSS: no load_mw, drop_mv, max_current_ma" in result.stdout


def test_missing_summary_fails(tmp_path):
    result = run_case(tmp_path / "summary.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 1
    assert "FileNotFoundError" in result.stdout


def test_limits_without_drop_fail():
    result = run_case(CASES / "shift_drop_part.txt", CASES / "current_block.toml")
    assert result.returncode == 1
    assert "gives no [limits] ir_drop_pct" in result.stdout


def test_database_resistances_fail():
    result = run_case(CASES / "shift_drop_database_ohms.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 1
    assert "FAIL Metal1 solved at 1.36732 ohm, the technology LEF gives 0.135" in result.stdout
    assert "FAIL Via1 solved at 2 ohm, the technology LEF gives 20" in result.stdout
    assert "FAIL TopMetal1" not in result.stdout


def test_summary_without_resistances_fails():
    result = run_case(CASES / "shift_drop_no_ohms.txt", ROOT / "signoff" / "cwd_part.limits.toml")
    assert result.returncode == 1
    assert "FAIL Metal1: no resistance in the summary" in result.stdout


def test_lef_without_resistances_fails():
    result = run_case(CASES / "shift_drop_part.txt", ROOT / "signoff" / "cwd_part.limits.toml",
                      CASES / "abstract_block.lef")
    assert result.returncode == 1
    assert "abstract_block.lef gives no layer resistances" in result.stdout
