Release 1.4
===========

Release 1.4 is the layout built and signed off from commit cf80844: both levels rebuilt with the
scan chains stitched by clock-gate group, lockup latches between groups, hold margins by class, a
routed hold repair in the slice and outlines derived again from the smaller cell area (run records
"Area recovery" and "Run of record of release 1.4"). Its hand-off views are those that ``make
handoff`` wrote in that run, 26 files, 13 a level, each listed with commit cf80844.

Release runs
------------

``signoff run signoff/LEVEL.toml -j 8 --release`` ran on the run of record's build folder, the
slice first, each with an output folder of its own so that the run of record's reports stayed in
place for the top's levels check. The release bars leave nothing open, and ``record`` compares
every recorded figure with the rows that the run of record wrote into ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        14 of 14 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS uxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS uxq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice took 28 min and the top 58 min. A first top run, beside a run of the project's CI,
stopped when the disk filled, and ran again alone.

Both reports carry the release flag, and neither left a check out.

Figures
-------

The figures are those of the run of record (run record "Run of record of release 1.4"). In short:
hold buffers 2,763 to 2,834 in the slice and 3,954 to 4,352 at the top against release 1.3's 8,563
and 9,203, 72 lockup latches in each slice and 159 at the top, dies of 32,669 and 278,870 um2
against 33,242 and 295,070 um2, slice utilization 62.76%, power 58.8 mW for the slice and 266.5 mW
for the block on sign-off's workload, idle power 40.211 mW for the block, SLVT 0.68% and 4.24% of
the cells, setup +61.0 and +12.6 ps, hold +5.9 and +8.1 ps, flat insertion 546.3 ps and block skew
88.4 ps at SS.

Open at release 1.4
-------------------

- The top's hold buffers are under half of release 1.3's but above the third that was aimed at.
  The copies from the shadow registers into the lanes take about half of them.
- One hold margin serves every class of end that a repair call times, so some classes are
  repaired beyond their own need (design specification, Hold margins).
- The top's setup slack is +12.6 ps against release 1.3's +54.1 ps, on the narrower die.
- The bench is release 1.2's and has no case for a gate opened without an access.
- The SRAM paths, power and drop rest on typical views.
