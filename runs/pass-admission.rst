Pass admission
==============

Release 1.5 mends the admission of waiting receives into a pass, and three checks or constraints
that covered less than the requirements and documents state: the memory-release check, the derate of
the slices' SRAMs in the top's constraints, and the reset check's list of control outputs. These are
the runs that found and settled each. The run of record is in "Run of record of release 1.5".

Waiting receives behind a receive that searches again
-----------------------------------------------------

Input at P = 8, ``res_ready`` at 1, edges counted from the transfer of receive 0: one entry A in the
queue; receive 0 misses and runs alone in pass 1; receives 1 to 8 follow back to back and form pass
2, in which 1 and 2 both find A; receives 9 and 10 arrive at edges 268 and 269 while pass 2 runs.

On the RTL of release 1.4, receive 2 lost A to receive 1 and searched again in lane 0, but receive
9 had been loaded into intake register 0, whose lane receive 2 kept. A waiting receive could enter
only the lane of its own intake register, and one that could not enter blocked every younger one,
so the pass after pass 2 held receive 2 alone: receives 9 and 10 left at edges 1069 and 1070, a pass
late, against 804 and 805 by the rules of the interface specification (Start of a pass, Result
order) and the design specification (Pass period). Outcomes were right, which is why no bench run
had failed: the random runs check outcomes and order, not which pass a receive joins.

- ``test=research_wait`` (``research_wait_passes``) drives this input and checks every transfer and
  result edge. On the RTL of release 1.4 it fails at P = 4, 8 and 10 with the waiting receives at
  1069 and 1070.
- ``research_overflow_passes`` keeps two lanes (receives 2 and 4, which lose A and B) and posts P
  receives while the pass runs, more than the P - 2 lanes left free. On the RTL of release 1.4 pass
  3 held only receives 2 and 4, and every waiting receive left a pass late (6, 10 and 12 errors at
  P = 4, 8 and 10).
- The pass buffer (commit 1f35b76) ranks the waiting receives by age and routes the n-th oldest into
  the n-th lane that the decision leaves free, behind the kept lanes. Both sequences pass at P = 4,
  8 and 10: at P = 8 the results of receives 0 to 10 leave at 271, 537, 803, 538 to 543, 804 and 805.
  The twelve bench runs of the design pass with the same figures as before (latency 271, pass 272
  cycles, 33.826 million receives per second, shared 4.324).
- ``make bench-sizes`` runs ``test=research_wait`` at P = 4 and 8, and CI runs it.

Synthesis of the top gives 22,838 standard cells with the routing of 1,272 bits into eight lanes, against
16,977 in release 1.4's run of record. The slice is unchanged and builds to release 1.4's layout
(same hold-buffer count, 2,763 to 2,834).

Mutant check
------------

A first mutant check of the new RTL and bench (``signoff run signoff/uxq.toml --only mutants``)
passed, 26 of 30 and 18 of 20, with release 1.4's four survivors and its control 109, and control
93 as a new survivor: the reset of slice 3's live step taken out. LIVE reads the total count, which
has a step of its own, so the fault shows only as a false BLOCKED bit once slice 3 is full, and only
when an append is taken at the second ``clk`` edge after ``rst_n`` falls. ``test=reset`` reached
that edge only in its reset inside a fill, whose fall time follows the earlier traffic; with the
mutant built by hand, the four-state simulator failed it and Verilator passed it. The new
``reset_in_append_stream`` puts each slice on each of the three edges after the fall and fails the
mutant for each slice alone and for all four, in both simulators and at Verilator's random-start
seeds 2, 3 and 4.

Top timing with the new pass buffer
-----------------------------------

The first top built from the new RTL (commit 1f35b76 with the flow of release 1.4) routed with
setup +14.6 ps and hold +13.2 ps in the flow, and sign-off's timing check failed:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 188 s
            fail setup/func/SS: -0.004064 ns (at least 0), u_intake.app_key[24]$_DFF_P_/QN to
            u_slice0/app_key[24]; 2 of 18225 endpoints miss, by 0.007658 ns in all
    figures: period_ns=0.8695 setup_slack_ns=-0.004064 hold_slack_ns=0.007324

A rebuild of release 1.4 at 4e0fb1d gave its run of record's figures again (sign-off setup +12.6,
hold +8.1 ps) and served as the reference. Timed by the flow's timer on sign-off's parasitics, the
worst path to and from each slice was (setup at SS, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - Release 1.4
     - First top of 1.5
   * - Into slice 0 (append key)
     - +12.4
     - -4.2
   * - Out of slice 0 (capture registers)
     - +88.8
     - +30.2
   * - Into slice 3 (pass key)
     - +21.2
     - +24.9
   * - Out of slice 3 (capture registers)
     - +15.3
     - +2.6
   * - Slices 1 and 2, either way
     - over +100
     - over +100

The end slices lost slack, the middle ones kept over 100 ps. The append register of bit 24 sits at
the arrival port near the middle of the south edge, and its net runs about 330 um west and 175 um
north to slice 0, through 13 buffers. The flow read that path at +26.3 ps and sign-off at -4.2 ps,
30.5 ps worse (17.1 ps on ``u_slice0/app_key[31]`` in release 1.4). The two extractions agree
within 1% in resistance and 5% in capacitance over all nets, but split the long nets differently:
on the net into the last buffer before slice 0, sign-off's wire delay was 50.6 ps against the
flow's 37.0 ps.

The ECO's threshold swaps (margin 25 ps) stopped with 124 ends
under the margin, the worst a slice-3 output at 14.7 ps whose path was all SLVT. A margin of 35 ps,
a higher price of period in area, and closing the reachable ends each gave the same 1,410 to 1,415
swaps and the same slack. The router's routed repair (swaps only, no hold or
slew repair) lays late long nets again on faster layers between rounds of swaps and routes and
extracts each round: round 1 gave -5.8 ps, round 2 +28.6 ps, round 3 was undone. Placed after the
hold repair it made one round and undid it, since the swaps before it had taken what the wires
allowed; it runs first in the ECO instead, in place of both swap calls, with its margin and the Vt
recovery's at 35 ps. That top gave sign-off setup +20.7 ps and hold +7.0 ps, with 4.22% SLVT
cells and 1,598 to 2,591 hold buffers (bar 4,622).

Derate of the slices' SRAMs in the top's constraints
----------------------------------------------------

The top's ``clocks.sdc`` derated only the descriptor SRAMs by 10%. Flat timing reads the top's mode
constraints for the whole block, and the hand-off writes them out, so the 80 key and stamp SRAMs in
the four slices had only the 5% of on-chip variation there. The top's constraints now derate every
SRAM that has a typical view only, where its library is loaded: by flat timing and sign-off, not by
the top's own flow, which sees the slices as blocks. Flat timing ran with it in the run of record.

Reset check and release check
-----------------------------

The reset check's list of the top's control outputs lacked ``apb_irq``. With the list of release
1.4 the case ``reset_irq_unknown``, whose interrupt flop has no reset, passed; with the new list it
fails with ``apb_irq is unknown in 6 of 6 samples``, and the top's final netlist passes with
``apb_irq`` known in all 18 samples.

``make check-release`` read the synthesized netlists and placed DEFs only. It now reads the final
netlist, final DEF and GDS of each level, the slice view's GDS and every file of the hand-off folder,
and ``make signoff`` runs it after the hand-off step. ``tests/checks/test_release.py`` sees it fail
on a netlist and a packed file that name the withdrawn macro, and on a missing file.
