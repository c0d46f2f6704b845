Functional ECO 1: capacity-limit interrupt
==========================================

Release 1.2 adds ``apb_irq`` to the released top by a netlist patch on its routed database
(design specification, Release 1.2). These are the runs that built the stage, the failed ones
first. Each started from release 1.1's ``6_final.odb`` and the patched RTL's synthesis, which has
16,956 cells against the released 17,474 and serves only as the source of the copied cones and the
reference for equivalence.

Development runs
----------------

The first run repaired hold with the released cells free. Its session reads 437 endpoints under
the 14 ps margin on the released top (the worst at +3.1 ps, as on the unchanged database), and
repair put 128 hold buffers on released paths and removed the wires of 758 nets::

    [INFO RSZ-0046] Found 437 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 128 hold buffers.
    [WARNING GRT-1347] This repair removed the detailed wires of 758 net(s) that it changed.

Repair now runs with every released cell and net kept from it, so it buffers new nets alone. The
released paths keep the hold that release 1.1 was signed off with.

The second run appended the APB flops to the end of chain 8. The link from the released last flop
``u_apb.data_q[15]`` to the first new flop was a long wire that repair could not buffer, since
the released net was kept, and it ended 397 ps of slew at ``u_apb.irq_enable/SI``. The new flops
now join each chain between the released flop nearest to them and its successor.

The next runs placed each new cell at the mean of the released pins that it reaches. Ports pulled
the decode to the west edge and the SRAM columns, and legalization carried ``eco_irq_offset_ones``
59 um from its place. A port or a named gate now counts at the middle of its net's loads, and a
place inside a macro goes to its edge. A place that falls in the SRAM strip still legalizes 59 um
away on the released top, which the APB timing leaves room for (below); the stage reports the
distance.

The first sign-off run failed its netlist step, because the decode's output nets had the names of
their cells, and the checker's netlist reader refuses a wire and a cell of one name::

    ERROR equiv  ... Cannot add cell `\eco_irq_hit_n' because a signal with the same name was already created

New nets now carry a suffix. The frozen comparison then failed to read its start, the released
database, whose schema is newer than the checker's (``incompatible database schema revision
0.139 > 0.129``). It starts from the released DEF now. That run also failed on the listed fill
exceptions, since its placement item leaves fill out and the names matched no change; the list
now holds only the new pin.

The first mutant run of the ECO's configuration caught 25 of 30, below the bar of 26::

    FAIL  mutants      1 of 2 items passed, 1072 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivor 4 (all): rtl/uxq_commit.sv:52: '!a[i]' inverted, in the logic of u_commit.second_newer

The draw is release 1.1's but for two mutants in the new code, which were caught. Two mutants
that release 1.1's bench catches survived: the commit compare (top mutant 4, caught in release
1.1 by ``test=full``) and the live step reset (control 93, caught by ``test=reset``). The bench
wrote IRQ_ENABLE after power-on before any traffic, and that APB write moved every run's core
traffic by its length. It is now queued beside the traffic, so the core traffic keeps release
1.1's timing. The run then caught 26 of 30 and 19 of 20, with release 1.1's four survivors,
which no input reaches (verification notes, Mutants), and the bench figures stayed at 271, 272,
33.826 and 4.324.

The stage
---------

The layout stage on the released database, at 2 and at 8 threads with identical DEF and netlist:

.. code-block:: text

    port apb_irq on M4 at y 8.892 um
    inserted eco_irq_pslverr at net320 of apb_pslverr
    inserted eco_irq_prdata at net287 of apb_prdata[0]
    u_cdc.stall$_DFF_P_ clocked from clknet_leaf_81_clk_trunk (27.686 um to its nearest sink)
    u_cdc.u_stall_sync.stage1$_DFF_P_ clocked from clknet_leaf_4_apb_pclk (36.694 um to its nearest sink)
    u_cdc.u_stall_sync.stage2$_DFF_P_ clocked from clknet_leaf_4_apb_pclk (37.333 um to its nearest sink)
    u_apb.irq_enable$_DFFE_PP_ clocked from clknet_leaf_2_apb_pclk (9.517 um to its nearest sink)
    u_apb.irq$_DFF_P_ clocked from clknet_leaf_2_apb_pclk (34.801 um to its nearest sink)
    scan: u_intake.live_total_step[4] -> u_cdc.stall -> u_intake.live_total_step[3]
    scan: u_apb.request -> u_apb.irq_enable -> stage1 -> stage2 -> u_apb.irq -> u_apb.data_q[26]
    fill cells removed: 26810; new cells legalized at most 59.196 um from their places
    cells added: 167, released nets rewired: 4, nets routed again: 364

Repair added five buffers and resized two new cells. The router finished with no violation. The
new endpoints in the flow's session, on extracted wires:

=======================================  ===================  ===============
endpoint                                 hold (ps)            setup (ps)
=======================================  ===================  ===============
``u_cdc.stall`` D / SI                   +46.8 / +15.3        +525.0
``u_cdc.u_stall_sync.stage1`` D / SI     crossing / +55.9     +685.2 (bound)
``u_cdc.u_stall_sync.stage2`` D / SI     +59.9 / +40.1        +9778.6
``u_apb.irq_enable`` D / SI              +30.5 / +22.0        +5301.2
``u_apb.irq`` D / SI                     +38.4 / +39.6        +5349.6
``apb_irq``                              +76.8                +5771.4
=======================================  ===================  ===============

The own checks on the ECO's files, in the development build (the same files as above):

- ``make equivalence-irq``: EQUIVALENT, 12.5 s.
- ``make scan-shift-irq``: 9 chains, 6,301 scan flops, chain 2 now 3,647 flops, chain 8 50.
- ``make reset-unknowns-irq``: PASS with ``apb_irq`` among the control outputs.
- ``make utilization-irq``: 56.73%. ``make vt-share-irq``: 29.75% SLVT.
- ``make check-release-irq``: PASS.
- ``make flat-timing-irq``: setup +21.2 ps at SS, hold +7.5 ps at FF (release 1.1: +20.5, +8.2).
- ``make flat-clock-irq``: insertion 547.9 / 452.2 / 403.0 ps, block skew 73.0 / 62.4 / 56.8 ps,
  slice skew 36.4 / 26.1 / 21.4 ps at SS / TT / FF, as in release 1.1.

The layout stage's bound on rewired released nets was seen to fail at three::

    Error: layout.tcl, 671 4 released nets rewired, over the patch's 3: net320, net287, _02704_, _06285_
