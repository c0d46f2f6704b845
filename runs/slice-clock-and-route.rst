Slice clock tree, global route and detailed route
=================================================

The slice was taken from placement to a routed, finished database with ``make uxq_slice-handoff``,
which also writes its GDS and its views. The RTL of the slice changed after the last record, so the
slice was synthesized and placed again first. Clock figures come from ``make check-clock-uxq_slice``
(``flow/checks/clock_tree.tcl``), which reads one corner a session and takes the latest late
arrival and the earliest early arrival over all 5,742 register and SRAM clock pins, with the 5%
derates and no credit for the common path. Timing after routing is on extracted wires.

Clock tree
----------

The tree of the last record came out at 284 ps at SS, against 220 ps. We traced the latest pins
through the tree. Three things added most of the delay:

- The port's driver pulled a 65 um wire to the root buffer, which the tree builder places at the
  middle of the sinks (58 ps to the root's output).
- The 25 fF clock pin of each SRAM sat on a branch of its own, about 40 ps after the registers.
- The clock gates are ICGx1 from the wrapper, and each drives its whole branch.

The changes, in ``pre_cts.tcl`` and ``attach_sram_clocks.tcl``:

- A locked BUFx24 stands at the clock port and drives the trunk (34 ps to its output).
- The SRAM clock pins are taken off the net before the tree is built. Afterwards each gets its own
  BUFx12f beside the pin, hung on the parent net of the leaf buffer of the nearest ungated flop.
- The 19 clock gates are sized to ICGx4.
- Trunks are routed and priced on M5 and M6. Clusters hold up to 40 sinks at a 55 ps slew, with
  BUFx24, BUFx16f and BUFx12f, all LVT, and gates are not copied.

Each change was tried on the placed slice of the older netlist in scratch sessions of about 10 s
(figures at SS, latest pin, estimated wires):

=================================================  ==========
tree                                               latest
=================================================  ==========
last record's settings                             283 ps
SRAM pins on buffers of their own                  293 ps
BUFx24, BUFx16f and BUFx12f, 40 sinks a cluster    268 ps
55 ps slew, buffer at the port                     263 ps
clock gates ICGx4                                  261 ps
port buffer locked, gates not copied               273 ps
trunks on M5 and M6                                256 ps
=================================================  ==========

A skew bound of 25 ps or a non-default rule on the trunk changed nothing, and clusters of 20 um or
of 24 sinks gave 268 ps. Hanging an SRAM buffer one or two levels higher in the tree gained
nothing, and moving it toward its parent made the latest pin later (280 to 322 ps), since the long
wire then loads a net that the registers share. On the new netlist the same tree reads 260 ps
after placement.

Congestion
----------

The new RTL placed with a trial route overflow of 3,788 tracks (250 before). The overflow lay over
the key macro columns, mostly on M6, where the wires between the centre and the key channels cross
the macros on M5 and M6 alone. Global routing keeps a quarter of every layer in reserve. We kept
that on M2 and M3, cut it to 15% on M4 and to 10% on M5 and M6 (``pre_grt.tcl``). The overflow
fell from 4,177 to 81 tracks, and to 16 once the macros were spaced as below, all on gcell edges
that still have free tracks. Setup at global route went from -32 ps to +84 ps, since the detours
were gone.

The first detailed route left 17 violations after 13 rounds, all M4 spacing at ``rd_out[0]`` of an
SRAM whose neighbour below abuts it. The stacked macros now stand 0.576 um apart (12 M4 tracks, so
their pins stay on tracks). The slice is now 178.4 x 183.2 um (180.1 x 181.5 before), and the
route is clean.

Results
-------

================================  ================  ================  ==============
figure                            last record       global route      routed
================================  ================  ================  ==============
latency at SS (ps)                225.5 to 283.8    186.1 to 269.4    167.8 to 247.4
spread at SS (ps)                 58.3              83.3              79.5
latency at TT (ps)                                  140.5 to 213.1    129.5 to 194.8
latency at FF (ps)                127.5 to 172.3    115.5 to 182.4    105.5 to 166.3
spread at FF (ps)                 44.7              66.8              60.7
setup WNS, both corners (ps)      +85.5 (GRT)       +44.9             +85.9
hold WNS, both corners (ps)       +10.0 (GRT)       +10.0             +6.2
hold buffers                      6,066             6,372
clock buffers                     436               229 + 21
overflow (tracks)                 311               16
router violations                                                     0
================================  ================  ================  ==============

The last record's column is the check run on that record's tree (older RTL, placement estimates).
Hold is repaired with a 10 ps margin at both corners. Utilization is 64% after global routing.

From the routed check at SS::

    insertion 167.8 to 247.4 ps, limit 220.0
    skew 79.5 ps, limit 60.0
    latest
        247.4  u_key3.u_macro/clk
    earliest
        167.8  u_scan.limit[6][4]$_DFFE_PP_/CLK

Views and GDS
-------------

The slice's views now come from the finished database (``6_final``), each corner in a session of
its own from the view constraints, with the tree and extracted wires. The model's clock tree
latency at the smallest input slew is 227 ps at SS, 179 ps at TT and 154 ps at FF. The GDS is the
flow's merge. The top was synthesized and placed again with these views and reads -11.9 ps at
placement (TNS -0.03 ns), on pass bus paths into ``u_slice0``, with ideal clocks at the top and
the slice's latency in its model.

Open
----

- Insertion delay misses the 220 ps cap at SS by 27 ps, and the spread misses 60 ps at every
  corner (80 ps at SS, 61 ps at FF). The latest pins are the SRAMs of the north row, whose nearest
  parent nets lie 80 to 110 um away. The tree builder's own figures (190 to 216 ps, 26 ps skew)
  are well under the timer's, so a shorter tree needs a trunk of our own, or a floorplan that
  brings the north SRAMs closer to the middle of the tree.
- The spread counts no common path. The check was seen to fail on the last record's database, at
  284 ps.
- Hold buffers did not fall. They were not sorted by path.
- No sign-off run was made on the routed slice.
