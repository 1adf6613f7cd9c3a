# Hold buffer budget check

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "hold_budget.py"


def hold_budget(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, timeout=30)


def changed_case(tmp_path, old, new):
    path = tmp_path / "hold_classes.txt"
    text = (CASES / "hold_classes_restitched.txt").read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    return path


def test_restitched_trial_passes():
    result = hold_budget(CASES / "hold_classes_restitched.txt")
    assert result.returncode == 0, result.stdout
    assert "hold-budget: 4046 hold buffers in 7_eco.odb (budget 4100)" in result.stdout
    assert "hold-budget: PASS" in result.stdout


def test_release_2_0_fails():
    result = hold_budget(CASES / "hold_classes_2_0.txt")
    assert result.returncode != 0
    assert "5161 hold buffers, over the budget of 4100" in result.stdout
    assert "scan shift is the largest class (2812, the next is 1501)" in result.stdout


def test_scan_shift_largest_within_budget_fails(tmp_path):
    path = changed_case(tmp_path, "Hold class scan shift     1078", "Hold class scan shift     1671")
    path.write_text(path.read_text().replace(": 4046", ": 4639"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--max-total", "5000"],
                            capture_output=True, text=True, timeout=30)
    assert result.returncode != 0
    assert "scan shift is the largest class (1671, the next is 1671)" in result.stdout


def test_missing_file_fails(tmp_path):
    result = hold_budget(tmp_path / "hold_classes_7_eco.txt")
    assert result.returncode != 0
    assert "is missing" in result.stdout


def test_unparsed_line_fails(tmp_path):
    path = changed_case(tmp_path, "Hold class ports", "Hold klass ports")
    result = hold_budget(path)
    assert result.returncode != 0
    assert "is not a 'Hold buffers', 'Hold class' or 'Hold target' line" in result.stdout


def test_classes_off_total_fails(tmp_path):
    path = changed_case(tmp_path, ": 4046", ": 4000")
    result = hold_budget(path)
    assert result.returncode != 0
    assert "the classes add up to 4046, not to the 4000 hold buffers" in result.stdout


def test_missing_total_fails(tmp_path):
    path = changed_case(tmp_path, "Hold buffers in 7_eco.odb: 4046\n", "")
    result = hold_budget(path)
    assert result.returncode != 0
    assert "has no 'Hold buffers' line" in result.stdout
