Sign-off of the rebuilt slice
=============================

The first whole run (``runs/slice-signoff.rst``) judged a slice whose layout no longer matched its
synthesized netlist, because synthesis had run again after the layout was made. Both levels were
rebuilt from committed scripts in an empty build folder (``make uxq_slice-handoff uxq-gds`` at
commit c4601ac), which repeated the routed slack of CI exactly: slice setup +85.9 ps and hold
+6.2 ps, top +33.6 ps and +5.6 ps, 0 router violations and 0 unrouted nets at both levels. The
routed netlists of both levels were proved equal to the RTL (``make equivalence-routed``, 9 s for the
slice).

The whole run, ``signoff run signoff/uxq_slice.toml -j 6``, took 35 minutes on a shared machine.
Its testbench was the one then in the working tree, with directed runs being added, so the bench,
coverage and mutant figures below are repeated by later runs.

Result
------

From the report::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  power        3 of 4 items passed
            fail pending/*: nothing fails under the pending row uxq_slice:power: remove the row
    PASS  coverage     3 of 3 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row uxq_slice:ir: remove the row
    FAIL  gatesim      18 of 19 items passed
            fail pending/final/*: nothing fails under the pending row uxq_slice:gatesim:final/*: remove the row
    OPEN  mutants      0 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL uxq_slice (not signed off): 22 passed; failed: gatesim, power, ir;
            open: mutants, electrical, record

Gate-level simulation, power and IR now run, because the testbench no longer asserts on
``scan_out``. They pass, and the three pending rows that covered them were removed. What stays
open is the testbench's reach into the slice (mutants), the buffers between the last flop of
chains 1 to 4 and their ``scan_out`` ports (``electrical``), and the record, which waits for a
run with no other failure.

=============================  ======================  ======================
figure                         first run (ef5b0da)     this run (c4601ac)
=============================  ======================  ======================
equiv                          passed                  6 of 6
setup slack, every mode        +93.8 ps                +93.8 ps
hold slack, every mode         +5.3 ps                 +5.3 ps (FF)
gate-level runs                9 of 18                 18 of 18
power (TT, test=workload)      not run                 110.1 mW, 100.7 mW of it in the SRAMs
static drop, VDD / VSS         not run                 0.648% / 0.734% (at most 1.0%)
lines / branches covered       not run                 100% / 100% (477 lines, 121 branches)
mutants, all / control         20 of 30 / 13 of 20     20 of 30 / 13 of 20
utilization                    63.66%                  63.66%
clock latency (sign-off mean)                          196.7 ps at SS
=============================  ======================  ======================

Unchecked
---------

- The DRC deck ran on 69 of the die's 342 windows, and 37,374 markers in 12 rules that stock
  blocks also break were not judged.
- The SRAMs' power is what their Liberty and the limits' ``macro_mw`` give, so power and drop are
  estimates. Activity comes from a simulation without cell delays, so glitch power is left out.
- Sign-off's clock check counts arrival spread at port registers only. Our own clock check still
  reads the insertion and skew misses listed in ``signoff/pending``.
