Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built and signed off from a clean checkout of
commit 307cfdb (run record "Run of record"). Both levels then ran sign-off's release bars, the
slice first, on that build::

    signoff run signoff/uxq_slice.toml -j 8 --release
    signoff run signoff/uxq.toml -j 8 --release

Commits after 307cfdb up to the one that adds this record change only documents, run records,
pictures and the Makefile's comments and picture rule, so the release builds the same layouts from
either.

Slice
-----

30 minutes::

    PASS  slack        36 of 36 items passed, 517 s
    PASS  bench        14 of 14 items passed, 1119 s
    PASS  coverage     3 of 3 items passed, 1271 s
    PASS  clocks       10 of 10 items passed, 1343 s
    PASS  gatesim      22 of 22 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  ir           2 of 2 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1811 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

71 minutes::

    PASS  slack        36 of 36 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 1125 s
    PASS  bench        16 of 16 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1524 s
    PASS  ir           2 of 2 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 2812 s
    PASS  drc          3 of 3 items passed, 4267 s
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
setup, worst corner                    +119.2 ps (SS)          +15.5 ps (SS)
hold, worst corner                     +9.9 ps (FF)            +10.0 ps (FF)
clock latency / skew, SS               207.4 / 29.8 ps         547.3 / 94.6 ps
power at TT, workload                  110.4 mW                496.2 mW
static drop VDD / VSS                  0.77% / 0.64%           1.87% / 1.71%
mutants all / control                  27 of 30 / 16 of 20     26 of 30 / 19 of 20
lines / branches covered               100% / 100%             98.9% / 98.1%
synthesized cells                      33,054                  16,894 own
die                                    183.59 x 181.07 um      767.99 x 384.21 um
=====================================  ======================  ======================

The flat figures across the hierarchy, the hand-off views and the own checks are those of the run
of record. ``make check-release`` ran on its clean build as the step ``release`` and passed: the
platform copy equals the installed kit but for the withdrawn 256x128 views, and no netlist, DEF or
GDS holds a 256x128 instance.

Open at release
---------------

- The plan's split of the clock inside the block is missed (slice tree 231.5 ps against 220 ps,
  latest slice pin 387.0 ps against 380 ps at SS), so the two per-level clock checks of
  ``make signoff`` fail. Both rows stand in ``signoff/pending``. The specification's caps hold
  flat. A later flow change meets both (run record "Slice clock tree on SLVT buffers") and is not
  in this release.
- The requirements' size estimate is missed (149,110 cells against about 273,000), as the
  specification explains (Size).
- Paths through the SRAMs, and their power, are estimates, since the SRAM views are typical only.
