Release 1.5
===========

Release 1.5 is the layout built and signed off from commit fc5b39b: the top built anew from the RTL
whose pass buffer routes waiting receives into the free lanes, with the ECO's routed setup repair,
and the slice as in release 1.4 (run records "Pass admission" and "Run of record of release 1.5").
Its hand-off views are those that ``make handoff`` wrote in that run, 26 files, 13 a level, each
listed with commit fc5b39b.

Release run
-----------

``signoff run signoff/uxq.toml -j 6 --release`` ran on the run of record's build folder, with an
output folder of its own so that the run of record's reports stayed in place. The release bars
leave nothing open, and ``record`` compared every recorded figure of the top with the rows that the
run of record wrote into ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS uxq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 98 min on six threads. The report carries the release flag.

The slice's release run was not repeated. Its final DEF and netlist are byte for byte those of a
rebuild of release 1.4 at 4e0fb1d, whose layout passed its release run (run record "Release 1.4"),
and its sign-off in the run of record passed with the new bench (28 passed).

Figures
-------

Those of the run of record (run record "Run of record of release 1.5"): top setup +20.7 ps and hold
+7.0 ps, flat setup +14.1 ps and hold +8.4 ps, hold buffers 1,598 to 2,591 at the top, 152 lockup
latches at the top (440 in the block), 53,037 cells placed at the top, 59.39% utilization, SLVT
4.22%, power 267.1 mW for the block on sign-off's workload, idle power 40.506 mW, drop 0.83%, pass
272 cycles, latency 271 cycles, 33.826 million receives per second.
