Run of record
=============

``make signoff`` ran once, as one command, on a clean clone of commit 307cfdb with an empty build
folder. It built both levels from the RTL to GDS with their views, signed off the slice and then
the top, ran the project's own checks of the final layouts and wrote the hand-off views. It took
2 h 04 min on the 15-core machine (sign-off at eight threads) and peaked at 20 GB.

Both levels give SIGNOFF PASS. Of the 19 steps, 17 passed. The two that failed are the per-level
clock checks, which hold the plan's split of the clock inside the block (220 ps in a slice, 380 ps
to the latest slice pin) and which that split misses, as the pending list says. The caps of the
specification are judged flat and pass.

Steps
-----

::

    PASS layout-uxq_slice (152 s)
    PASS layout-uxq (241 s)
    PASS signoff-uxq_slice (1859 s)
    PASS signoff-uxq (4417 s)
    PASS release (5 s)
    PASS equivalence (61 s)
    FAIL clock-uxq_slice (11 s)
    PASS scan-shift-uxq_slice (5 s)
    PASS reset-unknowns-uxq_slice (2 s)
    PASS utilization-uxq_slice (1 s)
    PASS vt-share-uxq_slice (5 s)
    FAIL clock-uxq (12 s)
    PASS scan-shift-uxq (10 s)
    PASS reset-unknowns-uxq (6 s)
    PASS utilization-uxq (2 s)
    PASS vt-share-uxq (3 s)
    PASS flat-timing (72 s)
    PASS flat-clock (59 s)
    PASS handoff (508 s)
    17 passed, 2 failed
    failed steps: clock-uxq_slice clock-uxq

Sign-off
--------

The slice, ``signoff run signoff/uxq_slice.toml -j 8``::

    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 1386 s
    PASS  coverage     3 of 3 items passed, 1468 s
    PASS  gatesim      22 of 22 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  mutants      2 of 2 items passed, 1851 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, ``signoff run signoff/uxq.toml -j 8``, after the slice::

    PASS  slack        36 of 36 items passed, 661 s
    PASS  clocks       16 of 16 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1998 s
    PASS  mutants      2 of 2 items passed, 3150 s
    PASS  drc          3 of 3 items passed, 4411 s
    PASS  levels       1 of 1 items passed, 0 s
            pass uxq_slice: build/signoff/uxq_slice/report.json says PASS
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uxq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``record`` compares equals the one recorded from the layouts rebuilt at 665d8f5
(run record "Sign-off of the rebuilt layouts"), so the flow repeated those layouts exactly from an
empty folder.

=====================================  ======================  ======================
figure                                 uxq_slice               uxq
=====================================  ======================  ======================
setup, worst of SS, TT and FF          +119.2 ps (SS)          +15.5 ps (SS)
hold, worst of SS, TT and FF           +9.9 ps (FF)            +10.0 ps (FF)
clock latency / skew / port skew, SS   207.4 / 29.8 / 18.7 ps  547.3 / 94.6 / 29.7 ps
power at TT, workload                  110.4 mW                496.2 mW
static drop VDD / VSS                  0.77% / 0.64%           1.87% / 1.71%
mutants all / control                  27 of 30 / 16 of 20     26 of 30 / 19 of 20
lines / branches covered               100% / 100%             98.9% / 98.1%
synthesized cells                      33,054                  16,894 own
die area                               33,242 um2              295,069 um2
router violations, DRC, LVS            0, pass, pass           0, pass, pass
=====================================  ======================  ======================

Sign-off notes that paths through the SRAMs are estimates, since their views are typical only,
that the DRC deck ran on a random draw of windows (73 of 361 in the slice, 601 of 3,003 at the top),
and that SRAM power is what their Liberty states.

Own checks
----------

Flat across the hierarchy, with each slice copy on its own parasitics:

==========================================  ========================  ========
figure                                      SS / TT / FF              cap
==========================================  ========================  ========
insertion at any register                   609.1 / 487.9 / 419.2     650
block skew                                  98.0 / 89.4 / 87.2        120
slice skew                                  28.6 / 26.4 / 28.3        60
setup, functional mode                      +41.8 at SS               0
hold, functional and shift mode             +10.7 at FF               0
==========================================  ========================  ========

The per-level clock checks hold the plan's split, which is not a limit of the specification:

::

    corner slow, 5742 clock pins                       (uxq_slice)
    insertion 231.5 ps, limit 220.0 (derated 243.1)
    FAIL insertion
    latest block clock pin 387.0 ps, limit 380.0       (uxq)
    FAIL block clock pin

Both pass at the fast corner (slice 151.8 ps, latest slice pin 272.0 ps). Equivalence of both
routed netlists with the RTL, the scan shift through every chain, the four-state reset check,
utilization (slice 63.14%, top 56.69%) and the SLVT share (slice 0.58%, top 23.92%) passed, as
did the release check of the platform copy.

Hand-off
--------

``make handoff`` wrote 26 views, 13 for each level, each built from 307cfdb. The list at the end of
the run gives each one with its size and commit (``make handoff-list``).

Not done
--------

The plan's split of the clock is still missed, and stays in the pending list with its figures and
cause. The run did not repeat the protocol models, which ``make model`` runs outside sign-off.
