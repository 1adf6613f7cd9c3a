# Scan chain trace, chain breaker and cell wrappers, on a small netlist

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "tests" / "scan_flush"
SMALL = ROOT / "tests" / "cases" / "scan_chains_small.v"

sys.path.insert(0, str(SCRIPTS))
from trace_chains import Netlist  # noqa: E402


def trace(path, chain):
    netlist = Netlist(pathlib.Path(path).read_text())
    outputs = {netlist.find(f"scan_out[{index}]"): index for index in range(2)}
    return netlist.trace(chain, outputs)


def test_trace_follows_buffers_and_inverters():
    print("Tracing the two chains of the small netlist")
    assert trace(SMALL, 0) == (["chain0.first", "chain0.second"], 1, None)
    assert trace(SMALL, 1) == (["chain1.only"], 1, None)


def test_trace_reports_cut_chain(tmp_path):
    print("Cutting chain 0 at its second flop")
    broken = tmp_path / "broken.v"
    result = subprocess.run(
        [sys.executable, str(SCRIPTS / "break_chain.py"), "--chain", "0", "--position", "1", "--pin", "SI",
         str(SMALL), str(broken)],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    members, _, fault = trace(broken, 0)
    assert members == ["chain0.first"]
    assert "reaches nothing" in fault
    assert trace(broken, 1)[2] is None


def test_scan_enable_tied_low_leaves_trace_whole(tmp_path):
    print("Tying the scan enable of chain 1's flop low")
    broken = tmp_path / "broken.v"
    subprocess.run(
        [sys.executable, str(SCRIPTS / "break_chain.py"), "--chain", "1", "--position", "0", "--pin", "SE",
         str(SMALL), str(broken)],
        check=True)
    assert ".SE(1'b0)" in broken.read_text()
    assert trace(broken, 1) == (["chain1.only"], 1, None)


def test_wrappers_cover_every_cell(tmp_path):
    print("Writing wrappers for two models")
    models = tmp_path / "models.v"
    models.write_text(
        "module FAx1_ASAP7_75t_R (CON, SN, A, B, CI);\n  output CON, SN;\n  input A, B, CI;\nendmodule\n"
        "module TAPCELL_ASAP7_75t_R;\nendmodule\n")
    output = tmp_path / "aliases.v"
    result = subprocess.run(
        [sys.executable, str(SCRIPTS / "cell_aliases.py"), "--output", str(output), str(models)],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    text = output.read_text()
    assert "module FAx1_ASAP7_75t_SL (CON, SN, A, B, CI);" in text
    assert "FAx1_ASAP7_75t_R model (.CON(CON), .SN(SN), .A(A), .B(B), .CI(CI));" in text
    assert "module TAPCELL_ASAP7_75t_L;" in text

    # A netlist cell with no model must stop the check
    result = subprocess.run(
        [sys.executable, str(SCRIPTS / "cell_aliases.py"), "--output", str(output), "--netlist", str(SMALL),
         str(models)],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode != 0
    assert "no model for" in result.stderr
