# Own timing and cell-mix checks, on bad inputs and on the placed design

import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLACED_DB = pathlib.Path(os.environ.get(
    "PBUF_PLACED_DB", ROOT / "build" / "flow" / "results" / "asap7" / "pbuf" / "base" / "3_place.odb"))


def own_checks(folder, *settings):
    command = ["make", "--no-print-directory", "-f", "scripts/checks.mk", "own-checks",
               f"CHECKS_DIR={folder}", *settings]
    print("Running", " ".join(command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-8000:], result.stderr[-2000:])
    return result


@pytest.fixture(scope="module")
def bad_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("own_checks_bad")
    # 100 um2 of cells in the case's core of 583 um2 start at 17%, not 53%
    result = own_checks(folder,
                        f"CHECKS_DB={CASES / 'own_checks_bad.def'}",
                        f"CHECKS_SDC={CASES / 'own_checks_bad.sdc'}",
                        "CHECKS_SPEF=", "CHECKS_LANES=1", "PBUF_CELL_AREA=100")
    return result, folder


def test_bad_case_fails_each_check(bad_case):
    result, _ = bad_case
    assert result.returncode != 0
    expected = [
        "FAIL gray lane 0 write pointer: bit 3 delay",
        "spread 1076.4 ps over 250",
        "FAIL sync u_lane[0].u_core.u_wptr_sync.sync_stage1[5]: slack 35.8 ps",
        "FAIL clock core_clk: insertion 511.2 ps",
        "skew 102.4 ps",
        "FAIL clock rx_clk_0: no clock tree: net rx_clk[0] drives 105 clock pins",
        "FAIL slvt share: 112 of 248 instances, 45.2%",
        "FAIL utilization placed: 1 instance is not placed",
        "FAIL utilization starting: 17.1% of the core",
        "Own checks: 17 passed, 7 failed",
    ]
    for fault in expected:
        assert fault in result.stdout, fault


def test_bad_case_passes_sound_parts(bad_case):
    result, _ = bad_case
    for item in ["PASS gray lane 0 commit pointer", "PASS gray lane 0 flag read",
                 "PASS sync u_core_rst.reset_stage1", "PASS sync u_core_rst.reset_stage2",
                 "PASS sync u_lane[0].u_rx.u_rptr_sync.sync_stage1[6]"]:
        assert item in result.stdout, item


def test_bad_case_writes_bus_report(bad_case):
    _, folder = bad_case
    report = (folder / "gray_buses.rpt").read_text()
    for bus in ["lane 0 write pointer", "lane 0 commit pointer", "lane 0 flag read"]:
        assert f"{bus}, " in report, bus
    bits = re.findall(r"^  \d+ +\S+/QN ", report, re.MULTILINE)
    assert len(bits) == 7 + 7 + 64


@pytest.mark.parametrize("setting, fault", [
    ("CHECKS_DB=tests/cases/no_such.odb", "FAIL setup database"),
    ("CHECKS_SPEF=tests/cases/no_such.spef", "FAIL setup parasitics"),
    ("CHECKS_SDC=tests/cases/no_such.sdc", "FAIL setup constraints"),
])
def test_missing_input_fails(tmp_path, setting, fault):
    settings = [f"CHECKS_DB={CASES / 'own_checks_bad.def'}", f"CHECKS_SDC={CASES / 'own_checks_bad.sdc'}",
                "CHECKS_SPEF=", "CHECKS_LANES=1", setting]
    result = own_checks(tmp_path, *settings)
    assert result.returncode != 0
    assert fault in result.stdout


def test_placed_design_has_no_clock_tree_to_pass(tmp_path):
    if not PLACED_DB.exists():
        pytest.fail(f"{PLACED_DB} is missing: run make flow-place first")
    result = own_checks(tmp_path, f"CHECKS_DB={PLACED_DB}", "CHECKS_SPEF=")
    assert result.returncode != 0
    for clock in ["core_clk"] + [f"rx_clk_{lane}" for lane in range(8)]:
        assert re.search(rf"^FAIL clock {clock}: no clock tree", result.stdout, re.MULTILINE), clock
    for lane in range(8):
        for bus in ["write pointer", "commit pointer", "flag read"]:
            assert re.search(rf"^(PASS|FAIL) gray lane {lane} {bus}:", result.stdout, re.MULTILINE)
    assert "FAIL sync first stages" not in result.stdout
