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
specification*. The figures below are those of release 1.3.2 (run r31)
unless they name another run. Earlier releases are described in
*Housefly-VCE release notes*.


Changes in release 1.3.2
========================

Release 1.3.2 mends two faults of release 1.3.1, and both levels were laid
out again by their own flows for it.

* BIST_START now sets STATUS.RESYNC, from the cycle after the write's cycle
  R. After BIST, tones are dropped with RESYNC_DROP up to the next index that
  is a multiple of 32 whether or not tones came while BIST ran, and
  processing resumes there on the zeroed coefficients. Before, a symbol that
  the framers paused across BIST resumed in mid-group on the running values
  from before BIST, with nonzero outputs. The rules are in *Housefly-VCE
  ports and registers*, section BIST start and end against traffic.
* The ``shift`` mode times ``scan_en`` against its budget (40% of the
  shift period). It held ``scan_en`` at 1 before, and the other modes hold it
  at 0, so no mode timed it. The handed ``shift_*.sdc`` files set only
  ``test_mode`` to 1, and every Liberty view carries setup and hold checks on
  ``scan_en``. At the block's pin the worst paths from ``scan_en`` have
  12.243 ns of setup at the slow corner and 0.175 ns of hold at the fast
  corner.

The outline, every pin's name, layer and position, and the partitions'
macro placement are those of release 1.3.1, and the ports and registers
behave as before apart from RESYNC. Every cell was placed and routed again,
so every view of both levels changes: take the GDS, abstracts, Liberty,
netlists, SPEF, SDC, scan chain lists and clock reports of release 1.3.2 at
both levels. The top's core-clock chains are now 333 flops each.

Hand-off views
==============

``make handoff`` collects the views of both levels from a build that has been
through ``make signoff``, one folder a level under ``build/handoff``, and runs
no flow stage. It first checks that every build and constraint file that each
level's sign-off read still has the digest recorded in that run's report.
``MANIFEST.tsv`` lists every handed file with its size and SHA-256, the commit
and the two sign-off runs.

Every handed text file begins with one header line, a comment in its own
format, which names the level, the sign-off run with its verdict and date, and
the commit. The lines that the tools add to the files they write are left
out. The GDS files are the judged ones with the level's name as the library
name. The hand-off ends by checking every handed file, the GDS strings
included, for a tool's line and every text file for the header with the
manifest's commit. ``make check-handoff-headers VIEWS_DIR=FOLDER`` runs the
same check on another hand-off folder.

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
SDC, by mode and corner        ``func_slow.sdc`` to                the same nine files
                               ``shift_fast.sdc``, nine files
scan chains                    ``scan_chains.txt``                 ``scan_chains.tsv``
clock report                                                       ``clock_slow.rpt``,
                                                                   ``clock_fast.rpt`` and every
                                                                   sink in ``clock_*_sinks.tsv``
=============================  ==================================  ================================

The netlists and SPEF files are the sign-off command's export of the routed
layouts. The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C for the cells and -55 C for the SRAMs). Each timing
view is written from the routed database with extracted wires and a
propagated clock, in a session with its corner alone, from constraints
without a driving cell. An output arc comes twice, and the timing group with
an ``sdf_cond`` holds its early times. Each abstract closes every layer that
its level uses over its whole area and keeps the pins and the supply pins.

Each SDC stands alone. It is written from the mode's sign-off constraints as
timed on the routed level, with every port delay resolved to a number against
a reference register of the handed netlist, and a header line names the run
and the commit. The reference register differs between corners, so a file
must be read at its own corner. The top's flow-only margins and budget bounds
(``constraints/housefly_vce/hold_margins.sdc``) are not in them. Many
registers lie within a picosecond of the mean, and another session or timer
can pick another one, so each file names the register that sign-off timed in
that mode and corner. The flat run also takes sign-off's registers.
``make check-views`` times the top from the handed partition views and the
top's handed netlist, SPEF and SDC in every mode at the slow and fast corners
and compares with sign-off: 30 of 30 items pass, with setup and hold equal to
sign-off's within 1 fs in every mode at both corners, because sign-off too
times the top on the partition's Liberty views. What the views hide is the
partition's inside. In release 1.2 (run r22) the flat run read setup 0.45 ns
lower at the slow corner (1.058 ns, the partition's own worst path) and hold
6 ps lower at the fast corner. In run r31 it reads the top's setup (+0.485
ns against +0.484 ns), and its worst hold (+0.052 ns at the fast corner) lies
inside the partitions, on the write data of ``u_delta1``.


Outline and pins
================

The block is a 2:1 rectangle of 5,114 x 2,557 um (13,076,498 um2), and each
partition is 1,245.6 x 2,090.34 um (2,603,728 um2). The four partitions stand
in a row along the north side in R0, 29.76 to 30.24 um apart, and a strip of
446.46 um along the south side holds the top's logic and the two staging
SRAMs. Signals route on Metal2 to TopMetal2, and the partitions on Metal1 to
Metal5.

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
between Metal2 and Metal4. The LEF of the routed top is the reference for
every pin shape.

Keep-outs: the abstract closes every layer up to TopMetal2 over the whole
block, so the chip routes over it only on layers above TopMetal2 and places
nothing inside it. Inside, each partition's SRAMs have a halo of at least
20 um and the staging SRAMs one of 10 um. The SRAMs obstruct Metal1 to
Metal4.


Power and ground
================

The block's supply pins are TopMetal2 straps, VDD and VSS, 4 um wide at a
pitch of 75.6 um, running east to west over the whole block. There is no
ring, and the chip's grid must land on these straps from above. Inside, the
straps join each partition's TopMetal1 straps (its own supply pins, 4 um at
75.6 um), which reach Metal5 straps over the SRAMs' Metal4 supply pins and the
Metal1 rails. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are on VDD.

The specification allows a static drop of 3% per rail, and the drops of the
two levels add, so each level gets 1.5% (18 mV at 1.20 V) from its supply pins
down. The chip's grid above the TopMetal2 straps has its own budget. Sign-off
measured 0.049% in the partition and 0.123% in the top with the workload's activity, and our own BIST analysis of
the partition at most 0.077% on VDD and 0.035% on VSS with each SRAM under BIST in turn (typical corner,
estimates). BIST puts 11.65 mW into the SRAM under test and 14.35 mW into a
partition's four SRAMs, by their Liberty views.


Power
=====

On the sustained workload (functional mode, typical corner, 105.984 MHz) the
sign-off power check gives 13.381 mW for each partition and 7.931 mW for the
top's own logic, 61.46 mW for the whole block, against a goal of 74.0 mW.
That check undercounts the SRAMs' reads and writes, because it weighs their
enables as independent. With the reads and writes counted from the same
activity (``make check-macro-power``) the figures are 14.648 mW, 10.950 mW
and 69.54 mW. About 45% of the workload's cycles load
coefficient updates through the staging SRAMs, so a pure tone stream draws a
different figure, which was not measured. BIST puts about 11.65 mW into the
SRAM under test and 14.35 mW into a partition's four SRAMs, and the staging
pair is tested in parallel, by our own reading of the typical Liberty views
(estimates, see the specification's Power grid and IR drop).

All gating is inside the block and needs nothing from the chip. The block has
no power-down request, no retention and no wake-up latency: a gate opens in
the cycle in which its group has work, so a tone after any idle time is
precoded with the usual 20 cycles. With no tones, no updates and no BIST, the
lanes' stages, the SRAMs' read registers, every SRAM port and the BIST logic
stand still, while the clock trees, the free-running control registers and
the partition's ``coef_wr_ready``, which alternates in every idle cycle, keep
switching. The chip may stop ``clk`` and ``axi_aclk`` between resets only as
before: a reset needs its clock running for at least 3 cycles. The clock gates
and their enables are listed in the specification's Power section, and every
gate opens when ``scan_en`` is high.

Clocks
======

Both clock ports are at the south-west corner, where the chip's clock unit
sits. ``clk`` runs at 105.984 MHz (9.435 ns). ``axi_aclk`` runs at half that
and must rise on every second rising edge of ``clk``, with a fixed phase,
because the paths between the two domains are timed as synchronous paths and
have no synchronizer. In scan shift both run at 25 MHz.

The block distributes its own clock. A balanced trunk runs from the ``clk``
port along the strip to the four partition clock pins, and the top's registers
hang from the trunk's leaves, padded to the partitions' latency. The precoded
output registers hang 0.07 ns late on average at the slow corner and 0.02 ns
early at the fast corner, inside the 0.5 ns from the mean that sign-off allows
port registers. The ``axi_aclk`` trunk copies the core trunk's path as far as
the middle of the strip. The chip sees only the pin loads of the two clock
ports.

=========================================  ================  ==================  ==================
Item                                       Budget            Slow corner         Fast corner
=========================================  ================  ==================  ==================
clock port to each partition ``clk`` pin   1.8 ns            1.409 to 1.435 ns   0.672 to 0.690 ns
spread of the four entries                 0.1 ns            0.026 ns            0.018 ns
partition pin to its flops and SRAM        2.0 ns mean,      mean 1.840 to       mean 0.825 to
clock pins                                 spread 0.32 ns    1.846 ns, spread    0.828 ns, spread
                                                             0.309 ns            0.127 ns
insertion, every flop and SRAM clock pin   5.1 ns            3.542 ns            1.623 ns
window over all core-clock sinks           0.6 ns            0.484 ns            0.254 ns
top's share of the window                  0.23 ns           0.175 ns            0.127 ns
=========================================  ================  ==================  ==================

The clock report in the hand-off (``make check-clock``) lists, at each corner,
the arrival at the top's flops, the staging SRAM pins, and each partition's
flops and SRAM pins, the insertion by level, the window, the skew on timed
paths, and each partition's entry latency against its budget with its
margin. Its header names the sign-off runs and the commit.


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
in all four placements. Each budget is the top's share of the 9.435 ns period,
counted from the mean clock arrival at the partition's flops. An input may
change at the mean (minimum delay 0.0 ns). An output keeps its old value until
the mean, and a gather output until 0.05 ns after it (derived below).

=========  ====  ==========  ==========  ================================================
Group      Dir   Max delay   Min delay   Partition ports
=========  ====  ==========  ==========  ================================================
broadcast  in    5.19 ns     0.0 ns      ``tone_in_valid``, ``tone_in_index``,
                 (55%)                   ``tone_in_data``
gather     out   5.19 ns     -0.05 ns    ``tone_out_valid``, ``tone_out_data``
                 (55%)
write      in    4.72 ns     0.0 ns      ``coef_wr_valid``, ``coef_wr_addr``,
                 (50%)                   ``coef_wr_data``, ``mbist_start``, ``rst_n``
status     out   4.72 ns     0.0 ns      ``coef_wr_ready``, ``mbist_done``,
                 (50%)                   ``mbist_fail``
test       both  16 ns                   scan and test ports, in ``shift``
                 (40%)
=========  ====  ==========  ==========  ================================================

The splits were set before layout. The broadcast and the gather carry the
longest buffered wires, about 2.1 mm from the tone input registers in the
middle of the strip to the farthest tone pin and up to 4.5 mm from ``u_part0``
to the output registers at the east end, so they give the top 55%. The write
and status ports run from the write register, which also stands in the middle
of the strip, and are split evenly. The core reset reaches each partition's
``rst_n`` from a retiming register right under the pin. The partition's side of every
group is its port register at the pin, so it needs only that register's setup,
its short pin wire and the variation on its own clock, about 1.2 ns (13%) by
the flat run. The entry budget of 1.8 ns is the trunk of about 4.9 mm of
sg13g2_buf_16 stages at most 800 um apart, about 1.2 ns at the slow corner,
with room for the leaf buffers and the partition pin's load.

The gather's hold budget comes from the register behind each gather pin.
Every bit leaves an sg13g2_sdfrbp_1 at the pin through an output buffer, so it
cannot change before that register's clock, its clock-to-output delay and the
buffer have passed. On the routed partition at the fast corner (run r16,
``u_part3``, flat timing), the output registers' clock arrives 0.072 ns before
the mean of the partition's flops, the clock-to-output delay is 0.131 ns and
the buffer's 0.044 ns, so the earliest change is 0.103 ns after the mean. The
partition's own hold check adds the 0.05 ns hold uncertainty, which leaves
0.053 ns, and the budget is 0.05 ns. The partition's constraints give the
gather outputs a minimum output delay of -0.05 ns, so its sign-off fails if a
bit changes earlier, and ``make check-clock`` fails if the top needs a bit held
longer. The slow corner's delays are about three times larger.

The table gives the top's share as built in each placement: the latest
arrival at the partition's first cell after the partition's mean (inputs), or
the period less the time from that mean to the latest required arrival at
the top's first cell (outputs), and the hold figure, the earliest arrival
after the mean (inputs) or the latest time after the mean at which the top
still needs the old value (outputs). Values in ns, from ``make check-clock`` in run r31.

===========  ==========  ===============  ===============  ===============  ===============
Placement    Group       Share, slow      Hold, slow       Share, fast      Hold, fast
===========  ==========  ===============  ===============  ===============  ===============
``u_part0``  broadcast   3.760            +1.095           1.286            +0.353
``u_part0``  gather      3.208            -0.427           1.425            -0.175
``u_part0``  write       3.403            +0.492           1.137            +0.145
``u_part0``  status      3.125            -0.751           1.497            -0.305
``u_part1``  broadcast   2.980            +0.583           0.971            +0.158
``u_part1``  gather      2.290            -0.089           1.114            -0.049
``u_part1``  write       2.304            +0.603           0.759            +0.167
``u_part1``  status      2.643            -0.304           1.239            -0.128
``u_part2``  broadcast   2.742            +0.548           0.867            +0.136
``u_part2``  gather      3.113            -0.111           1.391            -0.076
``u_part2``  write       2.400            +0.569           0.785            +0.140
``u_part2``  status      2.722            -0.703           1.304            -0.304
``u_part3``  broadcast   3.718            +1.056           1.262            +0.345
``u_part3``  gather      2.931            -0.061           1.406            -0.042
``u_part3``  write       3.416            +1.145           1.153            +0.390
``u_part3``  status      2.841            -0.729           1.406            -0.318
===========  ==========  ===============  ===============  ===============  ===============

Every figure is within its budget in all four placements at both corners
(run r31). The least margin is 1.304 ns on the write group of ``u_part3`` at
the slow corner and 0.092 ns on the gather's hold of ``u_part3`` at the fast
corner. The flat run across both levels with extracted parasitics, in every
mode at both corners, checks the same paths end to end: its worst boundary
paths have 2.308 ns of setup at the slow corner (``u_part1``) and 0.076 ns of
hold at the fast corner (``u_part2``), and all 82 flat checks pass in run
r32, the ``scan_en`` checks of ``shift`` included.


Resets and the framer
=====================

``rst_n`` resets the core domain and ``axi_aresetn`` the register port. Both
are active low and asynchronous at the port, and each passes through a
two-flop synchronizer that samples it as data, so each needs its clock running
and a low pulse of at least 3 cycles of that clock. A reset of one domain
leaves the other working.

A power-up sequence:

#. Start both clocks, with ``axi_aclk`` rising on every second ``clk`` edge.
#. Hold ``rst_n`` and ``axi_aresetn`` low for at least 3 cycles of their
   clocks, and release them.
#. Wait for ``tone_in_ready`` (the third rising ``clk`` edge after ``rst_n``
   rises) before the framers send tone 0, and for STATUS.CORE_READY before
   software writes a command.
#. Run BIST, load the coefficients and enable the engine (*Housefly-VCE ports
   and registers*, section Software sequences).

What each reset does alone, and what a port access or a register write sees
in the first cycles after it ends, are in *Housefly-VCE ports and registers*,
section Resets. In short: ``tone_in_ready`` and ``upd_ready`` rise at the third
``clk`` edge after ``rst_n`` rises, the partitions leave reset one edge later,
a request offered earlier waits, and a command written while the core is in
reset is answered and lost.

The tone port carries no tone number, and the engine counts tones from 0 after
the core reset. The framers therefore keep these rules:

* After a core reset they send tone 0 of a symbol first, and only once
  ``tone_in_ready`` is high. A tone sent while it is low is ignored and not
  counted.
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
8p to 8p+7  partition p, its chains 0 to 7      ``clk``       330 or 329
32 to 34    the top's core-clock flops, west    ``clk``       333 each
            to east along the strip
35          the top's AXI-clock flops           ``axi_aclk``  90
==========  ==================================  ============  ===============

The lengths are from the floorplan and scan checks (``make check-floorplan
check-floorplan-top check-floorplan-routed``, run r31). No chain is longer
than 600 flops, and none mixes clocks. Every flop is a scan flop except the first stage of each reset
synchronizer. Chains are stitched by location, and the hand-off's chain lists
give every flop with its chain and position. Each chain ends in a buffer at
its ``scan_out`` pin.

The procedure: hold ``test_mode`` at 1, which bypasses both reset
synchronizers so that the resets come straight from their ports; hold the
clocks while a reset changes; set ``scan_en`` to 1 and shift at up to 25 MHz;
set ``scan_en`` to 0 for capture, which is timed in the functional mode.
``scan_en`` is also the test enable of every clock gate, and the ``shift``
mode times it from the port to every scan flop and clock gate against its
budget. Leave test mode with
``rst_n`` and ``axi_aresetn`` low, and hold them low for at least 3 cycles of
their clocks after ``test_mode`` falls: a scan load leaves the synchronizers
and the partitions' reset retiming registers at any value, and the reset
brings them back together before any partition leaves reset. Our own shift
simulation (``make check-scan-part check-scan-top``) runs on the handed
netlists of both levels with the handed chain lists. It passes a pattern
through every chain and checks that every listed flop holds its bit at its
listed position, so a chain list that does not match the netlist fails. The
four-state reset simulation (``make check-reset-x``) runs on the same
netlists. Fill and decap cells have no signal pins and are not in the
netlists, and the antenna diodes are simulated by the kit's empty models.


Memory BIST
===========

The BIST controller in the top tests all 18 SRAMs with March C- and is run
from the register port alone, with COMMAND.BIST_START. It takes 41,021
``clk`` cycles (0.387 ms) from the write to BIST_DONE, drops tones and holds
``upd_ready`` low while it runs. STATUS.BIST_DONE then shows the end and
BIST_FAIL has one bit per macro. BIST leaves every macro holding zeros and
the update queue empty, so the coefficients must be loaded again. Each collar
tests its macros one after another. The sequence is in *Housefly-VCE ports
and registers*, section Running BIST.


What is not checked
===================

The SRAMs are black boxes for DRC and LVS at both levels: sign-off checks
their abstracts and pins, not their insides, and the kit's own views are
taken as they are. Sign-off's DRC does not check density, and the block has
no fill of its own. Equivalence is proved with ``scan_en`` at 0. The IR drop
under BIST rests on the typical views alone and is an estimate. The sign-off
power check undercounts the SRAMs' reads and writes (see Power), so the
counted figure stands beside it, and neither covers glitches or a pure tone
stream.


Status
======

Release 1.3.2, commit b407681, is signed off. ``make signoff`` from a fresh
clone with an empty build folder (run r32) gave SIGNOFF PASS for
``vce_partition`` and ``housefly_vce``, the power goal and the record
included, every one of our own checks passed and the run exited 0, ``make
handoff`` and ``make check-views`` passed on it, and the checkout stayed
clean. ``signoff/pending`` is empty. Releases 1.3.1 (commit c0594d7, run r30)
and 1.3 (commit 092209b, run r27) are signed off too.

Release 1.2, commit dcbab43 (see *Housefly-VCE release notes*), is signed
off: ``make signoff`` from a clean checkout with an empty build folder (run
r23, which reproduced the figures of the candidate run r22) gave SIGNOFF PASS
for ``vce_partition`` and ``housefly_vce``, the power goal included, every one
of our own checks passed and the run exited 0, and ``signoff/pending`` is
empty. Its ports, registers, budgets and outline are those of release 1.1,
commit 0b6c36b, which is signed off too. Release 1.0 was not signed off,
because three port budget figures failed. The README gives the figures and
the commit of the run.
