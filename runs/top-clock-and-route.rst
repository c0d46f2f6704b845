Top clock tree, global route and detailed route
===============================================

The top was taken from placement to a routed database with ``make uxq-route``, on the slice's
views from its finished database. Clock figures come from ``make check-clock-uxq``
(``flow/checks/clock_tree.tcl``), one corner a session, on estimated wires after global routing
and on extracted wires after detailed routing. It takes the latest late and the earliest early
arrival over the top's 6,258 register and descriptor SRAM clock pins and over the slices'
registers as their models give them (the timer's latency report with the internal latency
added), with the 5% derates and no credit for the common path. The slices' own clock pins are
held to 380 ps. Slack is from the flow's reports, at SS and FF.

Clock tree
----------

The core clock enters at the southwest corner. A locked BUFx24 beside the port drives the trunk.
The four slice clock pins are sinks of the tree, and the tree builder balances the top's
registers against the internal latency of their models (227 ps at SS at a sharp edge). Nets of
the tree that drive only tree buffers are routed on M6 and M7 with a rule of double width and
double spacing (108 nets). Clusters, cells and slew are the slice's (40 sinks, 55 ps, BUFx24,
BUFx16f and BUFx12f), with a skew bound of 40 ps.

The descriptor SRAMs were first taken off the tree and hung on the parent net of the nearest
register's leaf buffer after it, as in the slice. That left them last, at 667.5 ps at SS, over
the 650 ps cap. Each now gets a BUFx12f of its own before the tree is built, and the tree builder
counts the delay behind it, so the macros come out with the registers (604.5 ps at most, routed).
Note that rows stop 13 um short of these macros, so the buffer lands up to 113 um from its pin
and the pin's slew is 47 to 97 ps at SS (192 ps on the macro branch).

A third run also gave each slice pin a buffer of its own, on the last row below the slice. The
slice pins came out further apart (339 to 424 ps) and setup at global route fell to -103.8 ps,
so it was dropped. A skew bound of 20 ps in place of 40 brought the slice pins closer (361.7 ps
at most) and the spread at global route from 179.3 to 153.0 ps, but cost 44 ps of setup on the pass
bus, so the bound stays at 40 ps.

Runs
----

Slack is the flow's functional constraints on estimated wires at global route and on extracted
wires after routing, with hold in ps. Overflow counts the tracks over the adjusted capacity at the
end of global routing, all on gcell edges that still had free tracks (the skew bound run's was not
kept). DRC counts the router's violations. The clock figures are at SS.

=============================  ========  ========  =====  ========  ===  =========  ==============  ======  =======
run                            WNS (ps)  TNS (ns)  hold   overflow  DRC  slice pin  insertion       spread  outcome
=============================  ========  ========  =====  ========  ===  =========  ==============  ======  =======
SRAMs attached after the tree  -103.3    -10.13    +5.9   57             382.6      497.3 to 667.5  170.2   dropped
SRAMs on own buffers           -31.7     -0.30     +10.2  5              413.9      473.3 to 652.6  179.3   kept
slices on own buffers too      -103.8    -8.94     +9.0   4              423.6      473.5 to 674.6  201.1   dropped
skew bound 20 ps               -75.2     -4.63     +7.8                  361.7      471.6 to 624.6  153.0   dropped
kept run, routed               +33.6     0         +5.6             0    375.2      466.7 to 611.6  144.9
=============================  ========  ========  =====  ========  ===  =========  ==============  ======  =======

Global routing of the kept run overflowed the adjusted capacity on 5 gcell edges by 5 tracks,
with M4 the busiest layer at 21%. After the tree the flow's slack was +9.4 ps. The failing paths
at global route were 34 paths of the pass bus from ``u_pass.g_lane`` into ``u_slice0``, whose
repeater chains take about 710 ps, launched at 592 ps against the slice pin's 331 ps. The detailed
route ended with 0 violations, and setup came out 65 ps better than at global route. The design
area, macros included, is 164,570 um2 (59% of the core).

From the routed check::

    corner slow, 6258 clock pins
    insertion 466.7 to 611.6 ps, limit 650.0
    skew 144.9 ps, limit 120.0
    latest block clock pin 375.2 ps, limit 380.0
        369.0  u_slice0/clk
        332.3  u_slice1/clk
        351.1  u_slice2/clk
        375.2  u_slice3/clk

    corner fast, 6258 clock pins
    insertion 303.0 to 421.4 ps, limit 650.0
    skew 118.4 ps, limit 120.0

Open
----

- The spread at SS is 144.9 ps against 120. The slices' own registers spread over 80 ps, and the
  slice pins lie 43 ps apart, with the derates adding about 35 ps between a late and an early
  arrival of the same pin. Balancing the four slice pins to within about 10 ps would bring the
  block under 120 ps at SS.
- The descriptor SRAM clock pins have no row within 13 um. A pocket of rows beside each pin, or
  macros turned so that their pins face the open strip, would let the buffer stand at the pin.
- The router's own checker and the flow's slack are the only checks run on the routed top. No
  sign-off run was made on it, and it has no finished database, views or GDS yet.
- The slice's RTL changed after these runs, and the slice was synthesized and placed again. The
  top was routed on the views of the earlier routed slice, so both levels must be routed again.
