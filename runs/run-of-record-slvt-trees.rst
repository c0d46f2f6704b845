Run of record with SLVT clock trees
===================================

The flow now builds the clock trees of both levels from SLVT buffers (run record "Slice clock tree
on SLVT buffers"). ``make signoff`` ran on that flow twice, each time as one command on a clean
clone with an empty build folder and ``SIGNOFF_RECORD=1``, so that sign-off wrote the new figures
to ``runs/signoff.csv``. The first run, at 23107af, failed at the top on one pin's slew. The
second, at 340a7a8 with the ECO's slew repair, passed every step.

First run, 23107af: one slew over the limit
-------------------------------------------

The slice gave SIGNOFF PASS (28 checks passed). At the top, sign-off's electrical check failed on
one pin, at every corner and in both modes::

    FAIL  electrical   7 of 13 items passed, 512 s
            fail slew/func/SS: 1 pins over; worst rebuffer20728/A 0.3493 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst rebuffer20728/A 0.3299 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst rebuffer20728/A 0.32 ns (at most 0.32)

The run was stopped once that was read, before the top's DRC and mutants. Every other check of the
top that had run had passed, the slack and clock checks included.

The net into ``rebuffer20728`` links two SLVT ``BUFx3`` cells 109 um apart on the pass lanes'
path into slice 0 (``pass_horizon[84]``). The router laid it on M2, M4 and M5, 144 um of wire
with 37.8 fF, and its last stage took 199 ps at SS. On the flow's own extraction the pin reads
385 ps of slew against the libraries' 320 ps. The flow repairs slew before the clock tree and at
global routing, on estimated wires; after detailed routing only setup and hold were repaired, so
nothing in the flow saw this net. The release's layout had no such net, since its top tree differs.

The fix is a step of the top's ECO (``tools/eco.tcl``, commit 340a7a8). On the extracted wires,
before hold repair, nets over the slew or load limit less 10% get buffers, which are routed with
the hold buffers. After the ECO, a pin still over either limit stops the flow. On the database of
the first run the repair found 3 slew violations and 8 nets into the slices that needed sharper
edges. It added 10 buffers and resized one cell. The flow's setup and hold after the ECO stayed
at +10.5 and +14.3 ps. The same ECO without the repair step stopped, as it should, with
``1 pins over the slew limit and 0 over the load limit after the ECO``.

Second run, 340a7a8: every step passed
--------------------------------------

It took 2 h 04 min on the 15-core machine (sign-off at eight threads) and peaked at 19 GB. The
slice's netlist is byte-identical to the first run's. The top's differs only by the ECO's 10
buffers and one resized cell. CI (``.ci/run``) on a clean clone of 340a7a8 built the same top
netlist on two threads a stage, with 8 of 8 steps passed in 921 s.

::

    PASS layout-uxq_slice (158 s)
    PASS layout-uxq (258 s)
    PASS signoff-uxq_slice (1804 s)
    PASS signoff-uxq (4319 s)
    PASS release (6 s)
    PASS equivalence (64 s)
    PASS clock-uxq_slice (15 s)
    PASS scan-shift-uxq_slice (6 s)
    PASS reset-unknowns-uxq_slice (5 s)
    PASS utilization-uxq_slice (1 s)
    PASS vt-share-uxq_slice (7 s)
    PASS clock-uxq (15 s)
    PASS scan-shift-uxq (16 s)
    PASS reset-unknowns-uxq (7 s)
    PASS utilization-uxq (2 s)
    PASS vt-share-uxq (5 s)
    PASS flat-timing (95 s)
    PASS flat-clock (57 s)
    PASS handoff (574 s)
    19 passed, 0 failed

Sign-off
--------

The slice, ``signoff run signoff/uxq_slice.toml -j 8 --record``::

    PASS  slack        36 of 36 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 1142 s
    PASS  coverage     3 of 3 items passed, 1212 s
    PASS  gatesim      22 of 22 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  mutants      2 of 2 items passed, 1888 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, ``signoff run signoff/uxq.toml -j 8 --record``, after the slice::

    PASS  electrical   13 of 13 items passed, 655 s
    PASS  slack        36 of 36 items passed, 657 s
    PASS  clocks       16 of 16 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  mutants      2 of 2 items passed, 2903 s
    PASS  drc          3 of 3 items passed, 4314 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uxq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the figures instead of comparing them, so it counts as not applicable in this
run. The file it wrote is committed (bb9792d), and later runs compare against it.

=====================================  ======================  ======================
figure                                 uxq_slice               uxq
=====================================  ======================  ======================
setup, worst of SS, TT and FF          +113.0 ps (SS)          +24.4 ps (SS)
hold, worst of SS, TT and FF           +10.6 ps (FF)           +3.9 ps (FF)
clock latency / skew / port skew, SS   191.7 / 28.7 / 17.6 ps  530.5 / 69.7 / 41.8 ps
power at TT, workload                  110.4 mW                496.9 mW
static drop VDD / VSS                  0.69% / 0.85%           1.87% / 1.71%
mutants all / control                  26 of 30 / 16 of 20     26 of 30 / 19 of 20
lines / branches covered               100% / 100%             98.9% / 98.1%
synthesized cells                      33,054                  17,474 own
die area                               33,242 um2              295,069 um2
router violations, DRC, LVS            0, pass, pass           0, pass, pass
=====================================  ======================  ======================

Against the run of record of release 1.0 (run record "Run of record", 307cfdb): the top's setup
rose from +15.5 to +24.4 ps and its hold fell from +10.0 to +3.9 ps. The flow read +14.3 ps of
hold after the ECO, so sign-off read 10.4 ps less, 1.0 ps more than the gap that set the ECO's
hold margin (run record "Clock balance and port hold at the top"). The top's own synthesized
count is 17,474 here, where the release's run gave 16,894. The RTL is the same, but synthesis of
the top reads the slice's slow Liberty view, whose clock latency is shorter with the SLVT tree,
and maps the paths into and out of the slices to that timing. The equivalence step proves both
routed netlists equal to the RTL. Sign-off counts 149,647 cells over the top and its four slices
(149,110 in the release).

The slice's mutant draw caught 26 of 30, one fewer than in the release's run: the proof that
showed the clock gate mutant of column 4 equivalent there did not decide here, so that mutant
counted as a survivor (``doc/verification.rst``, Mutants). Both levels stand at the bar of 26 with
no margin.

Sign-off notes that paths through the SRAMs are estimates, since their views are typical only,
that the DRC deck ran on a random draw of windows, and that SRAM power is what their Liberty
states.

Own checks
----------

Flat across the hierarchy, with each slice copy on its own parasitics:

==========================================  ========================  ========  ========================
figure                                      SS / TT / FF              cap       release 1.0 (307cfdb)
==========================================  ========================  ========  ========================
insertion at any register                   547.9 / 452.2 / 402.9     650       609.1 / 487.9 / 419.2
block skew                                  73.0 / 62.4 / 56.8        120       98.0 / 89.4 / 87.2
slice skew                                  36.4 / 26.1 / 21.4        60        28.6 / 26.4 / 28.3
setup, functional mode                      +20.5 at SS               0         +41.8 at SS
hold, functional and shift mode             +8.2 at FF                0         +10.7 at FF
==========================================  ========================  ========  ========================

The worst flat setup path runs from the ``res_ready`` input into the result registers (+20.5 ps),
and the worst flat hold path from ``arr_desc[36]`` into the intake registers (+8.2 ps at FF). The
``res_desc`` outputs keep +39.0 ps of hold at FF.

The per-level clock checks now pass on the plan's split::

    corner slow, 5742 clock pins                       (uxq_slice)
    insertion 215.1 ps, limit 220.0 (derated 225.8)
    skew 44.9 ps, limit 60.0 (earliest 170.1)
    PASS
    corner slow, 6258 clock pins                       (uxq)
    insertion 547.9 ps, limit 650.0 (derated 575.3)
    skew 87.8 ps, limit 120.0 (earliest 460.1)
    latest block clock pin 341.2 ps, limit 380.0
    PASS

Equivalence of both routed netlists with the RTL, the scan shift through every chain (8 chains in
the slice, 9 at the top), the four-state reset check, utilization (slice 63.28%, top 56.73%) and
the SLVT share of the final netlists (slice 1.01%, top 29.85%) passed, as did the release check of
the platform copy.

Hand-off
--------

``make handoff`` wrote the views of both levels from 340a7a8 (``make handoff-list`` gives each
with its size and commit).

Not done
--------

The run did not repeat the protocol models, which ``make model`` runs outside sign-off.
