"""Scan shift simulation on a two-chain block, a block whose gate blocks the shift, and a wrong chain report."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "scan_shift"


def simulate(tmp_path, netlist, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "--netlist",
                           str(CASE / netlist), "--chains", "2", "--work", str(tmp_path / "work"), *options],
                          capture_output=True, text=True, timeout=600)


def test_both_chains_shift(tmp_path):
    result = simulate(tmp_path, "two_chains.v", "--chain-report", str(CASE / "scan_chains.rpt"))
    assert result.returncode == 0, result.stdout
    assert "scan_shift_sim pass" in result.stdout
    assert "spare_flops_off_chains 1" in result.stdout


def test_closed_gate_breaks_chain_0(tmp_path):
    result = simulate(tmp_path, "gate_closed.v")
    assert result.returncode == 1
    lines = [line.split() for line in result.stdout.splitlines()]
    assert ["0", "3", "no", "none", "FAIL"] in lines
    assert ["1", "2", "no", "2", "PASS"] in lines


def test_chain_report_disagreeing_fails(tmp_path):
    report = tmp_path / "scan_chains.rpt"
    report.write_text("chain 0 clk_core length 3 first f0 last f2\nchain 1 clk_core length 3 first g0 last g1\n")
    result = simulate(tmp_path, "two_chains.v", "--chain-report", str(report))
    assert result.returncode == 1
    assert "chain report" in result.stdout
