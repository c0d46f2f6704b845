Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built and signed off from a clean checkout of
commit 340a7a8 (run record "Run of record with SLVT clock trees"). Against release 1.0 it builds
both clock trees from SLVT buffers, which meet the plan's split of the clock, and the top's ECO
buffers routed nets over the slew limit. Both levels then ran sign-off's release bars, the slice
first, on that build::

    signoff run signoff/uxq_slice.toml -j 8 --release
    signoff run signoff/uxq.toml -j 8 --release

The commits after 340a7a8 up to the one that adds this record change only documents, run
records, pictures, the sign-off record ``runs/signoff.csv`` and the pending list, which is empty.
The release therefore builds the same layouts from either. The release runs read the record
written by the run of record (bb9792d) and compared against it.

Slice
-----

31 minutes::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       10 of 10 items passed, 961 s
    PASS  coverage     3 of 3 items passed, 1335 s
    PASS  bench        14 of 14 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  gatesim      22 of 22 items passed, 1698 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

67 minutes::

    PASS  electrical   13 of 13 items passed, 479 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  clocks       16 of 16 items passed, 744 s
    PASS  bench        16 of 16 items passed, 1023 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  mutants      2 of 2 items passed, 2762 s
    PASS  drc          3 of 3 items passed, 4020 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uxq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry the release flag, and neither left a check out. The release bars added no
failure to the run of record's verdicts.

Figures
-------

Every figure of both release runs that ``record`` compares equals the run of record's.

=====================================  ======================  ======================
figure                                 uxq_slice               uxq
=====================================  ======================  ======================
pass period / latency (cycles)         272 / 271               272 / 271
receive rate, different winners        33.826 M/s              33.826 M/s
setup, worst corner                    +113.0 ps (SS)          +24.4 ps (SS)
hold, worst corner                     +10.6 ps (FF)           +3.9 ps (FF)
clock latency / skew, SS               191.7 / 28.7 ps         530.5 / 69.7 ps
power at TT, workload                  110.4 mW                496.9 mW
static drop VDD / VSS                  0.69% / 0.85%           1.87% / 1.71%
mutants all / control                  26 of 30 / 16 of 20     26 of 30 / 19 of 20
lines / branches covered               100% / 100%             98.9% / 98.1%
synthesized cells                      33,054                  17,474 own
die                                    183.59 x 181.07 um      767.99 x 384.21 um
=====================================  ======================  ======================

The flat figures across the hierarchy, the hand-off views and the own checks are those of the run
of record. ``make check-release`` ran on its clean build as the step ``release`` and passed.

Against release 1.0
-------------------

=====================================  ======================  ======================
figure                                 release 1.0             release 1.1
=====================================  ======================  ======================
slice tree, SS (plan 220 ps)           231.5 ps                215.1 ps
latest slice clock pin, SS (plan 380)  387.0 ps                341.2 ps
flat insertion SS (cap 650)            609.1 ps                547.9 ps
flat block skew SS (cap 120)           98.0 ps                 73.0 ps
flat setup SS / hold FF                +41.8 / +10.7 ps        +20.5 / +8.2 ps
top setup / hold at sign-off           +15.5 / +10.0 ps        +24.4 / +3.9 ps
slice mutants, all                     27 of 30                26 of 30
=====================================  ======================  ======================

Open at release
---------------

- The pending list is empty.
- The requirements' size estimate is missed (``doc/spec.rst``, Size).
- The SRAM paths and power rest on typical-only views, so they are estimates.
- The top's hold at sign-off is +3.9 ps, where the flow read +14.3 ps after the ECO: a gap of
  10.4 ps, 1.0 ps more than the gap that set the ECO's hold margin.
- Both levels catch 26 of 30 mutants, the bar, with no margin.
