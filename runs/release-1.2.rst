Release 1.2
===========

Release 1.2 is release 1.1 with the capacity-limit interrupt, added by the ECO on the released top
(run record "Functional ECO 1: capacity-limit interrupt"). The slices and every released cell of
the top are release 1.1's.

Run of record
-------------

``make signoff`` ran once, as one command, on a clean clone of commit cffccfd with an empty build
folder and ``SIGNOFF_RECORD=1``. It rebuilt both released levels from the RTL, then the ECO on the
released top, signed off all three, ran the project's own checks on the released levels and on the
ECO, and wrote the hand-off views of all three folders.

.. code-block:: text

    PASS layout-uxq_slice (109 s)
    PASS layout-uxq (189 s)
    PASS signoff-uxq_slice (1501 s)
    PASS signoff-uxq (3219 s)
    PASS layout-irq (43 s)
    PASS signoff-uxq_irq (3792 s)
    ...
    PASS equivalence-irq (17 s)
    PASS scan-shift-irq (13 s)
    PASS reset-unknowns-irq (6 s)
    PASS utilization-irq (2 s)
    PASS vt-share-irq (3 s)
    PASS flat-timing-irq (68 s)
    PASS flat-clock-irq (67 s)
    PASS check-release-irq (5 s)
    PASS handoff (844 s)
    29 passed, 0 failed

    SIGNOFF PASS uxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uxq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS uxq_irq: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 2 h 49 min. The layout steps took seconds because synthesis and the layout tool reuse
results of identical sessions. The hand-off listing names every view with commit cffccfd and
"modified", because the record had just written ``runs/signoff.csv`` in the work tree. Every figure of both released levels that the record holds came out equal to release
1.1's rows of ``runs/signoff.csv``, and the ECO's rows were added (0330616). The slice caught 27 of
30 mutants, because the proof of the column 4 clock-gate mutant decided in this run.

Sign-off of the ECO, from its report:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  bench        16 of 16 items passed, 1174 s
    PASS  coverage     3 of 3 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 2548 s
    PASS  drc          3 of 3 items passed, 3784 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    goals: cells_added 167 (at most 200), nets_rerouted 374 (at most 420)
    frozen: outline 0 changes, placement 0 changes, pins 0 changes (apb_irq listed)
    mutants: all 26 of 30 caught, control 19 of 20 caught

Figures
-------

=======================================  ======================  ======================
figure                                   release 1.1 top         release 1.2 top
=======================================  ======================  ======================
setup, sign-off, SS                      +24.4 ps                +26.0 ps
hold, sign-off, FF                       +3.9 ps                 +4.8 ps
clock latency and skew, SS               530.5 and 69.7 ps       530.5 and 69.8 ps
port skew                                41.8 ps                 41.9 ps
power, TT workload                       496.9 mW                496.9 mW
static drop, VDD                         1.87%                   1.87%
lines and branches covered               98.9% and 98.1%         98.9% and 98.2%
mutants, all and control                 26 of 30, 19 of 20      26 of 30, 19 of 20
cells added, removed, moved, resized                             167, 0, 0, 0
released nets rewired                                            4
nets rerouted                                                    374
utilization                              56.73%                  56.73%
SLVT share, routed                       29.85%                  29.75%
flat setup, SS                           +20.5 ps                +21.2 ps
flat hold, FF                            +8.2 ps                 +7.5 ps
flat insertion, SS / TT / FF             547.9 / 452.2 / 402.9   547.9 / 452.2 / 403.0
flat block skew, SS / TT / FF            73.0 / 62.4 / 56.8      73.0 / 62.4 / 56.8
=======================================  ======================  ======================

The ECO's layout stage read the worst hold of the whole top at +3.1 ps on its own extraction, and
sign-off read +4.8 ps. At the one new endpoint among sign-off's reported hold paths,
``u_apb.irq_enable/SI`` at FF, the stage read +22.0 ps and sign-off +20.9 ps, a gap of 1.1 ps. The
stage repaired the new endpoints' hold to 14 ps, which covers that gap, and no new endpoint needed
it: the least was +15.3 ps (``u_cdc.stall/SI``). Setup read +28.2 ps in the stage and +26.0 ps at
sign-off, a gap of 2.2 ps, and the least setup slack of a new path is +525 ps.

Release run
-----------

The ECO's configuration then ran sign-off's release bars on the same build, after the run of
record had written its rows::

    signoff run signoff/uxq_irq.toml -j 8 --release

70 minutes:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 278 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  bench        16 of 16 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 1976 s
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  drc          3 of 3 items passed, 4185 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uxq_irq: 31 passed; not applicable: antenna, rebuilt, faults

The report carries the release flag and left no check out, and all 19 recorded figures equal the
run of record's. The released levels' release runs are release 1.1's (``runs/release-1.1.rst``):
their rows came out unchanged in this run of record, and their layouts are the same. The commits
after cffccfd up to the one that adds this record change only documents, run records and the
sign-off record ``runs/signoff.csv``, so they build the same layouts.

Open
----

- The blocked state in the bench comes from a queue with about 1,000 holes, not from the
  stale-entry case, which needs some 560,000 cycles (verification notes, Release 1.2 tests).
- The ECO's mutant count is 26 of 30, the bar with no margin. Its four survivors are release 1.1's
  and cannot change an output (verification notes, Mutants); the two mutants drawn in the new
  code are caught.
- The top's hold at sign-off is +4.8 ps.
