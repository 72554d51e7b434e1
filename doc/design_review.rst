==========================
Housefly-VCE design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second review of the plan and the requirements added S1 to S5. Each
row below changed the design as its fix says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The index advanced only on processed tones. Enabling the engine while
       the framer is at tone 1,000, or one tone arriving 7 cycles after the
       last, moves all later tones onto other tones' coefficients for
       good.
     - high
     - The index advances on every tone taken, processed or dropped, from 0
       after core reset, and wraps after N_work - 1. RESTART realigns it. No
       tone number is added to the port.
     - ``drops_and_realign`` (enable in mid-symbol, an early tone,
       RESTART), ``bist`` (BIST under traffic)
   * - R2
     - From the top's input register (edge 0) to its output register (edge
       19) looks like 19 cycles with one to spare, but ``tone_out_valid`` is
       high 20 cycles after ``tone_in_valid``. Spending the spare cycle gives
       21.
     - medium
     - Latency is counted port to port and is exactly 20 cycles. The schedule
       has no spare cycle.
     - every bench run measures each tone's latency and prints
       ``FIGURE latency_cycles`` (20 in every run of ``make bench``)
   * - R3
     - With ``LANES`` = 1 and tones 8.6 cycles apart, every second tone is
       dropped and tone 2j is precoded with tone j's coefficients. The latency
       goal, written for two lanes, would also fail the fallback's 28 cycles.
     - medium
     - With one lane, tones are at least 16 cycles apart, N is at most 1,536
       and the latency is 28 cycles. The latency goal is 12 cycles plus the
       measured interval. The 8-cycle interval stays the target, and a
       one-lane build would miss it as a listed miss.
     - ``make bench-one-lane`` (latency 28)
   * - R4
     - A tone taken one cycle before BIST starts has its delta and base reads
       at the next edges, in the cycle next to an ``A_BIST_EN`` change, where
       the macro forbids any access. A wrong output leaves marked valid. An
       update write or a staging push next to either change fails the same
       way.
     - high
     - BIST entry stops tones and updates, drains the pipeline and the write
       slots, holds both memory enables low for one cycle, and only then
       raises ``A_BIST_EN``. Exit is the mirror image, and BIST_DONE comes
       after it.
     - ``bist``, and the wrappers' assertion against an access next to an
       ``A_BIST_EN`` change, which every bench run carries
   * - R5
     - The register file cleared asynchronously on ``axi_aresetn``. A
       ``clk`` edge between the clearing of N[11] and N[10] (3,072 becoming
       1,024) wraps the index early, so an AXI reset alone disturbs the core.
     - medium
     - Every register whose output crosses to the other domain is reset from
       its own domain's synchronizer, so it changes only on its own clock
       edge and the crossing stays timed.
     - ``axi_reset``, ``core_reset``
   * - R6
     - The macro's Liberty gives ``A_BIST_EN`` no arc or check at any corner.
       Case analysis there changes no path, the ``bist`` mode times exactly
       what ``func`` does, and the sign-off check of exceptions fails on it.
     - medium
     - Case analysis goes on the wrapper's BIST select register, which forces
       ``A_MEN`` low in ``bist`` and ``A_BIST_MEN`` low in ``func``.
     - the early sign-off of both levels in CI (``make part-early``,
       ``make top-early``), and the partition's timing in ``bist``, where the
       BIST ports' hold checks appear (runs/r05)
   * - R7
     - With N = 1 every tone is a group's first tone, the base table is read
       in all eight cycles, a base-table update never gets a slot, and the
       in-order queue blocks every partition. N = 0 or above 3,072 lets the
       index reach codes that select the base table as a delta bank.
     - medium
     - N takes 32 to 3,072 (1,536 with one lane). Other writes get SLVERR and
       leave N unchanged. The index wraps at N_work - 1 or above.
     - ``registers`` (N = 0, 31 and 3,073 refused, 32 and 3,072
       taken), ``queue`` (tones at N = 32 and at N = 3,072)
   * - R8
     - In a 0.3 mm strip the staging macros, their halos and their register
       band leave 80 to 100 um of height where the buses pass. That is about
       400 Metal3 and Metal5 tracks for 400 to 600 bus wires, before local
       routing and the router's layer adjustments.
     - high
     - The strip is at least 0.40 mm. The 2:1 die makes it 448.98 um at the
       first placement and 446.46 um with the frozen partition outline. The
       staging macros stand in the western part, away from the middle, and
       buses may cross them on Metal5 and TopMetal2. The broadcast and the
       gather are one trunk per bit.
     - runs/r03, the top's first global route, with about 450 wires past
       the middle, a third of the usable tracks there
   * - R9
     - The top's trunk and padded branches leave about 3.7 ns of clock
       unshared between a top register and a partition register. At 5% OCV
       that costs 0.37 ns of hold on every boundary path in all four
       placements, and the budgets left it out. With 0.2 ns of skew a 0.3 mm
       broadcast wire to the nearest partition misses hold, and only the flat
       run shows it.
     - medium
     - Boundary hold is fixed on the top side, and the top's registers hang
       from the trunk leaf of their nearest partition. The top's flow times
       its own share of the variation. Its repair adds 0.08 ns on paths into
       a partition, the largest error of the partition's views and of the
       top's wire estimate that the flat run measured, and nothing on paths
       out of a partition, which the flat run reads better than the views
       (earlier 0.72 ns and then 0.21 ns, which padded most of the top's
       ports).
     - runs/r05 for the partition's side; ``make check-flat``, flat timing
       across both levels with extracted parasitics in every mode at the
       slow and fast corners, which lists the boundary paths of each
       placement (runs/r10, r11, r13 and r14)
   * - R10
     - March C- on all 18 macros at once draws about 215 mW of macro power at
       the typical corner, about 28 times what the workload puts into the
       macro rows, and the drop was analyzed only with the workload.
     - medium
     - Each collar tests its macros one after another (14.67 mW per
       partition by the Liberty), and the static IR analysis is repeated
       with BIST activity.
     - ``make check-ir-bist``, the partition's static drop with each macro
       under BIST in turn, at most 0.077% of 1.20 V against the partition's
       1.5% (an estimate on the typical corner, runs/r14)
   * - S1
     - Tone 40 arrives 7 cycles after tone 39 and is dropped. Its deltas are
       never added, so tones 41 to 63 run on coefficients that miss them, and
       their outputs are wrong though marked valid. The same happens after
       BIST, which zeroes the macros under the running values.
     - high
     - After any dropped tone, tones are dropped until one whose index is a
       multiple of 32, which reloads all coefficients from their bases
       (RESYNC). BIST_START sets RESYNC too, so the rule also holds when no
       tone comes while BIST runs.
     - ``drops_and_realign``, and ``bist_pause`` (framers paused across
       BIST, resuming in mid-group)
   * - S2
     - ``rst_n`` falls 0.3 ns after a ``clk`` edge at which ``u_delta1`` is
       written. With asynchronous assertion the flops driving its address and
       data clear inside the macro's 1 ns input hold, and the write lands on
       the wrong word or with the wrong data. Registers read by the other
       domain also clear at moments that no timing check covers.
     - medium
     - The reset synchronizers sample the reset as data, so assertion and
       release both happen on a clock edge and are timed. The reset needs a
       running clock and a pulse of at least 3 cycles.
     - ``core_reset`` (a reset while words are written), the partition's
       sign-off, which times ``rst_n`` with the write budget (runs/r08), and
       the flat timing run for the reset paths (planned)
   * - S3
     - Software changes group 5's bases and deltas while tones run. Tone 165
       adds its new delta to a running value built from the old base and the
       old deltas of tones 160 to 164, so the rest of the group follows
       neither the old nor the new coefficients.
     - high
     - The UPD_RELEASE register holds a batch until a chosen tone index
       enters, so a group's change lands between two passes of that group.
     - ``queue`` (a batch held until tone 32)
   * - S4
     - Software lowers N from 3,072 to 2,048 while the index is 2,500. The
       index wraps at once, the framer's tone 2,501 gets index 0, and every
       later tone is misaligned until RESTART or a reset.
     - medium
     - N_work, the working copy of TONE_COUNT, follows it only while the
       index is 0 and is held from the index-0 tone until the next wrap.
     - ``registers`` (N lowered from 96 to 64 while tones run)
   * - S5
     - The framer sends tone 0 in the cycle after the core reset is released
       at the port, while the synchronizer still holds the input register in
       reset. Tone 0 is lost without being counted, tone 1 gets index 0, and
       every later tone is off by one.
     - medium
     - The new output ``tone_in_ready`` is high when the core domain is out of
       reset, and a tone counts only when valid and ready are both high.
       Framers send tone 0 only once it is high.
     - ``core_reset`` (a tone in the first cycle that ``tone_in_ready`` is
       high)
   * - S6
     - A word taken by a partition waits in its write register while tones
       read the same macro. STATUS.WRITES_IDLE did not count it, so software
       could poll WRITES_IDLE = 1, send a tone, and the tone read the old
       coefficient.
     - medium
     - The top counts a word as held from the cycle the partition takes it
       until the partition's ``coef_wr_ready`` is high again, which it
       raises only after the write. WRITES_IDLE includes it.
     - ``queue`` (a word stalled behind base reads, WRITES_IDLE polled, the
       next tone checked)

Review of release 1.1
=====================

Release 1.1 changes the architecture in two places: the core reset reaches
each partition through a retiming register at its pin, and the tone input
registers and the update unit's write register stand in the middle of the
strip. A reviewer who had no part in the change got the specification, the
interface document and the change itself, and worked through each reset alone
and in mid-traffic, an access in the first cycle after each reset, entry to
and exit from BIST and scan shift, and the farthest placements at both
corners. The first row is the failing case that started the change, the rest
are the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The farthest placement, ``u_part3``, at the slow corner: the
       broadcast left registers at the west pins and took 5.238 ns of its
       5.19 ns budget over 4.3 mm, and the core reset reached its ``rst_n``
       through one net from the synchronizer, 5.213 ns of 4.72 ns. At the
       fast corner the top needed the gather bits held 5 ps past the mean
       against a budget of 0.0 ns.
     - high
     - A retiming register per partition at its ``rst_n`` pin; the tone
       input and write registers placed midway between the partitions'
       pins; the gather's hold budget derived from the register at each
       gather pin (0.05 ns); the repair given the budgets themselves.
     - ``make check-clock``, 56 of 56 budget figures (runs r17, r18)
   * - C2
     - With synthesis free to merge equal registers, the four retiming
       registers, which share their input and clock, become one, and one
       register drives the reset wire to all four partitions again.
     - high
     - None needed in the design: the synthesis script keeps every register
       (register policy keep), and the placement stage stops unless it finds
       exactly one retiming register for each partition.
     - every flow run (the placement stage reports each register it places)
   * - C3
     - A scan load leaves one partition's retiming register at 0 and the
       others at 1. When ``test_mode`` falls with ``rst_n`` high, that
       partition alone is in reset for a cycle.
     - low
     - Test mode is left with both resets low, held for 3 cycles after
       ``test_mode`` falls (*Housefly-VCE integration notes*, section
       Scan). The partition's ``rst_n`` entry names the test-mode case.
     - documents only; no test leaves test mode with ``rst_n`` high
   * - C4
     - "A word offered in the first cycle U is taken at its partition in
       U + 5" fails with CTRL.UPD_HOLD set across the reset, or a BIST start
       in U: the word is not popped.
     - low
     - The first-cycle table states the conditions.
     - ``core_reset`` (the word with UPD_HOLD 0, taken in U + 5)
   * - C5
     - The specification said every flop of the core domain takes the
       synchronizer output, that the first tone is taken one edge after the
       top leaves reset (it is two), and that a core reset stops BIST at
       once (the partitions' collars run one cycle longer).
     - low
     - The three sentences are corrected.
     - documents only
   * - C6
     - The specification gave the write bank as ending at 2,860 um (it ends
       at 3,001 um), the longest broadcast wire as 2.1 mm (from the bank's
       centre; up to 2.7 mm from its far end), and the middle of the strip as
       left free, with both banks now standing there (about 750 wires across
       x = 1,900 um, against about 2,000 tracks).
     - low
     - The figures are the placed ones, and the floorplan text says what
       stands in the middle.
     - the top's global route (2 gcell edges one track over, run r18)
   * - C7
     - The clock figures in the specification were those of release 1.0:
       with its gather registers at 3.421 ns the top's share would be
       0.231 ns, over its 0.23 ns budget, so the smaller gather offset could
       not be checked from the document.
     - low
     - Every clock figure is measured again on the release run.
     - ``make check-clock`` (run r18)

Release 1.2 takes power out of the design with clock gates on the SRAM
wrappers' read registers, the MAC lanes' first three stages, the BIST collars
and the BIST controller, with SRAM enables held low on an idle port, and with
the tone data ANDed with its valid at the west pins. A reviewer who had no
part in the change got the specification, the interface document and the
change, worked cases (a) to (g) below through the RTL cycle by cycle, and also
ran the RTL of release 1.1 and of the change side by side from the same
stimulus. P1, P2 and P5 were found by the sign-off runs and our clock report,
P3 and P4 by the reviewer. Rows with severity "none" are cases worked through
without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gate-level run of the partition from a random start (seed 2): the
       bench holds ``rst_n`` low from the first instant, so the simulator
       sees no reset edge, and the BIST controller's gate, closed by a random
       busy of 0, gave no clock edge in reset either. STATUS read 0x11d after
       reset, with BIST_DONE and BIST_FAIL set.
     - high
     - The collars' and the controller's gates are also open while the reset
       is asserted.
     - sign-off gatesim, both levels (runs r21 pg2 and r22)
   * - P2
     - Gate-level run of the synthesized partition from random start 3: the
       partitions run two edges before their reset arrives, and a collar that
       started in its entry step raised ``A_BIST_EN`` of ``u_part3.u_delta2``
       at the first edge with the wrapper's select low. The bench's SRAM model
       counted that as BIST run 1, and BIST_FAIL read 0x24003 against
       0x20003.
     - medium
     - ``A_BIST_EN`` is the collar's enable ANDed with the wrapper's select
       register, so it can rise only while the functional port is held off.
       Its cycles in BIST entry and exit are unchanged.
     - sign-off gatesim (run r21 pg2, 18 of 18), port traces
   * - P3
     - The specification still said that the read register loads in every
       cycle and is unknown until the first read, and that ``A_REN`` is the
       inverse of the write enable, where the RTL now loads it only after a
       read, holds zero until then, and keeps every enable low on an idle
       port.
     - low
     - Macro timing and the wrapper, and the BIST power table, rewritten.
     - this document
   * - P4
     - At the sustained 8-cycle tone rate the lane stage gates never close,
       since each tone's column 0 follows the last column of the one before,
       so in a pure tone stream the six gates save nothing.
     - low
     - None. The gates close whenever no column is in flight: in the
       workload's load phase (45% of its cycles, enable duty 53%), in gaps,
       drops and BIST. The power check put the change at 15.944 to 14.491 mW
       per partition.
     - run r21 (p3)
   * - P5
     - With 38 clock gates in the partition, the tree builder's reserve for
       routing took its whole 0.1 ns skew limit, and the routed flops spread
       over 0.28 ns. Our clock report gave the partition a spread of
       0.449 ns against 0.32, a core window of 0.630 ns against 0.6 and an
       inside mean of 2.03 ns against 2.0, in all four placements.
     - high
     - Skew limit 0.05 ns, and an entry buffer only where the estimate with
       it stays within 2.0 ns.
     - ``make check-clock`` (runs r21 pv and r22)
   * - (a)
     - A tone whose first column reaches a lane after its stage gates were
       closed for a long time, and tones 8 cycles apart after a gap of 9 or
       more.
     - none
     - Stage A opens at the edge that takes column 0 and stages B and C one
       and two edges later, from the column's own valid. The flags move
       every edge, so nothing stale is left.
     - ``workload``, ``drops_and_realign``, port traces
   * - (b)
     - An update word pending when BIST starts, a read right after a write to
       the same macro, and a BIST read after functional traffic stops.
     - none
     - A write keeps ``A_REN`` low and ``A_DOUT`` as it was, and the strobe
       that opens the read register covers both ports' reads. Writes stop
       before the collars start.
     - ``bist``, ``queue``
   * - (c)
     - Scan shift and capture through the gated registers.
     - none
     - ``scan_en`` opens every new gate. In capture a gated flop loads only if
       its latched enable was high.
     - ``make check-scan-part``, ``check-scan-top`` (routed netlists)
   * - (d)
     - Entry to and exit from BIST with the collars' and controller's gates
       closed, and a second run.
     - none
     - The start opens each gate for the launch edge, busy holds it open to
       the last exit step, and the compare and fail bits are on the free
       clock. Found by sign-off, not by the review: P1 and P2.
     - ``bist``, ``bist_faults``, sign-off gatesim
   * - (e)
     - A core reset and an AXI reset, each alone in mid-traffic with the
       gates closed, and the first cycle after each.
     - none
     - Every gated register keeps its asynchronous reset from its own
       domain, and every enable resets to 0. The one enable from the AXI
       domain (the BIST start command) is qualified in the core domain as
       before.
     - ``core_reset``, ``axi_reset``, ``make check-reset-x``
   * - (f)
     - An AXI read of BIST_DONE, BIST_FAIL or DROP_COUNT while the unit's
       gate is closed.
     - none
     - The registers hold their values with the gate closed and are read as
       before.
     - ``registers``, ``bist``
   * - (g)
     - A dropped tone with ``tone_in_valid`` high, four-state unknowns at a
       gate enable, and the read register before the first read.
     - none
     - The AND gates pass a dropped tone, but the input register loads only
       processed tones. Every enable comes from a reset register.
     - ``drops_and_realign``, port traces, ``make check-reset-x``

Review of release 1.3
=====================

Release 1.3 adds the FULL_SCALE register at ``0x02C`` as a functional ECO on
the routed top. The new unit ``u_full_scale`` stands beside the output
register, sets bit l when line l's output has its real or imaginary part at
-32,768 or +32,767, and clears the bits named by a FULL_SCALE write in cycle R.
A reviewer who had no part in the change got the specification, the interface
document and the change as a patch on the RTL, and worked cases 1 to 8 below
cycle by cycle through the documents and the patched RTL. The cases were
worked by hand. The patch was applied to a copy of the frozen RTL and the new
module was linted without warnings, and no simulation was run for the review.
No case showed a fault in the RTL. F1 to F4 are places where the documents
are silent, contradict themselves or do not cover the change, and rows with
severity "none" are cases worked through without a fault.

In the rows below, the write's ``s_axi_bvalid`` rises at ``axi_aclk`` edge E,
so cycle R begins at E, and ``full_scale_write`` is high in cycles R - 2 and
R - 1, while the write is performed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Case 6, scan. The specification requires every flop except the first
       stage of each synchronizer to be a scan flop, stitched by location
       after the first global placement, and gives the placed top as 990
       core-clock flops in chains of 330. The nine flops of ``u_full_scale``
       (the eight flags and the one that holds ``full_scale_write``) enter
       as an ECO on the routed top, after that step. Neither the Top nor the
       Scan section says that they are scan flops or which chain holds them.
       Left as plain flops, they and the 32 compares in front of them cannot
       be reached by scan. Once stitched they hold: they are on the free
       ``clk`` with no gate, their reset comes from the ``rst_n`` port in
       test mode, and capture through ``full_scale_write`` is an
       ``axi_aclk`` to ``clk`` path that ``func`` times like the command
       levels.
     - medium
     - The ECO places the nine flops as scan flops and stitches them into
       the top's eastern core-clock chain (``scan_in[34]``), next to the
       output register. The Scan section gives the ECO's chain 34, which
       holds 339 flops (999 core-clock flops in the top).
     - ``make check-scan-top`` on the ECO's routed netlist, which shifts
       through every chain, chain 34 with the nine flops (runs r25,
       r26 and r27). Capture is not simulated; it is timed in ``func``
   * - F2
     - Case 4, BIST. A tone taken in cycle R - 1 of a BIST_START write has a
       full-scale output on line 2. STATUS.BIST_BUSY is 1 from cycle R + 1,
       the tone's output comes with ``tone_out_valid`` high in cycle R + 19,
       and bit 2 is set at the edge after it while BIST_BUSY reads 1. The
       RTL is right, because tones taken before cycle R of BIST_START
       produce their outputs. The FULL_SCALE description says that any cycle
       while BIST runs sets nothing, so software that trusts it may discard
       bits seen with BIST_BUSY set. Once the pipeline has drained, no
       partition's valid is high and ``tone_out_valid`` stays low to
       BIST_DONE, so nothing is set during the march whatever
       ``tone_out_data`` holds.
     - low
     - The description says that cycles without ``tone_out_valid``, such as
       the cycle after a gather mismatch or a cycle while the collars run,
       set nothing, and that outputs of tones taken before cycle R of
       BIST_START still set their bits.
     - ``bist``: bits set before BIST stay, and tones sent while BIST runs
       set nothing while the output register holds +32,767.
       ``full_scale_events``: full-scale tones in cycles R - 1 and R + 1 of
       BIST_START, and R - 8 and R of a second start; the tone before cycle
       R sets its bit while BIST_BUSY is 1 (runs r29 and r30)
   * - F3
     - Case 5, core reset. The reset table of the specification lists what
       ``rst_n`` alone clears (STATUS, FLAGS, DROP_COUNT and UPD_RELEASE
       among the registers) and does not name FULL_SCALE, while the
       interface document says that FULL_SCALE reads 0 during a core reset
       and the RTL clears it from ``core_rst_n``.
     - low
     - FULL_SCALE is added to the ``rst_n`` row of the specification's reset
       table.
     - ``core_reset``: bits set before the reset, read as 0 with OKAY during
       it and after it
   * - F4
     - The Top section says that every register bank that can stand still
       for a cycle has a clock gate. The eight flags stand still in every
       cycle without a full-scale output or a clear, yet ``u_full_scale``
       has no ``vce_clock_gate``, and the section names no exception.
     - low
     - The Top section says that the ECO's nine flops run on the free clock
       without a gate. A gate for eight flops would add a clock-tree cell to
       the routed top for little saving.
     - documents only
   * - F5
     - Case 1, a full-scale output in the cycles around a clear. With bit 3
       set, a write of ``0x0000_0009`` and a full-scale output on line 0.
       The hold register of ``full_scale_write`` is 1 in cycles R - 1 and R,
       and ``full_scale_write`` is 0 in R, so the clear acts in R alone with
       mask ``0x09``. The mask comes from the write data register, which
       cannot load again before the ``axi_aclk`` edge that ends R + 1,
       because WREADY is low until E. An output in R - 2 or R - 1 is set and
       then cleared at the edge that ends R, an output in R wins over the
       clear and leaves ``0x01``, and an output in R + 1 is set after the
       clear. A read with its AR handshake at E returns the value of R - 1,
       and one at E + 2 the value after the clear. Two FULL_SCALE writes in
       a row give two clears, because ``full_scale_write`` is low in R and
       R + 1 at least.
     - none
     - None needed. The RTL gives the outcome of the interface document's
       example and of its read rule. An output in R - 1 on a bit named by
       the mask is never readable, which is what "the clear removes the
       outputs given before cycle R" means.
     - ``registers``: clears with full-scale outputs in each of the cycles
       R - 2 to R + 1, the example above, and reads at E and later
   * - F6
     - Case 2, the codes and the bit slices. For line l the compares read
       ``tone_out_data[32l+15:32l]`` (real) and ``[32l+31:32l+16]``
       (imaginary), as the port table gives, and partition p's result fills
       lines 2p and 2p + 1. Only ``0x7FFF`` and ``0x8000`` match, so +32,766
       (``0x7FFE``) and -32,767 (``0x8001``) set nothing, and each line
       drives only its own bit.
     - none
     - None needed.
     - ``registers``: +32,767, -32,768, +32,766 and -32,767 on the real and
       on the imaginary part of each line in turn, exactly bit l following
       the first two
   * - F7
     - Case 3, a gather mismatch. In the cycle after the partitions' valids
       differ, ``tone_out_valid`` is low and the output gate stays closed, so
       ``tone_out_data`` holds the last result. Every set is ANDed with
       ``tone_out_valid``, so a held full-scale result sets nothing again,
       also after software has cleared its bit.
     - none
     - None needed.
     - ``make eco-gather-mismatch``: the testbench forces each partition's
       ``tone_out_valid`` low in the cycle of a full-scale result, and
       raises one in an idle cycle; GATHER_MISMATCH is set and FULL_SCALE
       does not change (runs r29 and r30)
   * - F8
     - Case 5, resets. A core reset clears the flags at the edge where it
       takes effect, and reads then return 0 with OKAY. An AXI reset alone
       leaves them. An AXI reset that takes effect at the edge where a
       FULL_SCALE write's response would rise leaves the hold register at 1
       in the next cycle, but it has
       cleared the address register and the write data register, so the
       mask is 0 and nothing is cleared. The write gets no response and
       FULL_SCALE keeps its value, as the reset table gives. If the core
       leaves reset at the start of R - 1, the clear acts in R on a register
       that is still 0. If it leaves reset at the start of R, the hold
       register is 0 in R and no clear acts, which differs from "acts in
       cycle R whether or not ``tone_in_ready`` is high" but cannot be seen,
       because no output comes until well after ``tone_in_ready`` rises.
     - none
     - None needed.
     - ``core_reset``: a write during the reset and a clear whose cycle R
       falls 2 cycles after ``rst_n`` rises, both lost. ``axi_reset``: bits
       kept, and a read and a clear in the first AXI cycle after it.
       ``full_scale_events``: ``rst_n`` asserted at 59 points around a
       FULL_SCALE clear, its start and its end in every phase of the write
       (runs r29 and r30)
   * - F9
     - Case 7, the register port. A read of ``0x030`` falls to the default
       of the read decode and returns 0 with SLVERR, and a write there gets
       SLVERR and never raises ``full_scale_write``. A read of ``0x02C``
       returns the flags in bits [7:0] and 0 above with OKAY. A write there
       is answered OKAY and clears only with ``s_axi_wstrb[0]`` set, so
       strobes ``0xE`` or ``0x0`` change nothing, and data bits [31:8] are
       ignored.
     - none
     - None needed.
     - ``registers``: reads and writes of ``0x030``, and writes of
       ``0x02C`` with partial masks, no strobe, strobes without byte 0 and
       ones above byte 0
   * - F10
     - Case 8, the one-lane build. Neither the unit nor the write decode
       depends on ``LANES``. The output comes 28 cycles after the tone
       instead of 20, with the same data layout, and the clear does not
       depend on tones at all.
     - none
     - None needed.
     - ``make eco-bench-one-lane``: a full-scale output on each line sets
       its bit, with a clear after each (runs r29 and r30)
   * - F11
     - Hazards met on the way. ``full_scale_write`` is decode logic after
       the register file's flops rather than a registered level, and it
       reaches the east end of the strip, so the paths from the register
       file to the nine flops get one ``clk`` period (9.435 ns), as the
       command levels do, but with a compare in front of the long wire. The
       read of the flags is the same ``clk`` to ``axi_aclk`` path as the
       read of GATHER_MISMATCH. Every new flop resets to 0 and the mask
       comes from a register that resets to 0. If the AXI domain was never
       reset, a set bit turns unknown in simulation, which GATHER_MISMATCH
       already does, and the loading sequence releases both resets.
     - none
     - None needed in the RTL. The timing of the ECO must show these paths.
     - sign-off timing of the ECO's routed top in every mode at both
       corners, flat timing, and ``make check-reset-x`` with the nine new
       flops (runs r26 and r27)
