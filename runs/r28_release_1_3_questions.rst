r28: release 1.3 rebuilt, and its open questions traced
=======================================================

``make signoff`` in a fresh clone of commit 55faede (release 1.3's design files, those of
092209b) with an empty build folder, 8 threads, to give the layouts that release 1.3.1's
questions are read from. The flow rebuilt release 1.2's top with its DEF digest
(``75f16030...``) and the ECO's top with run r27's (``372aa1ea...``), and the partition's GDS
and views have release 1.2's digests, so these are the layouts of runs r23 and r27. The
partition's sign-off passed. The run was stopped during the top's DRC, because the release
run r29 repeats it whole. For the flat sessions, ``signoff run --only parasitics,slack`` of
``signoff/housefly_vce.toml`` (release 1.2's top) and of ``signoff/housefly_vce_eco.toml``
exported each top's netlist and parasitics. They give the recorded hold slack of each top:
+0.086392 ns (release 1.2) and +0.049190 ns (the ECO).

Flat hold at ``upd_ready``
--------------------------

Release 1.2's flat worst hold was +0.020 ns at the ``upd_ready`` port, and release 1.3's was
+0.049 ns on the path from ``s_axi_arvalid`` to ``u_regs.s_axi_rresp[1]``, which runs through
the ECO's read-response logic and is also the worst hold of the top's own sign-off (+0.0492
ns). The ECO touched nothing on the ``upd_ready`` path, and the data arrives at the port at
the same time in both layouts. The port's minimum output delay (0.0 ns) counts from the clock
arrival at a reference register, which the constraints choose as the register nearest the
mean arrival of the design being timed. The flat session chose a partition register, and the
ECO's nine new flops moved the mean just enough to change the choice from ``u_part2`` to
``u_part1``. ``u_part1``'s clock runs through the same trunk buffers as ``upd_ready``'s
register (``clk_trunk_west_0`` and ``_1``, ``clk_trunk_part1_0``, ``clk_trunk_leaf1``), so
the timer removed 0.066 ns of pessimism on the common path in place of 0.031 ns, and the
port gained 0.034 ns. The top's sign-off, which times the partitions from their views,
chose a top register in both releases. Fast corner, func mode, in ns:

====================================  ===================  ===================  ===================  ===================
Item                                  1.2, flat's choice   1.3, flat's choice   1.2, sign-off's      1.3, sign-off's
====================================  ===================  ===================  ===================  ===================
reference register                    ``u_part2/u_decomp.  ``u_part1/u_decomp.  ``u_mbist.u_stage_   ``u_gather.tone_
                                      symbols_q[85]``      symbols_q[85]``      collar.phase[1]``    out_data[8]``
launch clock at ``u_update.           1.3732               1.3732               1.3732               1.3732
upd_ready``
data arrival at the port              1.5839               1.5840               1.5839               1.5840
reference clock arrival               1.5446               1.5450               1.5150               1.5179
hold uncertainty                      +0.0500              +0.0500              +0.0500              +0.0500
common path pessimism removed         -0.0311              -0.0655              -0.0655              -0.0311
required                              1.5635               1.5295               1.4995               1.5367
slack                                 +0.0204              +0.0545              +0.0844              +0.0472
====================================  ===================  ===================  ===================  ===================

The flat check read the same constraint files as sign-off, but resolved the port delays
against reference registers of its own, which neither sign-off nor the hand-off uses, and the
pessimism that it removes there belongs to no clock outside the die. It now sets every port
delay again against the sign-off run's reference register of the same mode and corner, read
from that run's SDC, and fails on a line it cannot read (commit 3301f30). On the unchanged
layouts that gives:

==========================================  ==================  ==================
Flat figure (78 checks)                     release 1.2         release 1.3
==========================================  ==================  ==================
setup, slow corner                          +0.432              +0.432
hold, fast corner, worst                    +0.055 (bist and    +0.047
                                            shift), +0.057      (``upd_ready``,
                                            (func)              every mode)
==========================================  ==================  ==================

No path misses, so the layout does not change. Seen to fail: a copy of the sign-off SDC with
``-clock_fall`` added to one port delay stops the session with ``cannot read`` and the
verdict counts it as a failure.

Partition clock entry
---------------------

``u_part3``'s entry moved from 1.387 to 1.388 ns. Its trunk net ``clk_trunk_part3_0_out``
(from ``clk_trunk_part3_0`` to ``clk_trunk_leaf3``, which drives the partition's clock pin)
has the same wires in both DEFs, but its extracted capacitance at the slow corner grew from
0.0865 to 0.0876 pF, at two nodes beside a wire of ``net3675``. The ECO routed that net again
to reach the reset pins of the new ``u_full_scale.full_scale[4]`` and ``[5]`` flops, next to
the six gather output flops it already served. The 1.1 fF made ``clk_trunk_part3_0`` 0.2 ps
slower and, through its output slew (62.3 to 62.7 ps), ``clk_trunk_leaf3`` 0.8 ps slower:

.. code-block:: text

   release 1.2:  0.1131 pF  0.0623  0.1744  ^ clk_trunk_part3_0/X
                 0.0770 pF  0.0486  0.1538  ^ clk_trunk_leaf3/X
   release 1.3:  0.1144 pF  0.0627  0.1746  ^ clk_trunk_part3_0/X
                 0.0770 pF  0.0486  0.1546  ^ clk_trunk_leaf3/X

Budgets
-------

``make check-clock`` on both layouts gives 56 of 56 budget figures. The least setup margin is
0.641 ns in release 1.2 and 0.640 ns in release 1.3, on the status group of ``u_part3`` at the
slow corner. The least hold margin is 0.089 ns in release 1.2 and 0.081 ns in release 1.3, on
the gather's hold of ``u_part2`` at the fast corner (then the gather of ``u_part3``, 0.089 ns
slow and 0.091 ns fast).

Floorplan check of the routed top
---------------------------------

The top's floorplan and scan check now also reads the ECO's final DEF and chain list
(``make check-floorplan-eco``), and both top runs check the keep-out round the six blocks
(the flow's 10 um halo). The routed run also reads the layers of the signal wires from the
DEF. On these layouts: 17 passed on the placed partition, 13 on release 1.2's placed top and
14 on the ECO's routed top (chains 330, 330, 339 and 90 flops). Seen to fail: a DEF with an
antenna cell moved 5 um below ``u_part0`` gives ``FAIL halo keep-out``, and the partition's
routed DEF with one wire moved to TopMetal1 gives ``FAIL routed layers``.

Mutant 2 of the top
-------------------

Sign-off's bench build for the ECO's top defines only ``FUNCTIONAL`` and ``UNIT_DELAY=``
(line 1 of ``bench/build.log.cmd``, and the same in ``mutants/bench0/build.log.cmd``), so it
leaves out the rule on the partition pins that ``PARTITION_PINS`` switches on in our own
build. In a scratch copy of the RTL with the mutant, our own build fails on that rule and all
ten of sign-off's runs (with release 1.3.1's ``full_scale_events``) pass. Cycle log of the
mutant in ``core_reset`` (mid-cycle values):

================  =====  ==========  ===========  ======================  ===============  ==================
Cycle             rst_n  core reset  partition    top ``coef_wr_valid``,  ``coef_wr_       SRAM write
                         (active 0)  ``rst_n``    address, data           ready``          enables
================  =====  ==========  ===========  ======================  ===============  ==================
10798             falls  1           1111         0000                    1111             0000
10799             0      1           1111         0001, 011, e173...      0000             0000
10800             0      0           1111         0001, 000, 0            1111             0000
10801             0      0           0000         0000                    0000             0000
10805 to 10813    1      1 from      1111 from    0000                    ready again      0000
                         10805       10806
================  =====  ==========  ===========  ======================  ===============  ==================

``u_part0`` takes a word of zeros at the edge that ends cycle 10800, the same edge at which its
own reset takes effect, so its write register and ready are cleared together and no SRAM sees a
write. From cycle 10801 the state equals that of the correct design, and the port traces of all
ten runs with the mutant equal those of the ECO's RTL in every cycle. No port can show it.

Not checked here: the new testbench cases on netlists (left to the release run's gatesim), the
hand-off of these layouts, and the top's DRC and LVS, which run r29 gives.
