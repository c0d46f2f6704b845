import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


def run(target):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", target],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


# GOOD INPUTS
# Each check passes on a correct input, so the faults below come from the inputs alone.
@pytest.mark.parametrize("target", [
    "scan-shift-case-scan_good",
    "reset-unknowns-case-reset_good",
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
        "chain 0: netlist 3 flops, non-inverting; simulation scan_out[0] follows no scan_in",
    ]),
    ("reset-unknowns-case-reset_cut", [
        "busy is unknown in 72 of 72 samples",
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
    assert "chain 0: netlist 3 flops, non-inverting; simulation 3 cycles, non-inverting" in output
    assert "chain 1: netlist 4 flops, inverting; simulation 4 cycles, inverting" in output
    assert "flops: 7 of 7 hold known values after the shift" in output
