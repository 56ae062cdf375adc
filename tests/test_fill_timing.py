import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def compare(*fills, clock_nets=CASES / "fill_clock_nets.txt"):
    words = [sys.executable, str(ROOT / "flow" / "fill_compare.py"), "--level", "cwd_part",
             "--without", str(CASES / "fill_without.spef"), "--clock-nets", str(clock_nets)]
    for name, spef in fills:
        words += ["--with", f"{name}={CASES / spef}"]
    return subprocess.run(words, cwd=ROOT, capture_output=True, text=True)


def slacks(case):
    words = [sys.executable, str(ROOT / "flow" / "fill_slacks.py"), "--modes", "func", "--parts", "u_part0 u_part1",
             str(CASES / case)]
    return subprocess.run(words, cwd=ROOT, capture_output=True, text=True)


def test_counted_fill_passes():
    result = compare(("u_part0", "fill_counted.spef"), ("u_part3", "fill_counted_other.spef"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_part0               0.23        0.04  18.00%               4" in result.stdout
    assert "net3022                                  u_part0           105.73     132.50       26.77   25.3%" \
        in result.stdout
    assert "clock nets: 2 of 2 extracted, 0.067 pF without fill, 0.077 pF" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_fill_that_the_extraction_missed_fails():
    result = compare(("u_part0", "fill_not_counted.spef"))
    assert result.returncode == 1
    assert "FAIL the fill of u_part0 adds 0.11% of wire capacitance, under 0.5%" in result.stdout


def test_other_nets_fail():
    result = compare(("u_part0", "fill_other_nets.spef"))
    assert result.returncode == 1
    assert "does not hold the same nets" in result.stdout


def test_unreadable_net_fails():
    result = compare(("u_part0", "fill_garbled.spef"))
    assert result.returncode == 1
    assert "unreadable net: *D_NET *3 O.1183" in result.stderr


def test_missing_spef_fails():
    result = compare(("u_part0", "fill_absent.spef"))
    assert result.returncode == 1
    assert "fill_absent.spef is missing" in result.stderr


def test_clock_nets_not_in_the_spef_fail(tmp_path):
    other = tmp_path / "clock_nets"
    other.write_text("clknet_9_9_clk\n")
    result = compare(("u_part0", "fill_counted.spef"), clock_nets=other)
    assert result.returncode == 1
    assert "FAIL none of the 1 clock nets" in result.stdout


def test_positive_slacks_pass():
    result = slacks("fill_slacks_good.txt")
    assert result.returncode == 0, result.stdout
    assert "cwd_part  func   slow           0.289      0.224        0.189     0.200  u_part0" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS no negative slack with or without fill"


def test_negative_slack_with_fill_fails():
    result = slacks("fill_slacks_negative.txt")
    assert result.returncode == 1
    assert "FAIL flat slow setup with fill -0.012 ns" in result.stdout


def test_missing_session_fails():
    result = slacks("fill_slacks_missing.txt")
    assert result.returncode == 1
    assert "FAIL no slacks of cwd_part u_part1 func fast" in result.stdout


def test_unreadable_slack_line_fails():
    result = slacks("fill_slacks_garbled.txt")
    assert result.returncode == 1
    assert "unreadable: slack: cwd_chip fill func fast setup 3.651 hold" in result.stdout
