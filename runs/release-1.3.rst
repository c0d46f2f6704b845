Release 1.3
===========

Release 1.3 is the layout built and signed off from commit 56da34c: both levels rebuilt with a
clock gate in every SRAM wrapper, the interrupt in the RTL and no SLVT repair (run record "Run of
record of release 1.3"). Its hand-off views are those that ``make handoff`` wrote in that run, 26
files, 13 a level, each listed with commit 56da34c.

Release runs
------------

``signoff run signoff/LEVEL.toml -j 8 --release`` ran on the run of record's build folder, the
slice first. The release bars leave nothing open, and ``record`` compares every recorded figure
with the rows that the run of record wrote into ``runs/signoff.csv``.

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

The slice took 26 min and the top 56 min, with a run of the project's CI beside them for 16 min.

Both reports carry the release flag, and neither left a check out. The rows of release 1.2's ECO
configuration (``uxq_irq``), which left the main line with this release, were taken out of
``runs/signoff.csv``. They stand there at 8dc616f.

Figures
-------

The figures are those of the run of record (run record "Run of record of release 1.3", Before and
after). In short: power 59.2 mW for the slice and 267.5 mW for the block on sign-off's workload,
idle power 40.444 mW for the block against 314.050 mW in release 1.2, SLVT 0.58% and 0.77% of the
cells, setup +53.3 and +54.1 ps, hold +8.3 and +6.9 ps, flat insertion 509.9 ps and block skew
66.6 ps at SS.

Open at release 1.3
-------------------

- The hold buffers of the scan hops between clock branches (8,577 in the slice, 9,245 at the top).
- The slice's own tree stands 0.3 ps inside the plan's 220 ps.
- The bench is release 1.2's and has no case for a gate opened without an access.
- The SRAM paths, power and drop rest on typical views.
