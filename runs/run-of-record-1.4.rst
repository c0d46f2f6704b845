Run of record of release 1.4
============================

Release 1.4 rebuilds both levels with the scan chains stitched by clock-gate group, lockup latches
between groups, hold margins by class, a routed hold repair in the slice and the outlines derived
again from the smaller cell area (run record "Area recovery"). RTL and bench are release 1.3's.

Run
---

``make signoff`` ran once, as one command, on a clean clone of commit cf80844 with an empty build
folder and ``SIGNOFF_RECORD=1``. It rebuilt both levels from the RTL, signed off the slice and then
the top, ran the project's own checks on the final layouts and wrote the hand-off views.

.. code-block:: text

    PASS layout-uxq_slice (160 s)
    PASS layout-uxq (367 s)
    PASS signoff-uxq_slice (1630 s)
    PASS signoff-uxq (3296 s)
    PASS release (4 s)
    PASS equivalence (57 s)
    PASS clock-uxq_slice (11 s)
    ...
    PASS hold-cells-uxq_slice (1 s)
    ...
    PASS hold-cells-uxq (1 s)
    PASS flat-timing (60 s)
    PASS flat-clock (50 s)
    PASS idle-power (327 s)
    PASS handoff (450 s)
    22 passed, 0 failed

    SIGNOFF PASS uxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uxq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 1 h 48 min. The final netlists of both levels are byte for byte those of the first run at
e0203ae, whose flow they share. The record wrote 16 figures of the slice and 17 of the top into ``runs/signoff.csv``, replacing
release 1.3's rows of both levels.

The first run, at e0203ae, failed three steps. Sign-off of the top stopped in its drop check on a
feed point at x = 755.54 um, past the new east edge at 746.82 um, because
``signoff/uxq.feed_points.toml`` was still generated from release 1.3's wider top; ``make
feed-points`` wrote the points again from the new final DEF. The routed equivalence proof of the
slice ended undecided on the 72 lockup latches, which have no partner in the reference; the proof's
netlist copy now passes D straight to Q, since ``scan_en`` is held at 0 there and nothing reads the
latch. The flat clock check stopped on the latches, which open on the low phase and so count as
registers of the falling edge; it now leaves them out, since each hangs on its launching flop's
leaf, and still fails on any other falling-edge register. Everything else of that run passed,
sign-off of the slice included.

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
   * - Hold buffers (``make hold-cells-LEVEL``, bar)
     - 2,763 to 2,834 (4,288)
     - 3,954 to 4,352 (4,622)
   * - Lockup latches
     - 72
     - 159 (447 in the block)
   * - Die
     - 178.30 x 183.23 um
     - 746.82 x 373.41 um
   * - Cells placed, standard cell area
     - 44,495, 6,059.6 um2
     - 48,690, 6,067.8 um2
   * - Utilization, routed
     - 62.76%
     - 59.10%
   * - Setup, sign-off (``func`` at SS)
     - +61.0 ps
     - +12.6 ps
   * - Hold, sign-off (worst of ``func`` and ``shift``, FF)
     - +5.9 ps (``shift``), +6.4 ps (``func``)
     - +8.1 ps in both
   * - Clock latency and skew at SS, sign-off
     - 192.9 and 33.6 ps
     - 484.8 and 81.9 ps
   * - Power at TT, workload
     - 58.8 mW
     - 266.5 mW, the block
   * - Static drop, VDD and VSS
     - 0.47%, 0.45%
     - 0.83%, 0.78%
   * - SLVT share (``make vt-share-LEVEL``)
     - 0.68%
     - 4.24%

Own checks on the final layouts:

- Slice tree 214.1 ps at SS (plan 220 ps), skew 41.5 ps. Latest slice clock pin at the top 339.3 ps
  (plan 380 ps).
- Flat clock: insertion 546.3, 447.8 and 401.3 ps at SS, TT and FF (cap 650 ps), block skew 88.4,
  75.8 and 74.5 ps (cap 120 ps), slice skew at most 33.4 ps (cap 60 ps), 447 lockup latches left
  out.
- Flat timing: setup +17.1 ps at SS, hold +8.0 ps at FF, in ``func`` and ``shift``.
- Scan shift: 29,189 scan flops and 447 latches on nine chains, each shifted through in
  simulation, the longest 3,646 cycles. Every latch holds a known value after the shift.
- Idle power of the block 40.211 mW at TT (at most 62.810 mW), leakage at SS 14.932 mW.
- Utilization of the slice 62.76% (63% met from 62.5% to below 63.5%).
- Reset unknowns, the release check and the routed equivalence of both levels pass.
- Hand-off views: 26, written in the run, listed with commit cf80844 and "modified", because the
  record had just written ``runs/signoff.csv`` in the work tree.

Notes
-----

- The top's setup slack fell from +54.1 ps to +12.6 ps. Its routed ECO swaps to SLVT every path
  under 25 ps, which took its SLVT share from 0.77% to 4.24% (run record "Area recovery").
- Hold counts are ranges where one repair call of the tree stage or of global routing inserted
  setup and hold buffers together; the bars are judged on the upper ends.
- The mutant scores are release 1.3's: top 26 of 30 and 19 of 20, slice 27 of 30 and 16 of 20.
