Congestion below the slices
===========================

The first top placement overflowed 7,760 tracks in a trial global route, nearly all horizontal
(M4 4,997, M2 1,527, M6 1,235) and in a row just below the slices. This record finds the cause and
the floorplan change that relieves it. Every run here stitches the scan chains by place and uses
the flow SDC with the test controls timed against the shift period. Slack is the functional mode at
SS on estimated wires.

Cause
-----

The nets in the overflowing gcells were traced through their repeaters to the pins they feed. Of
the gcell crossings, 36% belong to ``pass_mask``, 35% to ``pass_key`` and 10% to ``pass_horizon``,
so four fifths are the pass bus, P x (64 + 64 + 15) = 1,144 bits sent to all four slices. The
results of the slices take about 2% before the top's crossing register was added and 8 to 14%
after it. Each bit of the pass bus spans the four slices, about 580 um, so every vertical cut
between slice 0 and slice 3 is crossed by it whole. Counted on the placed netlist, 1,700 to 2,600
nets cross each such cut, and all but 300 of them have every pin above y = 150 um, in the band
between the descriptor macros and the slices or just below it.

The band was 27.7 um high. On M2, M4 and M6 it holds 64 tracks a micron, 48 once the global router
has kept a quarter of each layer, so about 1,340 tracks in all. Over the descriptor groups at the
ends of the strip the macros block M1 to M4, and only M6 is left beside the band. The repeaters of
the bus stood in the band's top rows, right below the slice pins (9,265 cells between 9 and 19 um
below the slices in the reference run of the table, 5,936 of them repeaters), so the trunks between
them ran there too, although the middle of the strip below was open. Overflow of that run by rows
of 10 um, with the slices starting at 208.7 um::

    by y:  160:214  170:377  180:1148  190:3195  200:3264

A bus that must cross every cut whole cannot be shortened by the floorplan. What can change is how
much of the strip's height its trunks use.

Fix
---

Rows now stop 12.96 um (48 rows) short of the slices' south edge and of the descriptor macros, in
place of the 2 um halo of every other macro. In the 27.7 um band this leaves no room for cells,
so the band carries only wires, and the repeaters and registers stand below it, spread over the
open middle of the strip, where all layers are free. The slice pins are reached from there on M5
and M7. The die keeps its 2:1 outline (756.8 x 378.5 um).

A taller band, sized to give one track to each of the 1,503 slice pins at 60% use (52.3 um), did
not help by itself, because the placer filled it and kept the trunks within 20 um of the slices.

Results
-------

The first six runs come from the top netlist before the register at the top's end of the slice
crossing, whose missed crossing (-290 ps) drew thousands of repeaters under the slices. The last
four come from the new netlist, with setup repair after detailed placement.

=======  =======================================  ========  ========  ==========
netlist  floorplan                                WNS (ps)  overflow  outcome
=======  =======================================  ========  ========  ==========
old      band 39.9 um, rows 2 um from macros      -286.7    8,199     reference
old      band 52.3 um                             -289.6    7,018     not enough
old      band 52.3 um, no crosstalk cures         -289.4    10,003    dropped
old      band 52.3 um, placement density 0.35     -335.7    4,329     dropped
old      band 52.3 um, rows 6.48 um from macros   -314.0    3,160     step
old      band 52.3 um, rows 12.96 um from macros  -340.4    909       step
new      band 27.7 um, rows 2 um from macros      +70.7     2,332     reference
new      band 52.3 um, rows 2 um from macros      +32.6     5,729     dropped
new      band 52.3 um, rows 12.96 um from macros  +45.7     2,524     dropped
new      band 27.7 um, rows 12.96 um from macros  +74.4     1,770     kept
=======  =======================================  ========  ========  ==========

The old netlist's die is 777 um wide, since it was placed around the 185.9 um slice of the kept
comparators. The new one is 756.8 um. The old slack is set by the slice-to-select crossing, which
the RTL has since registered at both ends, and not by the floorplan.

With the new netlist and the wire-only band the overflow (M4 and M2 mostly) lies just below the
band, at 150 to 180 um, and in the middle of the die, around the pass registers, from which all
1,144 bits leave in both directions. The pass bus is still 74% of it.

Failed and unchecked
--------------------

- A partial placement blockage at 15% density over the band stopped detailed placement
  (DPL-0033), because the taps and end caps of the band's rows lay under it.
- Turning off the router's crosstalk cures on nets into the slices raised the overflow instead.
- The spread from one placement to the next was not measured with seeds. The kept floorplan gave
  1,770 and then 917 (+61.2 ps) once the slice's timing views were written again with clock wires
  estimated on M5, which moved the top's synthesis and placement a little. The gain on the new
  netlist (2,332 to 1,770 or 917) lies within that spread, so the keep-out rests mainly on the old
  netlist's 8,199 to 909, which shows the mechanism.
- No run went past the trial global route, so whether detailed routing clears the last 1,770 is
  open.
