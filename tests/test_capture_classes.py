"""Capture class table on small reports: a clean one, one with a miss, and broken ones."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "capture_classes.py"

TREES = """corner FF hold_bound 50
tree core flops 100 mux 140.0 min 270.0 mean 300.0 max 310.0
tree apb flops 10 mux 210.0 min 280.0 mean 285.0 max 290.0
"""
SETUP = "setup 9500.00 apb core SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R u_apb_bridge.req$_DFF_P_/QN u_csr_core.u_req_sync.meta$_DFF_P_/D 30.00\n"


def run(tmp_path, text, *options):
    report = tmp_path / "paths_FF.txt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), *options], capture_output=True, text=True)


def test_clean_report_passes(tmp_path):
    text = TREES + SETUP + (
        "hold 12.00 core apb SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R "
        "u_csr_core.irq_level$_DFF_P_/QN u_apb_bridge.u_irq_sync.meta$_DFF_P_/D 8.00\n"
        "hold 30.00 apb core SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R "
        "u_apb_bridge.req_wdata[3]$_DFF_P_/QN u_csr_core.access_wdata[3]$_DFF_P_/D 40.00\n")
    result = run(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core->apb  synchronizer first stage" in result.stdout
    assert "apb->core  configuration into the core" in result.stdout
    assert "core mean minus apb mean: 15.0 ps" in result.stdout
    assert "CAPTURE CLASSES PASS" in result.stdout


def test_miss_fails(tmp_path):
    text = TREES + SETUP + (
        "hold -1.50 core apb SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R "
        "u_csr_core.ack$_DFFE_PP_/QN u_apb_bridge.u_ack_sync.meta$_DFF_P_/D 6.00\n")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "CAPTURE CLASSES FAIL: 1 hold ends below 0" in result.stdout


def test_end_between_trees_below_bound_fails(tmp_path):
    text = TREES + SETUP + (
        "hold 12.00 core apb SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R "
        "u_csr_core.irq_level$_DFF_P_/QN u_apb_bridge.u_irq_sync.meta$_DFF_P_/D 8.00\n"
        "hold 14.00 core core SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R "
        "u_csr_core.a$_DFF_P_/QN u_csr_core.b$_DFF_P_/D 8.00\n")
    result = run(tmp_path, text, "--cross-min", "20")
    assert result.returncode == 1
    assert "1 ends between the trees below 20 ps" in result.stdout
    assert run(tmp_path, text, "--cross-min", "10").returncode == 0


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, TREES + SETUP + "hold 12.00 core apb\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_missing_tree_fails(tmp_path):
    text = TREES.replace("tree apb flops 10 mux 210.0 min 280.0 mean 285.0 max 290.0\n", "") + SETUP
    result = run(tmp_path, text)
    assert result.returncode != 0
    assert "not apb and core" in result.stderr


def test_missing_setup_section_fails(tmp_path):
    result = run(tmp_path, TREES)
    assert result.returncode != 0
    assert "no setup ends" in result.stderr


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.txt")],
                            capture_output=True, text=True)
    assert result.returncode != 0
