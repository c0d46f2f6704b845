Sign-off of the rebuilt layouts
===============================

Both levels were built again from an empty build folder at commit 665d8f5, with the slice's gate
root and the top's clock balance (run record "Clock balance and port hold at the top"), and the
testbench of commit fc61af4 that lifts the mutant figures. The whole sign-off of each level then
ran on that build, the slice first, each with ``--record``. No later commit changes the RTL, the
constraints or the layout scripts.

Slice
-----

``signoff run signoff/uxq_slice.toml -j 6 --record``, 38 minutes on a shared machine::

    PASS  slack        36 of 36 items passed, 1086 s
    PASS  clocks       10 of 10 items passed, 1684 s
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  gatesim      22 of 22 items passed, 2027 s
    PASS  drc          3 of 3 items passed, 2095 s
    PASS  mutants      2 of 2 items passed, 2277 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row uxq_slice:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL uxq_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which failed only because the pending list still named it. The
row was removed and the figures committed in ``runs/signoff.csv``. The next whole run of the slice
compares against them.

=================================  ==================  ==================
slice                              frozen (fc09883)    rebuilt
=================================  ==================  ==================
setup, SS                          +128.8 ps           +119.2 ps
hold, FF                           +11.1 ps            +9.9 ps
clock skew / port skew (sign-off)  not kept            29.8 / 18.7 ps
power at TT, workload              110.1 mW            110.4 mW
IR drop VDD / VSS                  0.77% / 0.63%       0.77% / 0.64%
mutants all / control              25 of 30 / 16       27 of 30 / 16 of 20
lines / branches covered           100% / 100%         100% / 100%
utilization                        63.05%              63.14%
DRC, LVS                           pass                pass
=================================  ==================  ==================

The testbench ran 52 s on the loaded machine, over the 40 s that sign-off notes as slow for the
gate-level and mutant runs. Of the mutants, 7 were set aside by sign-off's own rule and redrawn.
The three survivors of the full draw and four of the control draw are argued in the verification
notes (section Mutants).

Top
---

``signoff run signoff/uxq.toml -j 8 --record``, 70 minutes, with the slice's run above beside it::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 2889 s
    PASS  drc          3 of 3 items passed, 4004 s
    FAIL  levels
            fail uxq_slice: build/signoff/uxq_slice/report.json says FAIL [open: ...]
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row uxq:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL uxq (not signed off): 28 passed; failed: record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passed but two. ``record`` failed only on its stale pending row, which is
gone now, with the figures in ``runs/signoff.csv``. ``levels`` stays open because the slice's
report above says FAIL on its own record row. Neither is a fault of a layout, and both settle in
the next whole run of both levels, which ``make signoff`` makes. That run was not made in this
session.

=================================  ==================  ==================
top                                frozen (467857e)    rebuilt
=================================  ==================  ==================
setup, SS                          +7.3 ps             +15.5 ps
hold, FF                           +0.2 ps             +10.0 ps
clock latency / skew (sign-off)    not kept            547.3 / 94.6 ps
port skew                          not kept            29.7 ps
power at TT, workload              494.9 mW            496.2 mW
IR drop VDD / VSS                  1.87% / 1.70%       1.87% / 1.71%
mutants all / control              24 of 30 / 16       26 of 30 / 19 of 20
lines / branches covered           98.9% / 98.1%       98.9% / 98.1%
DRC, LVS                           pass                pass
=================================  ==================  ==================

The feed points written from the rebuilt top's DEF equal the committed ones, so the drop was
measured at the same 240 and 248 points.
