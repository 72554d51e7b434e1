===============================
Housefly-VCE release notes
===============================

Release 1.3.2
=============

Release 1.3.2 is commit b407681, and it is signed off at both levels. It mends
two faults of release 1.3.1, and both levels are laid out again by their own
flows. ``make signoff`` from a fresh clone of that commit with an empty build
folder (run r32) gave SIGNOFF PASS for ``vce_partition`` and ``housefly_vce``,
every one of our own checks passed, and the run exited 0. ``make handoff`` and
``make check-views`` passed on it, and ``git status`` was empty after all
three. The commits after b407681 add only run records and documents.

Changes since release 1.3.1
---------------------------

* BIST_START sets RESYNC at the edge that ends its cycle R, so STATUS.RESYNC
  reads 1 from cycle R + 1. When the framers paused across BIST, no tone was
  dropped, RESYNC stayed 0, and the rest of the interrupted group was
  precoded on the running values from before BIST, with nonzero outputs. Now
  tones up to the next multiple of 32 are dropped with RESYNC_DROP and the
  outputs are zero until the coefficients are loaded again. The bench run
  ``bist_pause`` covers it (k = 10, 3 and 28), and the reference model and the
  bench's own reference follow the rule.
* ``shift`` times ``scan_en`` as data at both levels. ``test_mode`` stays at 1
  and ``scan_en`` is no longer a constant, so its 16 ns budget constrains the
  paths to the 11,791 scan enable pins of the flops and clock gates and the
  partitions' pins. The timing views of both levels carry its checks, and the
  flat run checks that every enable pin is timed from the port.
* Release 1.3's RTL, model and testbench are in ``rtl/``, ``model/`` and
  ``tb/``. The new ``shift`` constraints move the flows' repair, so release
  1.2's top could no longer be rebuilt as the start of a function ECO. Both
  levels are laid out by their flows, with the outline, every pin and the
  partitions' macros as in release 1.3.1. The function ECO's files stay in the
  tree outside the build and run at commit c0594d7.
* The forced gather mismatch is ``make bench-gather-mismatch`` and the
  routed floorplan check ``make check-floorplan-routed``.

Figures
-------

The figures are those of run r32, which repeated run r31 (commit d85e638, the
same design files and flows) to the digits recorded.

=============================================  ==================  ==================
Figure                                         ``vce_partition``   ``housefly_vce``
=============================================  ==================  ==================
sign-off verdict                               PASS (30)           PASS (31)
setup slack, slow corner                       +1.030 ns           +0.484 ns
hold slack, fast corner                        +0.051 ns           +0.082 ns (flat
                                                                   +0.052 ns)
``scan_en`` in ``shift``, setup slow and hold  18.739, 0.105 ns    12.243, 0.175 ns
fast                                                               (flat 12.099,
                                                                   0.176 ns)
flat timing, clock report, budgets                                 82, 58 and 56
                                                                   passed
least budget margins, setup and hold                               1.304, 0.092 ns
power, power check and SRAMs counted           13.381, 14.648 mW   61.46, 69.54 mW
                                                                   whole
placed cells                                   16,350              9,149 own
bench runs, coverage (lines, branches)         99.7%, 98.6%        11 runs, 99.9%,
                                                                   98.6%
mutants caught                                 93.3%               96.7%
=============================================  ==================  ==================


Release 1.3.1
=============

Release 1.3.1 is commit c0594d7, and it is signed off at both levels. It
hands off release 1.3's layout again from a clean checkout and answers the
questions that release 1.3 left open. The layout is that of release 1.3: the
top's DEF has run r27's digest, the partition's GDS has release 1.2's, and no
cell changed.
``make signoff`` from a fresh clone of that commit with an empty build folder
(run r30) gave SIGNOFF PASS for ``vce_partition`` (30 passed) and for the
ECO's top (32 passed), every one of our own checks passed, and the run
exited 0. ``make handoff`` and ``make check-views`` passed on it, and ``git
status`` was empty after all three, so every handed file's header and the
manifest name the commit alone. An earlier release run (r29, commit
104e6b8) passed as well, but its hand-off SDC named other reference
registers than sign-off had timed, which commit c0594d7 mends. The commits
after c0594d7 add only run records and documents.

Changes since release 1.3
-------------------------

* ``make signoff`` no longer rewrites ``runs/signoff.csv``. The sign-off
  command holds each level's main figures to that record within 2%, and
  ``make signoff SIGNOFF_RECORD=--record`` renews it. The README says how a
  release run is made.
* Flat timing (``make check-flat``) sets every port delay against the
  reference register that the top's sign-off chose for the same mode and
  corner. It used to take the register nearest the mean arrival of the flat
  design, and for release 1.3 that was a partition register whose clock
  shares four trunk buffers with ``upd_ready``'s register, which raised the
  port's hold slack by 0.034 ns through pessimism removal (run r28). The
  flat worst hold is now +0.047 ns at ``upd_ready``, where it read +0.049 ns
  on another path, and no path misses.
* The hand-off SDC names the reference registers that sign-off timed. Its
  own session had picked other registers near the mean, and so had release
  1.3's files. One procedure (``flow/common/port_references.tcl``) serves
  the hand-off and the flat run.
* The top's GDS is written without dates, so that a rebuild of the same
  layout gives the same bytes.
* The top's floorplan and scan check also runs on the ECO's routed DEF and
  chain list (``make check-floorplan-eco``), and checks the keep-out round
  every block at both stages.
* The ECO's testbench adds the run ``full_scale_events`` (full-scale tones
  next to cycle R of BIST_START, and ``rst_n`` in every phase of a FULL_SCALE
  clear), and ``make eco-gather-mismatch`` forces a gather mismatch inside
  the testbench. ``make eco-bench-one-lane`` runs the one-lane build of the
  ECO's RTL, which the specification had named through a variable that the
  frozen testbench makefile ignores. ``make signoff`` runs both.

Figures
-------

The figures are those of run r30. Every sign-off figure equals release 1.3's
(run r27) to the digits recorded.

=============================================  ==================  ==================
Figure                                         ``vce_partition``   ``housefly_vce``
=============================================  ==================  ==================
sign-off verdict                               PASS (30)           PASS (32)
ECO against release 1.2 (frozen check)                             363 cells added,
                                                                   0 removed, 0
                                                                   resized, 0 moved,
                                                                   724 nets routed
                                                                   again
setup slack, slow corner                       +0.905 ns           +0.432 ns
hold slack, fast corner                        +0.047 ns           +0.049 ns (flat
                                                                   +0.047 ns)
flat timing, clock report, budgets                                 78, 58 and 56
                                                                   passed
least budget margins, setup and hold                               0.640, 0.081 ns
floorplan and scan checks                      17                  13 (placed), 14
                                                                   (routed)
power, power check and SRAMs counted           13.442, 14.715 mW   61.79, 69.90 mW
                                                                   whole
bench runs, coverage (lines, branches)         99.7%, 98.6%        10 runs, 99.9%,
                                                                   98.6%
mutants caught                                 93.3%               96.7%
=============================================  ==================  ==================

The top's DEF has release 1.3's digest (``372aa1ea...``), and the partition's
GDS release 1.2's. The top's GDS has the content of run r28's, whose file
still carried write dates. The survivors and their reasons are those of release
1.3, and the README now shows from a cycle log why no port can show mutant 2
of the top.

Release 1.3
===========

Release 1.3 is commit 092209b, and it is signed off at both levels. It adds
the register FULL_SCALE to the top by a functional ECO on the routed top of
release 1.2, and leaves the partition as it was. ``make signoff`` from a clean
checkout of that commit with an empty build folder (run r27) gave SIGNOFF PASS
for ``vce_partition`` (29 passed) and for the ECO's top (31 passed, DRC, LVS,
the frozen layout and the power goal included), every one of our own checks
passed, and the run exited 0. ``make handoff`` and ``make check-views`` passed
on it. The earlier run r26, at commit 721c582 with the same design files, had
failed only the counted power check's rounding tolerance, which commit
cd5da53 mended. The commits after 092209b add only run records and
documents.

Changes since release 1.2
-------------------------

* FULL_SCALE at ``0x02C`` (RW1C, reset 0, core domain): bit l is set at the
  edge after a precoded output whose line l has its real or imaginary part
  at -32,768 or +32,767, and a write of 1 to the bit clears it. A full-scale
  output in the cycle of the clear leaves the bit set. ``rst_n`` clears the
  register and ``axi_aresetn`` alone does not. Reads and writes of ``0x02C``
  now answer OKAY. The rules are in *Housefly-VCE ports and registers*.
* The unit ``vce_full_scale`` (32 detectors on the output register, eight
  flags and one register that holds the write for a cycle) and the register
  file's decode of ``0x02C``. The RTL of release 1.2 is kept as it was, and the
  change is the patch ``eco/full_scale_rtl.patch``.
* The ECO stage ``flow/housefly_vce/eco_function.tcl`` adds the new cells to
  the routed top of release 1.2, which the unchanged flow rebuilds, and
  routes only the nets it touches. Sign-off judges the result with
  ``signoff/housefly_vce_eco.toml``, whose ``[frozen]`` table holds placement,
  pins, pin order and outline to release 1.2.
* The testbench patch ``eco/full_scale_bench.patch`` adds FULL_SCALE to the
  runs and checks it against the bench's own model in every run. Its SRAM
  models count no BIST run in the first 16 clock edges, where a random start
  state can toggle ``A_BIST_EN`` before the core reset has reached the
  partitions. The reference model computes FULL_SCALE too.
* ``make check-port-traces`` compares with release 1.2, ``make check-base``
  holds the rebuilt release 1.2 top and the partition's views to release
  1.2's digests, and CI runs the new top's function sign-off and its early
  sign-off on its synthesized netlist.
* ``make check-macro-power`` allows a difference of 1e-5 between an SRAM's
  enable duties, which the activity gives to six digits. A read cycle is a
  duty of about 4e-4.

Figures
-------

The figures are those of run r27. The ECO's layout is the same as in runs
r25 and r26 (same DEF digest), and the partition's layout and views are those
of release 1.2.

=============================================  ==================  ==================
Figure                                         ``vce_partition``   ``housefly_vce``
=============================================  ==================  ==================
sign-off verdict                               PASS (29)           PASS (31)
ECO against release 1.2 (frozen check)                             363 cells added,
                                                                   0 removed, 0
                                                                   resized, 0 moved,
                                                                   724 nets routed
                                                                   again
power, sustained workload, power check         13.442 mW           8.02 mW own,
                                                                   61.79 mW whole
power with the SRAMs counted                   14.715 mW           11.04 mW own,
                                                                   69.90 mW whole
setup slack, slow corner                       +0.905 ns           +0.432 ns
hold slack, fast corner                        +0.047 ns           +0.049 ns
hold buffers and delay cells, cell area        2.58%               6.38% (2.96%
                                                                   whole design)
flat timing, clock report, budgets                                 72, 56 and 56
                                                                   passed
core clock window, slow and fast                                   0.460, 0.223 ns
chain 34                                                           339 flops
port traces against release 1.2                                    8 of 9 runs
                                                                   identical, one
                                                                   equal but for
                                                                   ``0x02C``
mutants caught                                 93.3%               96.7%
=============================================  ==================  ==================

Not run for this release: a gather mismatch with a full-scale output (it
cannot be caused from the ports), a full-scale tone in the cycle before
BIST_START, and a reset that takes effect while a FULL_SCALE write is being
performed. These rest on the review. The hand-off's partition views equal
those of release 1.2's rebuild (run r24) byte for byte in the GDS and apart
from the header line and the SPEF's date line in the other files.

Release 1.2
===========

Release 1.2 is commit dcbab43, and it is signed off at both levels. It takes
power out of the design and keeps its function, throughput, latency, clocks
and outline. ``make signoff`` from a clean checkout of that commit with an
empty build folder (run r23) gave SIGNOFF PASS for ``vce_partition`` (29
passed) and ``housefly_vce`` (30 passed, the power goal included), every one
of our own checks passed, and the run exited 0. ``make handoff`` and ``make
check-views`` passed on it. The figures below are those of the candidate run
r22 at commit 29b2e8a, which r23 reproduced exactly; the two commits differ
in documents, run records, pictures and a comment in the Makefile. The
commits after dcbab43 add only documents and run records.

Changes since release 1.1
-------------------------

* Clock gates on the 64-bit read register of every SRAM wrapper, opened by
  a registered read strobe of either port, so the register loads only at the
  edge after a read and holds the same word as before. It holds zero from
  reset until the first read, where release 1.1 showed the macro's output.
* Clock gates on the MAC lanes' partial product, product and complex sum
  stages, opened by the valid of the column that enters each stage.
* Clock gates on the five BIST collars' sequence registers and on the BIST
  controller, opened while BIST runs or starts and while the reset is
  asserted.
* Every SRAM port holds its write and read enables low while it is disabled,
  and ``A_BIST_EN`` rises only while the wrapper's select holds the functional
  port off and the collar's active and select vectors agree on one macro.
* The tone data is ANDed with ``tone_in_valid`` in gates placed at the west
  pins, so the 2 mm of wire to the input register bank switches only for a
  tone.
* The partition's clock tree is built to a skew limit of 0.05 ns, and an entry
  buffer goes in only where it fits the 2.0 ns budget (now none).
* The top's ECO buffers register outputs over 0.27 pF on the extracted
  wires, as it does for slew.
* New checks of our own: ``make check-port-traces`` compares every top-level
  port in every clk cycle of every bench run with release 1.1, and ``make
  check-macro-power`` counts the SRAMs' reads and writes that the power check
  undercounts and holds the whole design to the goal. Both run in ``make
  signoff``.

No port, register, timing budget, outline or testbench file changed. The
port traces of all nine bench runs are identical to those of release 1.1.

Figures of run r22
------------------

=============================================  ==================  ==================
Figure                                         ``vce_partition``   ``housefly_vce``
=============================================  ==================  ==================
sign-off verdict                               PASS (29)           PASS (30)
power, sustained workload, power check         13.442 mW           7.998 mW own,
                                                                   61.76 mW whole
power with the SRAMs counted                   14.715 mW           11.024 mW own,
                                                                   69.88 mW whole
setup slack, slow corner                       +0.905 ns           +0.433 ns
hold slack, fast corner                        +0.047 ns           +0.086 ns
placed cells                                   16,299              8,932 (74,128
                                                                   flat)
hold buffers and delay cells, cell area        2.58%               6.60% (2.97%
                                                                   whole design)
utilization                                    54.18%
static IR drop, workload                       0.051%              0.088%
mutants caught                                 93.3%               96.7%
flat timing, clock report, budgets                                 72, 56 and 56
                                                                   passed
core clock window, slow and fast                                   0.460, 0.223 ns
port traces against release 1.1                                    9 of 9 runs
                                                                   identical
=============================================  ==================  ==================

Not run for this release: a tone stream without the workload's update phase,
so no power figure for pure tone traffic exists, and no whole-chip power
under BIST; the BIST figures in the integration notes are worked from the
Liberty views by hand.

Release 1.1
===========

Release 1.1 is commit 0b6c36b, and it is signed off at both levels. ``make
signoff`` from a clean checkout of that commit with an empty build folder (run
r19) gave SIGNOFF PASS for ``vce_partition`` (29 passed) and ``housefly_vce``
(30 passed), every one of our own checks passed, and the run exited 0. ``make
handoff`` and ``make check-views`` passed on it. The figures below are those
of the candidate run r18 at commit 5d30dc5, which r19 reproduced exactly; the
two commits differ in two bench cases and the interface document. The
commits after 0b6c36b add only documents and run records.

Changes since release 1.0
-------------------------

* The core reset reaches each partition through a retiming register at its
  ``rst_n`` pin (``vce_reset_stage``). The partitions enter and leave reset
  together, one cycle after the top's own logic, so after a core reset every
  partition's ``coef_wr_ready`` is first high one cycle later and a word
  offered in the first cycle U of ``upd_ready`` is taken in U + 5
  (*Housefly-VCE ports and registers*, section Resets).
* The tone input registers and the update unit's write register stand as
  banks in the middle of the strip, midway between the partitions' pins,
  instead of by the pins that feed them. The tone input registers no longer
  hang early in the clock tree, and the gather registers hang 0.08 ns late
  (was 0.12 ns).
* The gather outputs of the partition promise their old value until 0.05 ns
  after the mean clock arrival, derived from the register at each gather pin,
  and the partition's constraints and sign-off check it. The broadcast's
  minimum delay is 0.0 ns again.
* The top's repair gets the partition port budgets themselves: bounds on the
  broadcast and write paths and arrival times on the partitions' output pins.
* The scan shift and four-state reset simulations run on the routed netlists
  that are handed off, at both levels. The shift simulation checks every
  listed flop's position.
* Every handed text file carries only the project's header (sign-off run and
  commit), and the hand-off fails on a file that names a tool.
* The testbench checks the first cycles after a core reset under the new
  timing and core resets that meet a word offered and not yet taken, and, in
  its own build, that the four partitions' resets are equal and follow the
  synchronizer by one cycle and that no write port is offered a word while
  the top's core logic is in reset.

Figures of run r18
------------------

============================================  ==================  ==================
Figure                                        ``vce_partition``   ``housefly_vce``
============================================  ==================  ==================
sign-off verdict                              PASS (29)           PASS (30)
setup slack, slow corner                      +1.026 ns           +1.306 ns
hold slack, fast corner                       +0.064 ns           +0.079 ns
placed cells                                  16,577              8,258 (74,566
                                                                  flat)
hold buffers and delay cells, cell area       3.20%               7.17% (3.57%
                                                                  whole design)
static IR drop, workload                      0.046%              0.062%
mutants caught                                96.7%               96.7%
============================================  ==================  ==================

Flat timing across both levels passes in every mode at both corners (setup
+1.051 ns, hold +0.055 ns). All 56 partition port budget figures pass in the
four placements at both corners, the least margin 0.76 ns of setup (status,
``u_part3``) and 0.097 ns of hold (gather, ``u_part2``). Insertion is
3.567 ns, and the window over all core-clock sinks of both levels 0.493 ns
(slow) and 0.238 ns (fast) against 0.6 ns. The tone interval is 8 cycles and
the latency 20 cycles in every run.

Open and not run
----------------

``signoff/pending`` is empty. Two mutants survive, neither visible at the
ports: one in the partition's BIST collar (runs/r16) and one in the top's
update unit (runs/r19). Sign-off's DRC does not check
density, and no fill is added. The SRAMs are black boxes for DRC and LVS.
Equivalence is proved with ``scan_en`` at 0. The IR drop under BIST rests on
the typical views alone and is an estimate. No silicon exists.


Release 1.0
===========

Release 1.0 is the downstream vectoring precoder engine ``housefly_vce`` on
IHP SG13G2 at 105.984 MHz: four placements of the hardened partition
``vce_partition`` (two victim lines and four 1024x64 SRAMs each) over a strip
with the tone broadcast, the output gather, the update queue with two 256x64
SRAMs, the AXI4-Lite registers and the memory BIST controller. Release 1.0 is
commit 2a63ebc. Its build inputs are those of commit 6d942ff, on which the
release run r16 was made; commit 2a63ebc adds only documents, run records,
pictures and the tools README.

Release 1.0 is not signed off. Run r16 gave SIGNOFF PASS at both levels, but
``make signoff`` exited 2, because the clock check (``make check-clock``)
failed on three partition port budget figures (see Open below), and the
specification signs a design off only when one such run gives SIGNOFF PASS at
every level and every one of our own checks passes.

Contents
--------

* RTL at full size (two lanes), frozen at commit e1d8bc7 with one later change:
  STATUS.WRITES_IDLE counts a word held in a partition's write register.
* The self-checking testbench with nine runs, including a BIST run against
  faults in its own SRAM models, and the reference model.
* Constraints in three modes at both levels, and the flows from synthesis to
  GDS with scan, clock trees, routing and the ECO stage.
* Hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty at
  slow, typical and fast, routed netlists, SPEF at three corners, one
  stand-alone SDC per mode and corner, the scan chain lists, the clock report
  and a manifest with the digest of every file. *Housefly-VCE integration
  notes* describe them.

Figures of run r16
------------------

============================================  ==================  ==================
Figure                                        ``vce_partition``   ``housefly_vce``
============================================  ==================  ==================
sign-off verdict                              PASS (29)           PASS (30)
setup slack, slow corner                      +1.059 ns           +1.512 ns
hold slack, fast corner                       +0.038 ns           +0.044 ns
placed cells                                  16,643              8,449 (75,021
                                                                  flat)
hold buffers and delay cells, cell area       3.20%               8.44% (3.70%
                                                                  whole design)
static IR drop, workload                      0.046%              0.055%
============================================  ==================  ==================

Flat timing across both levels passes in every mode at both corners (setup
+1.058 ns, hold +0.038 ns). Insertion is 3.592 ns against 5.1 ns, and the
window over all core-clock sinks of both levels 0.524 ns (slow) and 0.235 ns
(fast) against 0.6 ns. The tone interval is 8 cycles and the latency 20
cycles in every run. BIST takes exactly 41,021 cycles.

Changes since the first signed-off build (run r13)
--------------------------------------------------

* The top's hold cells fell from 17.3% to 8.44% of its cell area: its tone
  port registers are clocked off the mean, the boundary margins come from the
  flat run, and the repairs time the ports from a flop (runs/r14).
* The clock window is split between the levels (partition 0.32 ns, top
  0.23 ns, 0.05 ns free), and the clock check measures every partition port
  budget in every placement (runs/r15).
* WRITES_IDLE counts a word held in a partition, and the interface document
  gives the first cycles after each reset and the exact BIST length.
* The testbench kills the BIST mutants that survived r13, except one that no
  port can see.
* The BIST IR check reads the kit's layer resistances and fails on an
  unannotated net or a pin off the grid. The BIST power of a 1024x64 SRAM is
  11.70 mW by its Liberty view, not the 12.5 mW of the datasheet's access
  power.
* The ECO stage mends slew on the routed top.

Open
----

``signoff/pending`` holds one row, ``partition_port_budgets``: at ``u_part3``
the top's share of the broadcast is 5.238 ns of 5.19 ns and of the write
group 5.213 ns of 4.72 ns at the slow corner, and the gather needs its bits
held 5 ps past the partition's mean at the fast corner. The flat run closes
these paths with at least 1.6 ns of setup and 0.13 ns of hold. Three attempts
are recorded in runs/r15.

Not run
-------

Sign-off's DRC does not check density, and no fill is added. The SRAMs are
black boxes for DRC and LVS. Equivalence is proved with ``scan_en`` at 0. The
IR drop under BIST rests on the typical views alone and is an estimate.
Glitch power is not counted. No silicon exists.
