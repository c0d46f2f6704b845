import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "idle" / "judge"

# The case holds the logs of release 1.2's run for one slice copy and the top, with a short dump of
# the same window. Its block figure is 102.267 mW, under a fifth of a baseline of 1,000 mW.
PASSING_BASELINE = 1000


def judge(folder, baseline=PASSING_BASELINE):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/idle_power.mk", "idle-power-judge",
                             f"IDLE_OUT={folder}", "IDLE_COPIES=u_slice0", f"IDLE_BASELINE={baseline}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "idle"
    shutil.copytree(CASE, folder)
    return folder


def replace(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# GOOD INPUT
def test_good_logs_pass(case):
    status, last, output = judge(case)
    assert status == 0 and last == "PASS", output
    assert "u_slice0 TT   214175 of 214175 (100.0%)     66.233      1.703      2.659     70.594" in output
    assert "top's own idle power: 31.672 mW, slices counted as zero" in output
    assert "block idle power: 102.267 mW" in output
    assert "leakage at SS: u_slice0 3.346, uxq 3.672, block 7.018 mW" in output


# BAD INPUTS
def over_target(case):
    return {"baseline": 314.050}


def missing_parasitics(case):
    log = case / "power" / "u_slice0-TT.log"
    log.write_text("error: build/uxq_slice/results/asap7/uxq_slice/base/6_final.spef is missing\n")
    (case / "power" / "u_slice0-TT.status").write_text("1\n")
    return {}


def few_pins_annotated(case):
    replace(case / "power" / "u_slice0-TT.log", "vcd         214175\nunannotated     0",
            "vcd         190000\nunannotated 24175")
    return {}


def simulator_timed_out(case):
    (case / "simulation" / "status.txt").write_text("124\n")
    return {}


def unknown_in_window(case):
    replace(case / "simulation" / "idle.vcd", "#388676500\n0!", "#388676500\nx!")
    return {}


def report_cut(case):
    replace(case / "power" / "uxq-TT.log", "Total ", "Sum ")
    return {}


def clock_period_differs(case):
    replace(case / "power" / "uxq-TT.log", "Annotated 149948",
            "Warning 1452: clock clk vcd period 1.739 differs from SDC clock period 0.870\nAnnotated 149948")
    return {}


def short_window(case):
    replace(case / "simulation" / "sim.log", "2000 clk cycles", "1999 clk cycles")
    return {}


@pytest.mark.parametrize("fault, messages", [
    (over_target, ["block idle power 102.267 mW is over 62.810 mW"]),
    (missing_parasitics, ["u_slice0-TT: error: build/uxq_slice/results/asap7/uxq_slice/base/6_final.spef is missing",
                          "u_slice0-TT: the session ended with status 1",
                          "the block idle power is incomplete"]),
    (few_pins_annotated, ["u_slice0-TT: activity annotated on 88.7% of pins, under 95%"]),
    (simulator_timed_out, ["simulation: the simulator ended with status 124"]),
    (unknown_in_window, ["idle.vcd: 1 value changes to or from an unknown in the window"]),
    (report_cut, ["uxq-TT: no Total row in the power report", "the block idle power is incomplete"]),
    (clock_period_differs, ["uxq-TT: Warning 1452: clock clk vcd period"]),
    (short_window, ["simulation: the window lasted 1999 clk cycles, not 2000"]),
])
def test_bad_input_fails(case, fault, messages):
    status, last, output = judge(case, **{"baseline": PASSING_BASELINE, **fault(case)})
    assert status != 0 and last == "FAIL", output
    for message in messages:
        assert message in output, output


def test_copies_must_match_the_top(case):
    (case / "simulation" / "copies.txt").write_text("u_slice0\nu_slice1\n")
    status, last, output = judge(case)
    assert status != 0 and last == "FAIL", output
    assert "the top places u_slice0, u_slice1 slice copies, and the runs are for u_slice0" in output
