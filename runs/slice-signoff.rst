Sign-off of the routed slice
============================

The routed slice of the last record was given to the whole sign-off run, ``signoff run
signoff/uxq_slice.toml -j 8``, on the flow's final DEF and GDS (``6_final.def``, ``6_final.gds``)
and the synthesized netlist. The run took 21 minutes with every time-out doubled (``patience = 2``),
since the machine was shared. The verdict is SIGNOFF FAIL: 21 checks passed, 6 were not
applicable, and mutants, gatesim, structure, power, ir, electrical and record failed.

Failures
--------

From the report::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3], scan_out[4]
    ERROR power        0 of 1 items passed
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL after 20 errors,
            after: ERROR at 43.910 ns, cycle 51: scan_out is 011111111 in functional operation
    ERROR ir           0 of 1 items passed   (the same workload)
    FAIL  gatesim      9 of 18 items passed
            fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: ... scan_out is 001010111 in functional operation
    FAIL  mutants      0 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for uxq_slice

We traced each to its cause:

- ``structure``. The slice declares ``test_mode`` and never reads it, because its reset arrives
  synchronized from the top, which alone bypasses its synchronizer in test mode. The port is now
  listed under ``[[allow]]`` with that reason. A run of ``--only structure`` then passed 7 of 7.
- ``electrical``. The scan stitch connects each chain's last flop straight to its ``scan_out``
  port. That flop's output also feeds logic, and the ports were buffered before the chains
  existed. Only ``scan_out[0]`` and ``scan_out[5]`` have a buffer, which hold repair put in. The
  stitch must put a buffer between the last flop and an output port, which rebuilds both levels.
- ``gatesim``, ``power`` and ``ir``. The testbench asserts that ``scan_out`` is low in functional
  operation. That holds in the RTL, where the port is tied, but on the routed netlist the chain
  ends show their last flops. Every run on the final netlist stops after 20 such errors, so the
  workload gives no activity. The check belongs to the testbench, which must skip ``scan_out`` on
  a netlist with chains. The nine runs on the synthesized netlist passed.
- ``mutants``. The testbench, which reaches the slice through the top, misses mutants in the age
  matrix, the row select, the running-oldest compare, the wrap clear and the claim write.
- ``record``. ``runs/signoff.csv`` has no row yet. It is recorded from the first run with no
  other failure.

None of the failures is a fault of the sign-off command itself.

Results
-------

=============================  =================  =============================
figure                         this run           after the fix
=============================  =================  =============================
structure                      5 of 6             7 of 7 (``--only structure``)
setup slack, every mode        +93.8 ps
hold slack, every mode         +5.3 ps
synthesized cells              33,054
cell area                      6,361 um2
die area                       32,689 um2
signal wire                    559,330 um
pass period (testbench)        272 cycles
latency (testbench)            271 cycles
=============================  =================  =============================

Slack, clocks, constraints, the slew and load limits, routing, DRC and LVS passed. Paths that
touch the key and stamp SRAMs are estimates, because their views are typical only. Sign-off's own
clock check passed, while our stricter check still reads 247.4 ps of insertion against 220 ps and
a spread of 79.5 ps against 60 ps at SS (``runs/slice-clock-and-route.rst``).

Unchecked
---------

- The DRC deck ran on 69 of the die's 342 windows, and 37,374 markers in 12 rules that stock
  blocks also break were not judged.
- The kit has no LVS deck. The GDS's metal was traced to the cells' pins, and the SRAMs are black
  boxes taken as their LEF pins.
- The routed netlist's function is unchecked beyond cycle 70 of each run, and power and IR drop
  were not measured.
