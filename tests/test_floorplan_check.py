# Floorplan and placement checks, on the placed design and on bad inputs

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLACED_DEF = pathlib.Path(os.environ.get("PBUF_PLACED_DEF", ROOT / "build" / "flow" / "pbuf_placed.def"))


def floorplan_check(layout):
    print(f"Checking {layout}")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(layout), "--config", str(ROOT / "flow" / "config.mk")],
        cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def placement_check(constraints):
    print(f"Checking the placed design against {constraints}")
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/layout.mk", "flow-check",
         f"LAYOUT_CHECK_SDC={constraints}"],
        cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result


def test_placed_design_meets_floorplan():
    if not PLACED_DEF.exists():
        pytest.fail(f"{PLACED_DEF} is missing: run make flow-place first")
    result = floorplan_check(PLACED_DEF)
    assert result.returncode == 0
    assert "Floorplan check passed" in result.stdout


def test_bad_floorplan_fails_each_check():
    result = floorplan_check(ROOT / "tests" / "cases" / "bad_floorplan.def")
    assert result.returncode == 1
    expected = [
        "core 1.000 times as tall as wide",
        "a row at y 125.01 enters the keep-out of u_dispatch.u_qtab.u_ram",
        "_100_ sits in the keep-out of u_slice[0]",
        "is 8.10 um wide",
        "rx0_data[0] at east",
        "core_clk at west",
        "u_lane[3].u_eb.u_ram is MY, not R0",
        "slice 1 memory is not MY",
        "is no scan flop",
        "chain 0 holds flops of ['hclk', 'rx_clk_0']",
        "signal nets routed on M8",
        "supply wires of ['VDD'] on M7",
    ]
    for fault in expected:
        assert fault in result.stdout, fault


def test_chain_ending_on_a_first_stage_fails():
    result = floorplan_check(ROOT / "tests" / "cases" / "bad_chain_end.def")
    assert result.returncode == 1
    for fault in [
        "chain 1 ends on the synchronizer first stage u_lane[1].u_fifo.sync_stage1[0]",
        "chain 8 ends on the synchronizer first stage u_hrst.reset_stage3",
    ]:
        assert fault in result.stdout, fault


def test_placement_checks_pass_on_the_constraints():
    result = placement_check("constraints/func.sdc")
    assert result.returncode == 0
    assert "Placement checks passed" in result.stdout


@pytest.mark.parametrize("constraints, fault", [
    ("tests/cases/unmatched_port.sdc", "port 'ch0_busy' not found"),
    ("tests/cases/clocks_only.sdc", "unconstrained endpoints"),
])
def test_placement_checks_fail_on_bad_constraints(constraints, fault):
    result = placement_check(constraints)
    assert result.returncode != 0
    assert fault in result.stdout
