"""Clock report on a small placed block, with real limits and with a tight one."""

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clock_tree"
SCRIPT = ROOT / "scripts" / "clock_report.tcl"


def run_openroad(script, env):
    full_env = dict(os.environ)
    full_env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    full_env.update(env)
    return subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=ROOT,
                          env=full_env, capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def case_def(tmp_path_factory):
    path = tmp_path_factory.mktemp("clock_tree") / "clock_tree.def"
    result = run_openroad(CASE / "build.tcl", {"CASE_DEF": str(path)})
    assert path.exists(), result.stdout + result.stderr
    return path


def report(case_def, tmp_path, **limits):
    summary = tmp_path / "summary.txt"
    env = {"LAYOUT_DEF": str(case_def),
           "LAYOUT_SDC": str(CASE / "clock_tree.sdc"),
           "LAYOUT_GROUPS": str(CASE / "groups.tcl"),
           "CLOCK_REPORT_OUT": str(summary)}
    env.update({key: str(value) for key, value in limits.items()})
    result = run_openroad(SCRIPT, env)
    values = {}
    if summary.exists():
        for line in summary.read_text().splitlines():
            key, value = line.split(" ", 1)
            values[key] = value
    return result, values


def test_block_meets_the_limits(case_def, tmp_path):
    result, values = report(case_def, tmp_path)
    assert result.returncode == 0, result.stdout
    assert values["clock_report"] == "pass"
    assert values["port_registers"] == "4"
    assert values["through_bus_registers"] == "2"
    assert values["macro_clock_pins"] == "1"
    assert "offset_macro_s0_ps" in values
    assert "offset_middle_ps" in values
    assert values["scheduled_sinks"] == "2"


def test_tight_skew_limit_fails(case_def, tmp_path):
    result, values = report(case_def, tmp_path, CLOCK_SKEW_LIMIT=0.5)
    assert result.returncode == 1
    assert "FAIL skew" in result.stdout
    assert values["check_skew"] == "fail"
    assert values["clock_report"] == "fail"


def test_tight_offset_limit_fails(case_def, tmp_path):
    result, values = report(case_def, tmp_path, CLOCK_OFFSET_LIMIT=0.1)
    assert result.returncode == 1
    assert values["check_offset_macro_s0"] == "fail"


def test_missing_layout_fails(tmp_path):
    result, values = report(tmp_path / "missing.def", tmp_path)
    assert result.returncode == 2
    assert "could not measure" in result.stdout
