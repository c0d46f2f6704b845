import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("UXQ_BUILD", ROOT / "build"))


def run(target):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", target],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


# GOOD INPUTS
# Each check passes on a correct input, so the faults below come from the inputs alone.
@pytest.mark.parametrize("target", [
    "scan-shift-case-scan_good",
    "scan-shift-case-scan_latch",
    "reset-unknowns-case-reset_good",
    "reset-unknowns-case-reset_irq_good",
    "utilization-case-on_target",
])
def test_good_input_passes(target):
    status, last, output = run(target)
    assert status == 0 and last == "PASS", output


# BAD INPUTS
@pytest.mark.parametrize("target, faults", [
    ("scan-shift-case-scan_swapped", [
        "chain 0 ends on scan_out[1] after 4 flops",
        "chain 0: scan_out[0] carries scan_in[1]",
        "chain 1: scan_out[1] carries scan_in[0]",
    ]),
    ("scan-shift-case-scan_cut", [
        "2 of 7 scan flops are on no chain",
        "chain 1 stops after 2 flops",
        "chain 1: scan_out[1] is unknown after",
        "2 scan flops hold unknown values after the shift",
    ]),
    ("scan-shift-case-scan_loop", [
        "2 of 7 scan flops form closed loops off every chain, flop_b1 first",
        "2 scan flops hold unknown values after the shift",
    ]),
    ("scan-shift-case-scan_enable_tied", [
        "chain 0: netlist 3 flops, 0 latches, non-inverting; simulation scan_out[0] follows no scan_in",
    ]),
    ("scan-shift-case-scan_latch_stray", [
        "1 of 3 latches stand in no scan hop, data_latch first",
    ]),
    ("scan-shift-case-scan_latch_fork", [
        "chain 0 forks after 2 flops into flop_",
        "2 of 8 scan flops are on no chain",
    ]),
    ("scan-shift-case-scan_latch_load", [
        "chain 1 passes latch scan_lockup_1_0, whose Q also drives logic1/B, after 2 flops",
    ]),
    ("reset-unknowns-case-reset_cut", [
        "busy is unknown in 72 of 72 samples",
    ]),
    ("reset-unknowns-case-reset_irq_unknown", [
        "apb_irq is unknown in",
    ]),
    ("utilization-case-sparse", [
        "utilization: 27.20%",
        "missed",
    ]),
    ("vt-share-case-slvt_heavy", [
        "final netlist has 60.00% SLVT cells, over 10%",
    ]),
])
def test_bad_input_fails(target, faults):
    status, last, output = run(target)
    assert status != 0 and last == "FAIL", output
    for fault in faults:
        assert fault in output, output


def test_good_scan_chains_are_measured():
    status, _, output = run("scan-shift-case-scan_good")
    assert "chain 0: netlist 3 flops, 0 latches, non-inverting; simulation 3 cycles, non-inverting" in output
    assert "chain 1: netlist 4 flops, 0 latches, inverting; simulation 4 cycles, inverting" in output
    assert "flops: 7 of 7 hold known values after the shift" in output


# LOCKUP LATCHES
# A latch adds no shift cycle, and the simulation runs on the kit's model of the latch.
def test_latched_scan_chains_are_measured():
    status, _, output = run("scan-shift-case-scan_latch")
    assert status == 0, output
    assert "chain 0: netlist 3 flops, 1 latch, non-inverting; simulation 3 cycles, non-inverting" in output
    assert "chain 1: netlist 4 flops, 1 latch, inverting; simulation 4 cycles, inverting" in output
    assert "latches: 2 of 2 hold known values after the shift" in output
    assert "lockup latches: 2 on the chains, 2 latches in scan_case itself" in output
    folder = BUILD / "checks" / "cases" / "scan_latch"
    cells = folder / "cells.v"
    assert f"{cells.resolve()}\n" in (folder / "files.f").read_text()
    assert "module DLLx1_ASAP7_75t_L (Q, D, CLK);" in cells.read_text()


# The testbench changes scan_in and samples scan_out in the low phase, when the latches are open, so a
# latch behind scan_in or ahead of scan_out adds no cycle either.
def test_latches_at_chain_ends_are_measured():
    status, last, output = run("scan-shift-case-scan_latch_ends")
    assert status == 0 and last == "PASS", output
    assert "chain 0: netlist 3 flops, 1 latch, non-inverting; simulation 3 cycles, non-inverting" in output
    assert "chain 1: netlist 4 flops, 1 latch, non-inverting; simulation 4 cycles, non-inverting" in output


def run_layout(case):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", f"floorplan-case-{case}"],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_latched_layout_passes():
    result = run_layout("scan_latch")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0 3 flops and 1 latch, chain 1 4 flops and 1 latch, 2 lockup latches" in result.stdout
    assert result.stdout.splitlines()[-1] == "floorplan check of uxq_slice passed"


@pytest.mark.parametrize("case, faults", [
    ("scan_latch_ends", ["FAIL latch scan_lockup_0_0 on chain 0 is not launched by a scan flop",
                         "FAIL latch scan_lockup_1_0 on chain 1 ends its hop on a port"]),
    ("scan_latch_stray", ["FAIL 1 of 3 latches stand in no scan hop, data_latch first"]),
    ("scan_latch_fork", ["FAIL chain 0 forks or stops after 2 flops (2 ways on)",
                         "FAIL 2 scan flops are on no chain"]),
    ("scan_latch_load", ["FAIL latch scan_lockup_1_0 on chain 1 also drives logic1/B"]),
    ("scan_latch_clock", ["FAIL latch scan_lockup_0_0 is clocked on clk_b, its launching flop flop_a1 on clk_a"]),
    ("scan_latch_high", ["FAIL 1 storage cells are no scan flops, data_latch first"]),
])
def test_bad_latch_layout_fails(case, faults):
    result = run_layout(case)
    assert result.returncode != 0, result.stdout
    assert "floorplan check of uxq_slice failed" in result.stderr, result.stderr
    for fault in faults:
        assert fault in result.stdout, result.stdout
