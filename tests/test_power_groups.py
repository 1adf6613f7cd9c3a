# Power split by group

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "power_groups.py"


def power_groups(run):
    command = [sys.executable, str(SCRIPT), str(run), "--config", str(run / "signoff" / "small.toml")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def copy_run(tmp_path, instances=None):
    run = tmp_path / "run"
    shutil.copytree(CASES / "power_run", run)
    if instances:
        shutil.copy(CASES / instances, run / "power" / "instances.tsv")
    return run


def test_groups_add_up_to_signoff_figure(tmp_path):
    result = power_groups(copy_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("# Made by: python3 ")
    assert "memories, configured (estimate)           1       1.130" in result.stdout
    assert "Total                                     6       4.563" in result.stdout
    assert "u_dispatch                      2          4.508" in result.stdout
    assert "1 clock pin at 1.345 pJ an edge" in result.stdout


def test_missing_file_fails(tmp_path):
    run = copy_run(tmp_path)
    (run / "power" / "instances.tsv").unlink()
    result = power_groups(run)
    assert result.returncode != 0
    assert "instances.tsv is missing" in result.stdout


def test_missing_column_fails(tmp_path):
    result = power_groups(copy_run(tmp_path, "power_instances_no_total.tsv"))
    assert result.returncode != 0
    assert "has no column total_w" in result.stdout


def test_cut_line_fails(tmp_path):
    result = power_groups(copy_run(tmp_path, "power_instances_cut_line.tsv"))
    assert result.returncode != 0
    assert "instances.tsv:4 is not a line of 6 tab-separated fields" in result.stdout


def test_total_off_signoff_figure_fails(tmp_path):
    run = copy_run(tmp_path)
    report = run / "report.json"
    report.write_text(report.read_text().replace("4.563", "4.6"))
    result = power_groups(run)
    assert result.returncode != 0
    assert "the groups add up to 4.5630 mW, the sign-off's power_mw is 4.6000 mW" in result.stdout


def test_memory_without_configured_power_fails(tmp_path):
    run = copy_run(tmp_path)
    (run / "signoff" / "small.limits.toml").write_text("[power]\n")
    result = power_groups(run)
    assert result.returncode != 0
    assert "has no power.macro_mw" in result.stdout
