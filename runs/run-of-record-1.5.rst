Run of record of release 1.5
============================

Release 1.5 builds the top anew from the RTL with the pass buffer that routes waiting receives into
the free lanes, with the ECO's routed setup repair, and with the slices' SRAMs derated in the top's
constraints (run record "Pass admission"). The slice's sources are release 1.4's.

Run
---

``make signoff`` ran once, as one command, on a clean clone of commit fc5b39b with an empty build
folder and ``SIGNOFF_RECORD=1``. It rebuilt both levels from the RTL, signed off the slice and then
the top, ran the project's own checks on the final layouts, wrote the hand-off views and then ran
the release check on them with every other netlist and layout.

.. code-block:: text

    PASS layout-uxq_slice (178 s)
    PASS layout-uxq (439 s)
    PASS signoff-uxq_slice (2433 s)
    PASS signoff-uxq (4508 s)
    PASS equivalence (158 s)
    PASS clock-uxq_slice (29 s)
    ...
    PASS hold-cells-uxq (2 s)
    PASS flat-timing (122 s)
    PASS flat-clock (61 s)
    PASS idle-power (447 s)
    PASS handoff (630 s)
    PASS release (7 s)
    22 passed, 0 failed

    SIGNOFF PASS uxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uxq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 2 h 32 min. The sign-off runs took longer than release 1.4's (40.5 and 75.1 min against 27.2
and 54.9), since the bench runs now take about 70 s in Verilator, which sign-off's netlist
simulation and mutant check repeat. The final DEFs of both levels are byte for byte those of the
development build at fc5b39b, and the slice's those of release 1.4's flow. The record wrote 16
figures of the slice and 17 of the top into ``runs/signoff.csv``, replacing release 1.4's rows.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``uxq_slice``
     - ``uxq``
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - Cells synthesized
     - 34,997
     - 22,838 (6,301 registers)
   * - Hold buffers (``make hold-cells-LEVEL``, bar)
     - 2,763 to 2,834 (4,288)
     - 1,598 to 2,591 (4,622)
   * - Lockup latches
     - 72
     - 152 (440 in the block)
   * - Die
     - 178.30 x 183.23 um
     - 746.82 x 373.41 um
   * - Cells placed, standard cell area
     - 44,495, 6,059.6 um2
     - 53,037, 6,865.4 um2
   * - Utilization, routed
     - 62.76%
     - 59.39%
   * - Setup, sign-off (``func`` at SS)
     - +61.0 ps
     - +20.7 ps
   * - Hold, sign-off (worst of ``func`` and ``shift``, FF)
     - +5.9 ps (``shift``), +6.4 ps (``func``)
     - +7.0 ps in both
   * - Clock latency and skew at SS, sign-off
     - 192.9 and 33.6 ps
     - 493.4 and 80.1 ps
   * - Power at TT, workload
     - 58.8 mW
     - 267.1 mW, the block
   * - Static drop, VDD and VSS
     - 0.47%, 0.45%
     - 0.83%, 0.78%
   * - SLVT share (``make vt-share-LEVEL``)
     - 0.68%
     - 4.22%
   * - Lines and branches covered
     - 100%, 100%
     - 98.96%, 98.19%
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 19 of 20

The mutant survivors are release 1.4's: at the top 0, 6, 9 and 23, and control 109; control 93,
which survived a development run, is caught (run record "Pass admission").

Own checks on the final layouts:

- Slice tree 214.1 ps at SS (plan 220 ps), skew 41.5 ps. Latest slice clock pin at the top 336.7 ps
  (plan 380 ps).
- Flat clock: insertion 576.7, 485.9 and 438.1 ps at SS, TT and FF (cap 650 ps), block skew 99.5,
  100.7 and 101.2 ps (cap 120 ps), slice skew at most 33.4 ps (cap 60 ps). The latest pin is a
  descriptor SRAM's clock, the earliest a pass-buffer register.
- Flat timing, with the slices' SRAMs derated by 10%: setup +14.1 ps at SS, hold +8.4 ps at FF, in
  ``func`` and ``shift``.
- Scan shift: 29,189 scan flops and 440 latches on nine chains, each shifted through in
  simulation, the longest 3,646 cycles. Every latch holds a known value after the shift.
- Reset unknowns: every control output of both levels known after reset, ``apb_irq`` in all 18
  samples.
- Idle power of the block 40.506 mW at TT (at most 62.810 mW), leakage at SS 15.044 mW.
- Utilization of the slice 62.76%.
- Routed equivalence of both levels (72 and 152 latches bypassed), hold-buffer counts and SLVT
  shares pass.
- Release check: the platform copy equals the installed kit less the withdrawn macro, and 39 design
  files are free of it: synthesized, placed and final netlists and DEFs, both GDS files, the slice
  view's GDS and the 26 hand-off views with their two commit files.
- Hand-off views: 26, written in the run, listed with commit fc5b39b and "modified", because the
  record had just written ``runs/signoff.csv`` in the work tree. The top's hand-off constraints
  carry the mean clock arrivals: ``clk`` 479.7, 388.8 and 341.7 ps, ``apb_pclk`` 128.9, 104.2 and
  91.4 ps at slow, typical and fast, and the 10% derate of both SRAM types.

Notes
-----

- The top's own cells grew by about 5,900 with the pass buffer's select, and its hold buffers fell
  from 3,954 to 4,352 to 1,598 to 2,591, below the third of release 1.3's count (3,068) that
  release 1.4 had aimed at.
- Block skew in flat timing rose from 88.4 to 99.5 ps at SS, within the 120 ps cap.
