First placement of the slice and the top
=========================================

Both levels were placed at full size from the first synthesized netlists (slice 33,625 cells,
top 16,902 cells), with scan flops swapped in after the floorplan, the clock gates of the RTL,
5% derates and the specification's uncertainty. The clock is ideal, since no tree is built yet.
Slack is at SS (0.63 V, 100 C) with estimated wires. The overflow comes from a trial global route
of the placed cells. The top sees each slice through the placed slice's abstract and timing views,
so its figures are estimates.

Runs
----

Every row is at placement, with a trial global route, but for the last two. TNS is in ns, and hold
is not judged before the tree. The runs from the second table on stitch the scan chains and time the test controls
against the shift period.

=========  ===============================  ========  ========  ========  =====  ========
level      run                              WNS (ps)  TNS (ns)  overflow  util.  outcome
=========  ===============================  ========  ========  ========  =====  ========
uxq_slice  comparator registers in regions  -93.2     -1.0      2,783     62%    dropped
uxq_slice  no regions                       +25.2     0         119       62%    kept
uxq_slice  south band 16.7 um               +39.0     0         123       62%    replaced
uxq_slice  south band 12.4 um               +18.5     0         135       62%    replaced
uxq        descriptors beside the centre    -680.6    -1,148    64,259    59%    dropped
uxq        descriptors at the strip ends    -675.6    -1,279    1,332     59%    kept
uxq        placement density 0.35           -394.7    -24.7     4,270     57%    dropped
uxq        placement density 0.60           -283.0    -9.1      7,760     57%    replaced
=========  ===============================  ========  ========  ========  =====  ========

=========  ==========================================  ========  ========  ========  =====  ========
level      run                                         WNS (ps)  TNS (ns)  overflow  util.  record
=========  ==========================================  ========  ========  ========  =====  ========
uxq_slice  flat, comparators in centre                 +3.6      0         147       62%    [1]
uxq_slice  comparators kept, in their channels         -352.1    -10.2     354,746   62%    [1]
uxq_slice  comparators kept, in centre                 +36.5     0         2,611     61%    [1]
uxq_slice  new RTL, flat, setup repair after placing   +87.1     0         250       62%    [1]
uxq_slice  new RTL, comparators kept                   +60.4     0         3,340     60%    [1]
uxq_slice  latest RTL, flat                            +85.4     0         225       62%    current
uxq        band 39.9 um, rows 2 um from macros         -286.7    -8.6      8,199     55%    [2]
uxq        band 52.3 um, rows 12.96 um from macros     -340.4    -13.2     909       53%    [2]
uxq        new RTL, band 27.7 um, rows 2 um            +70.7     0         2,332     57%    [2]
uxq        new RTL, band 27.7 um, rows 12.96 um        +74.4     0         1,770     57%    [2]
uxq        the same, slice views written again         +61.2     0         917       57%    current
uxq_slice  clock tree, latest RTL                      +9.3      0         ..        63%    [3]
uxq_slice  global route, latest RTL                    +85.5     0         311       64%    [3]
=========  ==========================================  ========  ========  ========  =====  ========

[1] Comparators beside the key banks (``slice-comparators.rst``). [2] Congestion below the slices
(``top-band.rst``), which also lists the runs between these. [3] Slice clock tree and global route
(``slice-cts.rst``), with hold at +10 ps on both corners.

The first two slice rows come from the first netlist, the others from the second. The 16.7 um band
was a floor taken from the tapped row length, which does not apply to a band under the macros. The
12.4 um band holds the port registers and buffers at the block's mean density. Its 20 ps loss is
within the spread of one placement to the next (1 to 2% of the period).

Slack of the first two top runs is under the flow's constraints, where scan_en is timed at the core
period. The later top rows and every slice row are the functional mode (scan_en and test_mode held
at 0). Hold is not judged before the tree. The current rows come from
``make uxq_slice-place uxq-place``.

Comparator regions in the slice
-------------------------------

The plan puts each key column's comparator at its bank's pins, and the RTL has one comparator
instance per column for that. Synthesis flattens the design, and only the registers keep their
module names (``g_column[c].u_compare``). We gave those registers a region beside their bank. The
compare logic, which carries no name, stayed in the centre, so every path went from the channel to
the centre and back::

    g_column[3].u_compare.key[6]$_DFF_P_ -> g_column[3].u_compare.hit[7]$_DFF_P_   -93.2 (VIOLATED)

Without regions the placer puts the comparators in the centre next to the receive registers, and
the slice meets timing with little overflow. We dropped the regions. The key bands now hold 29% of
the cell area at about 19% density, against 45% in the centre. If routing congests the centre, the
key channels can be narrowed toward the 18 um that a tapped row needs.

Descriptor groups at the top
----------------------------

With the two groups of descriptor macros beside the central top logic, the trial route overflowed
64,259 tracks, 40,443 of them on M6. The overflow lay over the macros, where the wires between the
top logic and the slices can cross only on M6, since the macros block M1 to M4. We moved the groups
to the ends of the south strip, the west one behind an 18 um strip of rows for the APB and test
logic, which leaves the middle of the strip open to every layer. The overflow fell to 1,332.

Top placement density
---------------------

With the final slice outline (181 um wide) the top is 757 x 379 um and the overflow rose to 7,760,
now in a row along the south edge of the slices, where the top's cells crowd under the slice pins.
A target density of 0.35 spread them and halved the overflow, but the functional WNS went from
-283 to -395 ps and TNS from -9 to -25 ns. We kept the platform's 0.60.

Open
----

The first placement left these open. Each is settled as follows.

- ``u_slice*`` to ``u_select`` (-283 ps): the RTL now registers the crossing at the top end, and
  the worst such path has +85 ps.
- scan_en timed at 40% of the core period (-525 ps): the flow SDC now gives scan_en and test_mode
  the shift period, so the flow's slack equals the functional mode's.
- ``rst_n`` through the test bypass (-60 ps): the reset synchronizer's bypass is now built from
  kit cells, and the path is no longer among the worst.
- The overflow of 7,760 under the slices: 1,770 with the wire-only band (``top-band.rst``).
- Chain stitching: done after global placement, eight chains in each slice and nine at the top.

Still open:

- The slice's M5 straps that cross a macro edge lose 220 vias there (PDN-0110).
- Not run: clock tree, hold repair, routing, the power grid and drop checks.
