r20: power breakdown of release 1.1
===================================

Release 1.1 (commit 0b6c36b) was signed off on run r19 at 17.464 mW for ``vce_partition`` and
82.41 mW for the whole design, which the top's sign-off counts as its own cells (12.552 mW) plus four
partitions at 17.464 mW each. Both figures are for the sustained workload in functional mode at the
typical corner and 105.984 MHz. To find where that power goes, we wrote ``checks/power_breakdown.py``.
It reads a level's sign-off folder (the power check's ``instances.tsv``, the routed netlist and DEF,
the workload's activity and ``report.json``) together with the Liberty files that the power check
read, and prints the tables at the end of this record. No new run was made. The script read run r19's
sign-off folders and wrote nothing there. The commits after 0b6c36b that change the RTL were not
measured here.

The figures below come from the full tables that these two commands print, with ``build/signoff``
holding run r19's output. Only the summary tables are kept here. The full tables (units, classes,
registers, SRAM inputs and nets) are printed again on demand by the same commands on a sign-off
folder of that run or of any later one:

.. code-block:: text

   python3 checks/power_breakdown.py --level-dir build/signoff/vce_partition --title "vce_partition, run r19"
   python3 checks/power_breakdown.py --level-dir build/signoff/housefly_vce --title "housefly_vce, run r19"

How the power is split
----------------------

A unit is the first level of the RTL hierarchy in an instance's name (``dual.u_lane1`` counts as
``u_lane1``), and each partition placement is a unit of the top. Most combinational and buffer cells
carry no hierarchy in their names. Such a cell goes to the unit of the first named flop, clock gate,
SRAM macro or partition that its outputs reach going forward, breadth first, and to the row
"(shared and ports)" when that first level holds a port or more than one unit. Fill, decap and
antenna cells have a row of their own. The clock nets are traced from ``clk`` and ``axi_aclk``
through buffers, inverters, delay cells and ``sg13g2_slgcp_1`` gates to the flops', macros' and
partitions' clock pins, and every buffer or inverter on them counts as clock tree. The class
columns hold internal plus switching power, and leakage has its own column.

The script fails unless its total is within 0.01 mW of the report's ``power_mw``. At both levels the
totals agree to the last digit printed, and so do all four class sums against the report's own
sequential, clock, combinational and macro figures (for example 9.641, 3.095, 2.973 and 1.755 mW in
the partition). The trace therefore finds the same clock network as the power check. It reaches
2,635 clock pins in the partition (1,523 of them behind a gate) and 1,086 at the top (697 behind a
gate), with no clock net ending on a logic input.

Every figure is an average over the workload run, which is not a steady tone stream. The activity
run is 2,408 cycles of 9.435 ns (the activity run's log). From the report's ``bench_stream_start_ns``
(10,218.1 ns) and ``bench_stream_end_ns`` (22,408.1 ns), the run splits as follows:

=========================================================  ==========  ===========
Phase                                                      Cycles      Share
=========================================================  ==========  ===========
Reset, configuration and the 496 update words              1,083       45.0%
The 160 tones, 8 cycles apart                              1,292       53.7%
After the last tone                                        33          1.4%
=========================================================  ==========  ===========

The cycle counts are the times divided by the period. ``tone_in_valid`` is high in 6.64% of the
cycles (its activity duty, 160 of 2,408). The testbench drives random data on ``tone_in_data``
(and on ``upd_addr`` and ``upd_data``) in every cycle without a valid, so the top's data ports
toggle between tones as well.

The figures the next release starts from
----------------------------------------

Power recovery in the next release starts from four figures. Each is set against the full tables:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Starting figure
     - Found in the tables
     - Verdict
   * - \(i) Each SRAM wrapper's 65 read registers are clocked every cycle, about 0.28 mW per macro,
       4.4 mW in the chip
     - 65 free-running flops per wrapper. 0.239 to 0.296 mW in the partition (1.105 mW per
       partition, mean 0.276), 4.420 mW in the 16 partition wrappers, 5.070 mW with the two
       staging wrappers (0.296 and 0.354 mW)
     - Confirmed for the partitions. The chip has 0.650 mW more
   * - \(ii) About 4.3 mW of the update unit outside its flops while the staging SRAMs sit idle
     - ``u_update`` 6.227 mW, of which 1.218 mW sequential and 5.008 mW outside its flops. The two
       staging macros take 4.263 mW and are enabled in 41.2% of the cycles
     - Corrected. The macros are busy during the coefficient load, not idle
   * - \(iii) The tone input registers are clocked every cycle, 1.0 mW
     - ``u_tone_in.broadcast_data`` is gated and takes 0.592 mW. The unit's sequential sum is
       0.999 mW, and its 224 ``tone_in_data`` input buffers take 1.850 mW
     - Corrected. The power is in the port wires, not the clock
   * - \(iv) The partition's sequential power 9.64 of 17.46 mW, MAC lanes 2.9 mW each, decompressor
       2.0 mW
     - Sequential 9.641 mW with leakage. ``u_lane0`` 2.916, ``u_lane1`` 2.895 and ``u_decomp``
       1.996 mW sequential
     - Confirmed

Sums over rows (1.105, 4.420, 5.070 and 5.008 mW here, and 1.088 mW, 1,696 flops and 7.269 mW
below) were added up by hand from the full tables' rounded figures.

(i) SRAM read registers
~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper holds 65 flops, the 64 bits of ``read_data_q`` and the port select ``bist_sel_q``, and
every one of them is on the free-running clock. The read registers change 0.00 times per flop per
tone in ``u_delta1`` and ``u_delta2``, whose macros are never enabled in this workload, 0.10 in
``u_base`` and 0.49 in ``u_delta0``. The staging wrappers' read registers change 0.10 (address) and
1.51 (data) times per flop per tone. So "4.4 mW in the chip" holds only for the 16 partition
wrappers, and all 18 wrappers come to 5.070 mW.

(ii) The update unit and the staging SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 4.263 mW are the two staging macros (2.077 and 2.187 mW). They are enabled in 41.2% of the
cycles, which is 992 of the 2,408 cycles and as many as the 496 pushes and 496 pops need. ``A_MEN``
toggles 0.8 times per 1000 cycles, so it rises once and falls once in the run. The macros are
therefore enabled for 992 cycles of the load phase and stay off through the tone phase. The staging
macro's Liberty (the top's power folder) gives an ``A_CLK`` edge 49.6 pJ for a read and 63.4 pJ for
a write, against 0.31 pJ with ``A_MEN`` low and ``A_REN`` high. The idle cycles therefore add
little, and the 4.263 mW is mostly the coefficient load averaged over the run. Because the load
takes 45.0% of the run, the whole-design 82.41 mW (and the 74 mW goal in the top's limits, which is
set on the same workload) is not the power of a tone stream. A run of tones alone would be needed to
give that figure, and none was made. The rest of the unit outside its flops is 0.413 mW
combinational, 0.325 mW clock tree, 0.008 mW clock gates and 0.001 mW leakage.

(iii) Tone input
~~~~~~~~~~~~~~~~

``u_tone_in.broadcast_data`` (224 flops) is clocked through ``u_input_gate`` only for a processed
tone, and it takes 0.592 mW (2.64 uW per flop, 0.50 toggles per flop per tone). The unit's 0.999 mW
of sequential power also holds free-running registers: ``drop_count`` (0.147 mW), ``release_index``
and ``tone_count_work`` (0.055 mW each), ``tone_index`` (0.051 mW) and ``command_seen`` (0.023 mW).
The larger part of the unit is its 1.859 mW of combinational power, almost all of it in the top's
input port buffers:

.. list-table::
   :header-rows: 1

   * - Port buffers
     - Cells
     - Loads
     - Distance to loads, um
     - Port toggles per bit per 1000 cycles
     - mW
   * - ``tone_in_data``, top
     - 224
     - ``u_tone_in.broadcast_data`` (224)
     - 1,009
     - 499.6
     - 1.850
   * - ``upd_data``, top
     - 64
     - buffers (28), ``u_update.input_data`` (25), others
     - 16
     - 395.9
     - 0.055
   * - ``tone_in_data``, partition
     - 224
     - ``u_io.tone_data`` (217), buffers (7)
     - 70
     - 33.2
     - 0.020

Each ``tone_in_data`` buffer of the top drives one ``broadcast_data`` flop and nothing else, a mean
1,009 um away (cell origin to cell origin). In the routed DEF the pins sit on the west edge, the
buffers between x = 1,015 and 1,387 um and the registers between x = 1,925 and 2,429 um, toward the
middle of the strip. The port toggles 499.6 times per bit per 1000 cycles, which is the testbench's
random data between tones, so these 224 long wires switch in about every other cycle whatever the
tones do. Their switching power is 1.734 mW of the 1.850 mW. The wires from the pins to the buffers
are driven by the block in front of the port, so no cell of ours carries their power and the tables
leave it out. For comparison, the partition's ``tone_in_data`` pins, which the top's registers
drive, toggle 33.2 times per bit per 1000 cycles. How much of the 1.850 mW a real upstream block
causes depends on what it drives between tones.

(iv) Partition sequential power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequential class is 9.641 mW of 17.464 mW with leakage (the report's ``sequential_power_mw`` is
9.641), or 9.639 mW without. The lanes take 2.916 and 2.895 mW sequential and 4.599 and 4.553 mW in
all. Their product and sum registers (``term_re``, ``term_im``, ``rr_product``, ``ri_product``,
``ii_product``) are free-running and change 3.5 to 3.9 times per flop per tone, so they work in most
cycles of a tone. The decompressor takes 1.996 mW sequential (3.224 mW in all). Its largest group,
``bank.value_q`` (448 flops), is gated and takes 0.621 mW.

Registers that load every cycle but change once a tone or less
--------------------------------------------------------------

The tables "Free-running register groups that change at most once a tone" list them. A flop of such
a group has no clock gate in front of it, and its output toggles no more often than the tones come.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Flops
     - mW
     - Largest groups
   * - Each partition
     - 42
     - 349
     - 1.499
     - the four ``read_data_q`` (1.088 mW), the BIST collar's ``count``, ``address_q`` and other
       registers (0.00 toggles per tone), ``u_fetch.base_group``, ``u_io.mbist_fail``
   * - Top
     - 75
     - 300
     - 1.273
     - ``u_stage_addr.read_data_q`` (0.291 mW), ``u_tone_in.drop_count`` (0.147 mW),
       ``u_mbist.fail_q`` (0.082 mW), ``release_index``, ``tone_count_work``, ``tone_index``,
       ``stored_count``, the queue pointers
   * - Whole design
     - \-
     - 1,696
     - 7.269
     - four partitions and the top

Gating these groups would not recover all of the 7.269 mW, because a gated flop keeps its leakage
and the power of its data pin. No estimate of the saving was made.

SRAM inputs that toggle while the macro is idle
-----------------------------------------------

In the partition, ``u_delta1`` and ``u_delta2`` are never enabled in the workload (0.0% of cycles),
yet their ``A_ADDR`` toggles 10.0 times and their ``A_DIN`` 24.0 times per bit per 1000 cycles, and
each macro draws 0.120 mW. ``A_DIN`` toggles 24.0 times on all four macros, since the write data
goes to them in common, although ``u_base`` is enabled in 2.7% and ``u_delta0`` in 10.7% of the
cycles. The nets on each macro's inputs themselves take only 0.001 to 0.002 mW.

We see no sign of it in the staging macros. Their address and enables come from the queue's pointers
and its push and pop, and the data macro's ``A_DIN`` from ``input_data``, which is loaded only for a
taken word, so these inputs change only when a word is taken, pushed or popped. Their ``A_WEN``
toggles 411.9 times per 1000 cycles, about 992 times in the run and so once for each access.

Nets with the most switching power
----------------------------------

At both levels the 15 nets with the most switching power are clock nets, led by
``clknet_5_1_0_clk`` at 0.027 mW in the partition and ``clknet_0_clk_branch_clk_top_2_out`` at
0.033 mW at the top. No net takes more than 0.033 mW, so the switching power (4.317 mW in the
partition and 4.382 mW in the top's own cells, from the report) is spread over many nets.

Among data nets, the top's largest are ``net1297`` and ``net1352`` (0.027 and 0.026 mW). These are
``sg13g2_buf_16`` rebuffers carrying ``coef_wr_ready`` of ``u_part0`` and ``u_part3`` into
``u_update``. A partition raises its ready only in the cycle after a low one, so an idle partition's
ready alternates in every cycle, and the partition's ``coef_wr_ready`` port toggles 995.6 times per
1000 cycles. The 224 ``tone_in_data`` buffer nets follow at 0.010 mW each. In the partition the
largest data net is the one driven by the ``u_io.coef_wr_ready`` register (0.007 mW), followed by
the decompressor's ``symbol``, ``coefficient`` and ``operand_nibble`` bits at 0.003 to 0.004 mW.

Checks of the script and what was not checked
---------------------------------------------

On a copy of the partition's ``instances.tsv`` in ``/tmp`` with one line cut inside its last number,
the script stopped without printing a table:

.. code-block:: text

   FAIL /tmp/pb_bad/vce_partition/power/instances.tsv:92028: parts do not add up to total_w in 'u_lane0.term_re[3]$_DFF_PN0_	sg13g2_sdfrbp_1	6.783036042179447e-6	4.4780105667996395e-7	7.880606167631754e-10	7.231625204440'
   exit 1

With the netlist missing it stopped with ``FAIL .../layout/final.v: missing or empty`` and exit 1.

Not checked:

* The activity comes from a simulation without cell delays, so glitch power is left out (the
  report's own note).
* The run's averages cannot be split by phase. The statements above on when the staging macros are
  enabled rest on their enables' toggle counts.
* Assigning unnamed cells to units by the first named load is a rule, not a measurement. For
  example, it puts 0.060 mW of clock tree on ``u_reset_part3``, and it assigns the broadcast
  repeaters that feed more than one partition to the shared row.
* Distances are between cell origins, not routed lengths.
