=================================
Housefly-VCE integration notes
=================================

Housefly-VCE is the downstream vectoring precoder engine of the 8-port VDSL2
chip, on IHP SG13G2 at 105.984 MHz. It is delivered as one hard block,
``housefly_vce``, which contains four placements of the hardened partition
``vce_partition`` and the top's own logic with two staging SRAMs. These notes
give the chip team what it needs to place the block, clock it, feed it and
test it. The behaviour at the ports is in *Housefly-VCE ports and registers*,
and the floorplan, clocking and budgets are derived in *Housefly-VCE
specification*.


Hand-off views
==============

``make handoff`` collects the views of both levels from a build that has been
through ``make signoff``, one folder a level under ``build/handoff``.

=============================  ==================================  ================================
View                           Partition (``vce_partition``)       Top (``housefly_vce``)
=============================  ==================================  ================================
GDS                            ``final.gds``                       ``final.gds``, with the
                                                                   partitions' and SRAMs' layouts
                                                                   merged in
LEF abstract                   ``vce_partition.lef``               ``housefly_vce.lef``
Liberty, slow, typical, fast   ``vce_partition_slow.lib``,         ``housefly_vce_slow.lib``,
                               ``_typ.lib``, ``_fast.lib``         ``_typ.lib``, ``_fast.lib``
routed netlist                 ``final.v``                         ``final.v`` (partitions as
                                                                   instances)
SPEF, by corner                ``slow_1p08V_125C.spef``,           the same three corners
                               ``typ_1p20V_25C.spef``,
                               ``fast_1p32V_m40C.spef``
SDC by mode                    ``func.sdc``, ``bist.sdc``,         ``func.sdc``, ``bist.sdc``,
                               ``shift.sdc``, with                 ``shift.sdc``, with
                               ``partition.sdc``                   ``clocks.sdc`` and
                                                                   ``interfaces.sdc``
=============================  ==================================  ================================

The netlists and SPEF files are the sign-off command's export of the routed
layouts. The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C for the cells and -55 C for the SRAMs). Each timing
view is written from the routed database with extracted wires and a
propagated clock, in a session with its corner alone, from constraints
without a driving cell. The partition's ``clk`` pin carries the minimum and
maximum clock tree paths. Each abstract closes every layer that its level
uses over its whole area and keeps the pins and the supply pins (TopMetal1 for
the partition, TopMetal2 for the top).

The clock report of the whole block comes from ``make check-clock`` as
``build/flat/clock_slow.rpt`` and ``clock_fast.rpt``. The scan chain lists are
``build/vce_partition/scan_chains.txt`` and
``build/housefly_vce/scan_chains.tsv``.

The port constraints count from the mean clock arrival at the registers, which
they take from the sign-off installation's SDC procedures, so those must be on
hand where the SDC is read. ``constraints/housefly_vce/hold_margins.sdc`` holds
the boundary hold budget for the top's layout repair only and is not part of
the sign-off constraints.


Outline and pins
================

The block is a 2:1 rectangle of 5,114 x 2,557 um, from the floorplan stage of
the top's flow with the partition outline frozen at 1,245.6 x 2,090.34 um. The
four partitions stand in a row along the north side, and a strip of 446.46 um
along the south side holds the top's logic. Signals route on Metal2 to
TopMetal2.

=================================================  =====  ==========================
Ports                                              Edge   Position (um)
=================================================  =====  ==========================
``tone_in_ready``, ``tone_in_valid``,              west   y = 32.34 to 425.46
``tone_in_data``
``tone_out_valid``, ``tone_out_data``              east   y = 31.92 to 425.88
``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``  south  x = 14.88, 21.12, 26.88,
                                                          33.12
scan ports of chains 0 to 15                       south  x = 50.88 to 122.88
``upd_*``                                          south  x = 1,829.76 to 1,987.68
``s_axi_*``                                        south  x = 1,999.68 to 2,209.92
``scan_en``, ``test_mode``, chains 32 to 35        south  x = 2,221.92 to 2,239.68
scan ports of chains 16 to 23                      south  x = 3,129.60 to 3,186.72
scan ports of chains 24 to 31                      south  x = 4,404.96 to 4,462.08
=================================================  =====  ==========================

West and east pins alternate between Metal3 and Metal5, and south pins
between Metal2 and Metal4. The tone pins face the framers and the output pins
the IFFT engines, and both stay within the strip's height. The positions will
hold as long as the outline does, but they are read from a floorplan run, so
the LEF of the routed top is the reference once it exists.

The supply pins are TopMetal2 straps, VDD and VSS, 4 um wide at a pitch of
75.6 um, running east to west over the whole block. There is no ring. The
staging macros' ``VDD!`` and ``VDDARRAY!`` pins and the partitions' are all on
VDD inside the block.


Clocks
======

Both clock ports are at the south-west corner, where the chip's clock unit
sits. ``clk`` runs at 105.984 MHz (9.435 ns). ``axi_aclk`` runs at half that
and must rise on every second rising edge of ``clk``, with a fixed phase,
because the paths between the two domains are timed as synchronous paths and
have no synchronizer. In scan shift both run at 25 MHz.

The block distributes its own clock. A balanced trunk runs from the ``clk``
port along the strip to the four partition clock pins, and the top's registers
hang from the trunk's leaves, padded to the partitions' latency. The
``axi_aclk`` trunk copies the core trunk's path as far as the middle of the
strip.

====================================  ====================  ========================
Item, slow corner                     Budget                As built
====================================  ====================  ========================
clock port to each partition ``clk``  1.8 ns, the four      1.391 to 1.414 ns
pin                                   within 0.1 ns
partition ``clk`` pin to its          2.0 ns, spread        mean 1.922 to 1.925 ns,
registers and macro clock pins        0.3 ns                spread 0.315 ns
insertion to any flop or macro        5.1 ns max            3.577 ns
clock pin, flat
skew over all core-clock sinks of     0.6 ns                0.495 ns
both levels
====================================  ====================  ========================

The figures come from the flat clock report of both levels on their sign-off
parasitics (``make check-clock``, run r13). At the fast corner the entry is
0.664 to 0.679 ns and the window 0.236 ns. The spread inside each partition is
15 ps over its budget, because the macro clock pins sit early by design; the
window over both levels meets the specification.

The clock report of the whole block, ``build/flat/clock_slow.rpt`` and
``clock_fast.rpt``, lists for each corner the arrival at the top's flops, the
staging SRAM pins, and each partition's flops and SRAM pins, the insertion and
the window, the skew on timed paths, and each partition's measured entry
latency against its 1.8 ns budget. The top's flow writes a shorter report of
its own after each stage, ``build/housefly_vce/reports/10_route_clock.rpt``
for the routed top.


Budgets
=======

The top's ports count from the mean clock arrival at the block's registers.

==============================  ===========  ==========  ==========
Ports                           Clock        Input       Output
==============================  ===========  ==========  ==========
``tone_in_*``                   ``clk``      3.8 ns      3.8 ns
``tone_out_*``                  ``clk``                  4.7 ns
``upd_*``                       ``clk``      5.1 ns      5.1 ns
``s_axi_*``                     ``axi_clk``  8.5 ns      8.5 ns
scan and test                   both         40% of T    40% of T
==============================  ===========  ==========  ==========

Every partition port is registered at its pin, and one set of budgets holds
in all four placements. The delay is the top's share of the 9.435 ns period,
and the minimum delay at each partition pin is 0.0 ns.

=========  ==========  =====  =================================================
Direction  Delay, max  Share  Partition ports
=========  ==========  =====  =================================================
input      5.19 ns     55%    ``tone_in_valid``, ``tone_in_index``,
                              ``tone_in_data``
output     5.19 ns     55%    ``tone_out_valid``, ``tone_out_data``
input      4.72 ns     50%    ``coef_wr_valid``, ``coef_wr_addr``,
                              ``coef_wr_data``, ``mbist_start``, ``rst_n``
output     4.72 ns     50%    ``coef_wr_ready``, ``mbist_done``, ``mbist_fail``
both       16 ns       40%    scan and test ports, in ``shift`` (40 ns period)
=========  ==========  =====  =================================================

Hold on the partition boundary is the top's to fix, so the partition is the
same in every placement. On top of the 0.0 ns at the partition pin, the top's
layout repair gives every boundary path 0.21 ns at the slow corner: 0.05 ns of
hold uncertainty, 0.11 ns for 5% of variation on the partition's internal
clock and 0.05 ns for the top's wire estimate. The flat run across both
levels checks the result in every placement.


Resets and the framer
=====================

``rst_n`` resets the core domain and ``axi_aresetn`` the register port. Both
are active low and asynchronous at the port, and each passes through a
two-flop synchronizer that samples it as data, so each needs its clock running
and a low pulse of at least 3 cycles of that clock. A reset of one domain
leaves the other working. What each does alone is given in *Housefly-VCE ports
and registers*, section Resets.

The tone port carries no tone number, and the engine counts tones from 0 after
the core reset. The framers therefore keep these rules:

* After a core reset they send tone 0 of a symbol first, and only once
  ``tone_in_ready`` is high. It rises at the third rising ``clk`` edge after
  ``rst_n`` rises. A tone sent while it is low is ignored and not counted.
* They send every tone 0 to N-1 of each symbol in order, at least 8 cycles
  apart, dropped tones included.
* To start a symbol over, they pause, software writes COMMAND.RESTART, and
  they start again with tone 0.

``tone_in_ready`` stays high while the engine is disabled or runs BIST, so the
count keeps running. The update port has a normal valid and ready handshake.


Scan
====

The block has 36 scan chains, with ``scan_in[n]`` and ``scan_out[n]`` for
chain n.

==========  ==================================  ============  ===============
Chains      Flops                               Clock         Length, placed
==========  ==================================  ============  ===============
8p to 8p+7  partition p, its chains 0 to 7      ``clk``       328 or 329
32 to 34    the top's core-clock flops, west    ``clk``       326 or 327
            to east along the strip
35          the top's AXI-clock flops           ``axi_aclk``  90
==========  ==================================  ============  ===============

The lengths are from the floorplan and scan checks of run r13 (``make
check-floorplan check-floorplan-top``). No chain is longer than 600 flops, and
none mixes clocks.
Every flop is a scan flop except the first stage of each reset synchronizer.
Chains are stitched by location, so their order is in the chain lists of the
hand-off, one line per flop with chain, position and instance. Each chain ends
in a buffer at its ``scan_out`` pin.

During test ``test_mode`` is held at 1, which bypasses both reset
synchronizers, so the resets come straight from their ports. The tester holds
the clocks while it changes a reset. ``scan_en`` high shifts, and it is also
the test enable of every clock gate. Capture is timed in the functional mode.


Memory BIST
===========

The BIST controller in the top tests all 18 SRAMs with March C- and is run
from the register port alone, with COMMAND.BIST_START. It takes about
41,020 ``clk`` cycles, 0.387 ms, and drops tones and holds ``upd_ready`` low
while it runs. STATUS.BIST_DONE then shows the end and BIST_FAIL has one bit
per macro. BIST leaves every macro holding zeros and the update queue empty,
so the coefficients must be loaded again. The sequence is in *Housefly-VCE
ports and registers*, section Running BIST.

Each collar tests its macros one after another, which keeps BIST at about
12.5 mW of macro power per partition, an estimate from the datasheet's
access power.


Power and IR drop
=================

The specification allows a static drop of 3% per rail, and the drops of the
two levels add. Each level gets 1.5%, 18 mV at 1.20 V. The partition's share
runs from its TopMetal1 pins to any of its cells or macro pins, and the top's
from its TopMetal2 supply pins to the partitions' pins and its own cells. The
chip's grid feeds the TopMetal2 straps and has its own budget above them.
The drop is analyzed at the typical corner with the power of the sustained
workload, and again with BIST activity, which puts more current into the
macro rows.


Status
======

The block is not signed off yet. These are still open: the partition's flow
and sign-off at the frozen outline, the top's flow and sign-off from the clock
tree on, the flat timing across both levels, static IR drop and power at both
levels, and the top's LEF and Liberty views. The README gives the current
state of each and the latest figures.
