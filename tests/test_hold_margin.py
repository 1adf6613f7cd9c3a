# Hold margin check on sign-off timing reports

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "hold_margin"
SCRIPT = ROOT / "scripts" / "hold_margin.py"


def hold_margin(run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run)], capture_output=True, text=True, timeout=30)


def raised_copy(tmp_path):
    run = tmp_path / "run"
    shutil.copytree(CASES / "raised", run)
    return run


def test_release_2_0_fails():
    result = hold_margin(CASES / "release_2_0")
    assert result.returncode != 0
    assert "func FF: 47 ends, worst +1.7 ps at u_slice[0].u_unit.cell_out$_DFF_P_/D, 47 under 5 ps" in result.stdout
    assert "FAILED, 47 ends with hold slack under 5 ps (47 at func FF)" in result.stdout


def test_raised_case_passes():
    result = hold_margin(CASES / "raised")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("hold-margin: reading ") == 6
    assert "PASS, every end has 5 ps of hold or more in func, shift at SS, TT, FF" in result.stdout


def test_missing_report_fails(tmp_path):
    run = raised_copy(tmp_path)
    (run / "timing" / "shift" / "TT" / "sta.tsv").unlink()
    result = hold_margin(run)
    assert result.returncode != 0
    assert "shift/TT/sta.tsv is missing" in result.stdout


def test_missing_mode_fails(tmp_path):
    run = raised_copy(tmp_path)
    shutil.rmtree(run / "timing" / "shift")
    result = hold_margin(run)
    assert result.returncode != 0
    assert "timing/shift is missing" in result.stdout


def test_missing_section_fails(tmp_path):
    run = raised_copy(tmp_path)
    report = run / "timing" / "func" / "SS" / "sta.tsv"
    report.write_text("".join(line + "\n" for line in report.read_text().splitlines() if not line.startswith("slack")))
    result = hold_margin(run)
    assert result.returncode != 0
    assert "has no hold slack section" in result.stdout


def test_cut_report_fails(tmp_path):
    run = raised_copy(tmp_path)
    report = run / "timing" / "func" / "FF" / "sta.tsv"
    report.write_text("".join(line + "\n" for line in report.read_text().splitlines() if not line.startswith("worst")))
    result = hold_margin(run)
    assert result.returncode != 0
    assert "has no 'worst min' line, so the report was cut" in result.stdout


def test_worst_line_off_its_ends_fails(tmp_path):
    run = raised_copy(tmp_path)
    report = run / "timing" / "func" / "FF" / "sta.tsv"
    report.write_text(report.read_text().replace("worst\tmin\t0.005000", "worst\tmin\t0.001666"))
    result = hold_margin(run)
    assert result.returncode != 0
    assert "the worst of its ends is +5.000 ps but the report gives +1.666 ps" in result.stdout


def test_unparsed_line_fails(tmp_path):
    run = raised_copy(tmp_path)
    report = run / "timing" / "shift" / "FF" / "sta.tsv"
    lines = report.read_text().splitlines()
    lines[1] = "\t".join(lines[1].split("\t")[:5])
    report.write_text("\n".join(lines) + "\n")
    result = hold_margin(run)
    assert result.returncode != 0
    assert "shift/FF/sta.tsv:2 is not a hold slack line" in result.stdout
