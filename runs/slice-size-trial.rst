Slice size at ten receives a pass
=================================

The specification keeps eight receives a pass (P = 8) and explains why the slice stays below the
requirements' estimate of 62,000 cells. To see how far P alone moves the size, we synthesized the
slice at P = 10, the top of the range that the package accepts, with nothing else changed.

The run used a clean clone of commit 307cfdb with a build folder of its own. The only edit was the
package's ``RECEIVES_PER_PASS``, from 8 to 10, and the slice's netlist was built by its usual rule
(``make $PWD/build/uxq_slice/synth/synth.v``), with the committed synthesis script, constraints and
thread count. The P = 8 figures come from the netlist that ``make signoff`` built from the same
commit. Both lists are the ``counts.txt`` that synthesis writes beside the netlist.

Results
-------

=====================  ========  =========  ========
figure                 P = 8     P = 10     change
=====================  ========  =========  ========
standard cells         33,054    42,578     +9,524
registers              5,722     6,578      +856
inverters              5,902     9,584      +3,682
buffers                8         25         +17
SLVT share             1.2%      0.7%
=====================  ========  =========  ========

Synthesis estimated that both netlists meet the 870 ps clock, with 3 ps (P = 8) and 4 ps (P = 10)
to spare.

Each added receive costs 4,762 cells, about twice the 2,400 that the per-receive units of P = 8
suggest (doc/spec.rst, Size). Inverters account for 3,682 of the 9,524 added cells. The growth was
not broken down further by unit. Even at
P = 10, the slice is 31% below the estimate, and P = 10 costs the pass two more removal writes, 274
cycles against the locked 272. P stays at 8.

Not done
--------

The P = 10 netlist was neither placed nor routed, so its timing is the synthesis estimate only.
It was not kept.
