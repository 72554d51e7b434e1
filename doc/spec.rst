==========================
Housefly-VCE specification
==========================

Housefly-VCE is the downstream vectoring precoder engine of an 8-port VDSL2
distribution-point chip. For each downstream tone it takes the eight lines'
complex transmit symbols x and computes y = P·x, where P is that tone's 8x8
matrix of complex 12-bit coefficients. The engine is built on IHP SG13G2 and
runs at 105.984 MHz, three times the 35.328 MHz line sample rate. It accepts a
tone every 8 cycles (13.248 M tones/s), which covers the 12.288 M tones/s of
3,072 tones at 4,000 symbols/s.

The work is split by victim line. One hardened partition, ``vce_partition``,
computes two rows of P and is placed four times as ``u_part0`` to ``u_part3``,
west to east. Partition p serves lines 2p and 2p+1. The top level,
``housefly_vce``, broadcasts each tone vector to the four partitions, gathers
their results, feeds coefficient updates into their memories, and holds the
AXI4-Lite register port and the memory BIST controller.

What is seen at the ports and registers, including the outcome wherever two
requests meet, is given in *Housefly-VCE ports and registers*.


Coefficients
============

A full P takes 8 x 8 x 24 bits per tone, which is far too much to keep for
3,072 tones. The coefficients are therefore stored compressed. Tones are taken
in groups of 32, and tone t belongs to group g = t / 32. For each group, every
coefficient C(l,k) has a complex base with 12 bits per component and a 4-bit
exponent. Each tone then carries a 2-bit delta per component of each
coefficient. In C(l,k), l is the lane (the victim line within the partition)
and k is the column (the disturbing line, 0 to 7).

The decompressor keeps a running value of each coefficient, 12 bits per
component. At each tone it does the following for the real and the imaginary
part separately:

#. At the first tone of a group (t mod 32 = 0) the running value is replaced
   by the base, and the stored exponent by the base word's exponent.
#. The tone's delta, a two's-complement value from -2 to +1, is sign-extended
   and shifted left by the stored exponent.
#. The shifted delta is added to the running value, and the sum is saturated
   to [-2048, 2047].

Note that the first tone of a group uses the base plus its own scaled delta,
not the bare base. Because saturation follows each add, a component that hits
a limit stays there until a delta of the other sign pulls it back.

Coefficients are read as Q2.10 numbers, in which 1024 stands for 1.0. A
diagonal of 1024 with zeros elsewhere passes x through unchanged.


Precoding arithmetic
--------------------

Each lane forms, for each component, the full-precision sum
S = Σ C(l,k)·x(k) over the eight columns. A product is 12 x 14 bits, and the
complex sum of eight products needs 30 bits per component. The result is

    y = sat16((S + 512) >>> 10)

where >>> is an arithmetic shift. This rounds half towards plus infinity and
saturates to [-32768, 32767].


Formats
-------

==============  ===============================================================
Item            Layout
==============  ===============================================================
x(k)            ``tone_in_data`` real [28k+13:28k], imaginary [28k+27:28k+14],
                14-bit two's complement
y(i)            ``tone_out_data`` real [32i+15:32i], imaginary
                [32i+31:32i+16], 16-bit two's complement
delta word      one per tone and partition. Nibble n = 8l+k, at bits
                [4n+3:4n], is {im[1:0], re[1:0]} of C(l,k).
base word 8g+k  one per group, column and partition. Lane 0 is at [27:0] and
                lane 1 at [59:32], each {exponent[3:0], im[11:0], re[11:0]}.
                The other bits are written as zero and ignored.
==============  ===============================================================

Within partition p, lane 0 computes y(2p) and lane 1 computes y(2p+1).


Worked example
--------------

Take partition 0 and group 0, with all coefficients zero except C(0,0).

=================  ============================================================
Step               Value
=================  ============================================================
base word 0        lane 0 re 1000, im -24, exponent 2, so
                   ``0x0000_0000_02FE_83E8``
tone 0 delta word  nibble 0 is re +1 (``01``) and im -2 (``10``), so
                   ``0x0000_0000_0000_0009``
C(0,0) at tone 0   re 1000 + 1·4 = 1004, im -24 - 2·4 = -32
x(0) at tone 0     2000 + 100j, so ``tone_in_data[27:0]`` = ``0x01907D0``
                   (other columns zero)
S of lane 0        re 1004·2000 - (-32)·100 = 2,011,200,
                   im 1004·100 + (-32)·2000 = 36,400
y(0)               re (2,011,200 + 512) >>> 10 = 1964, im 36, so
                   ``tone_out_data[31:0]`` = ``0x0024_07AC``
tone 1             nibble 0 is ``0x3`` (re -1, im 0), so C(0,0) = 1000 - 32j
=================  ============================================================

Had the exponent been 15, the imaginary delta of tone 0 would have become
-65,536 and the component would have saturated at -2048. For rounding, note
that S = -1000 gives (-488) >>> 10 = -1.


Partition
=========

The partition holds four RM_IHPSG13_1P_1024x64_c2_bm_bist macros, each behind
the wrapper ``vce_sram_1024x64``. Three are delta banks (``u_delta0`` to
``u_delta2`` for tones 0-1023, 1024-2047 and 2048-3071) and one is the base
table (``u_base``, of which 768 words are used).

====================  ========================  ===============================
Unit                  Instance                  Job
====================  ========================  ===============================
``vce_part_io``       ``u_io``                  registers on all inputs and
                                                outputs, placed at the pins
``vce_coef_fetch``    ``u_fetch``               one delta read per tone, eight
                                                base reads at the first tone of
                                                each group, and the write slots
                                                for updates
``vce_decomp``        ``u_decomp``              running values (16 x 24 bits)
                                                and exponents (16 x 4 bits),
                                                shift, add and saturate, one
                                                coefficient per lane per cycle
``vce_mac_lane``      ``u_lane0``, ``u_lane1``  complex multiply in two stages,
                                                complex sum, accumulate over
                                                eight columns, round and
                                                saturate
``vce_mbist_collar``  ``u_collar``              March C- on the four macros
                                                through their BIST port, on
                                                command from the top
====================  ========================  ===============================

A processed tone enters the partition input registers with its index. The
fetch unit reads delta bank index[11:10] at word index[9:0]. At the first tone
of a group it also reads base words 8g to 8g+7 in eight successive cycles, one
per column. Each lane then takes column k of the tone in column cycle k. The
decompressor hands each lane one coefficient per cycle, and the lane
multiplies it with x(k) and accumulates. After the eighth column the sum is
rounded, saturated and registered at the output pins.

The next tone can reach the partition input registers eight cycles after the
current one, which is before the current tone's last columns are used. So x
and the delta word are copied into hold registers that serve the eight column
cycles. The running value of C(l,k) is read and written once per tone, in
column cycle k. Consecutive updates of one coefficient are thus at least eight
cycles apart, and there is no read-after-write hazard.


One lane
--------

The number of multiply-accumulate lanes is the parameter ``LANES`` on both
``housefly_vce`` and ``vce_partition`` (1 or 2, default 2). The RTL must build
and work with both values. With one lane, the lane computes line 2p in the
first eight column cycles and line 2p+1 in the next eight, and the partition
outputs both at once. Tones must then be at least 16 cycles apart, the tone
count is at most 1,536, and the framers send only the lowest 1,536 tones.
Two lanes is the planned build, and the choice is confirmed from the first
synthesis count.


Macro timing and the wrapper
----------------------------

At the slow corner the macro's clock-to-output is about 7.27 ns of the
9.435 ns period, and its input hold is about 1 ns with a negative setup,
because the macro samples its inputs well after the clock pin. The
micro-architecture follows from that. Each read data bus is registered in the
wrapper, within 100 um of the macro pins, with no logic in front of the
register, and the datapath and the BIST collar both read that one register.
A read sampled at edge E is in the register after edge E+1 and stays there
until the next read.

The wrapper drives the macro pins as follows.

=========================  ====================================================
Macro pin                  Driven by
=========================  ====================================================
``A_MEN``, ``A_BIST_MEN``  functional enable gated by ``~bist_sel_q``, collar
                           enable gated by ``bist_sel_q``
``A_REN``, ``A_BIST_REN``  the inverse of the matching write enable, so a
                           write-through never occurs
``A_BM``, ``A_BIST_BM``    all ones, because each write is a whole word
``A_BIST_EN``              the collar's register
``A_DLY``                  tied high, as the datasheet recommends
``A_CLK``, ``A_BIST_CLK``  ``clk``
=========================  ====================================================

``bist_sel_q`` is the wrapper's BIST select register (instance ``u_sel``). The
datasheet forbids any access in the cycle before and the cycle after
``A_BIST_EN`` changes, which sets the BIST entry and exit sequence given under
Memory BIST.


Top
===

==================  ================  =========================================
Unit                Instance          Job
==================  ================  =========================================
``vce_tone_in``     ``u_tone_in``     input register, tone index, acceptance
                                      decision, and the broadcast of {valid,
                                      index[11:0], data[223:0]}
``vce_gather``      ``u_gather``      output register for the four partitions'
                                      64-bit results, and the check that their
                                      valids agree
``vce_update``      ``u_update``      update stream slave, 256-entry queue in
                                      ``u_stage_data`` and ``u_stage_addr``,
                                      and the drain into the partitions' write
                                      ports
``vce_axi_regs``    ``u_regs``        AXI4-Lite slave and register file on
                                      ``axi_aclk``
``vce_mbist_ctrl``  ``u_mbist``       BIST controller for all 18 macros, and
                                      the collar of the two staging macros
``vce_reset_sync``  ``u_core_reset``  reset synchronizers with a test-mode
                    ``u_axi_reset``   bypass
==================  ================  =========================================

Clock gates are used only through ``vce_clock_gate``, which wraps
sg13g2_slgcp_1 with ``scan_en`` on its test enable. We gate wide register
banks that load rarely, such as the x hold registers, the delta word registers,
the running-value groups, the output registers and the AXI registers. Each
gated group must still load correctly with ``scan_en`` low.

The broadcast leaves the top's input register with no logic after it. The
acceptance decision is made in front of that register, from the port valid
and registered state only.

The gather output register loads the four partitions' results side by side,
with partition p in ``tone_out_data[64p+63:64p]``. ``tone_out_valid`` is high
when any partition's valid is high. If the four valids ever differ, the
mismatch is flagged in FLAGS.GATHER_MISMATCH. All four partitions see the same
broadcast and leave reset in the same cycle, and a mismatch points to a fault.


Pipeline and latency
====================

Latency is counted at the ports, from the cycle in which a tone is at the tone
port to the cycle in which ``tone_out_valid`` is high for it. It is exactly 20
cycles with two lanes and 28 with one, for all tones, whatever the data, gaps,
updates or partition. The schedules below number clock edges, with edge 0
being the edge at which the top's input register captures the tone. The tone
is at the port in the cycle that ends with edge 0, and ``tone_out_valid`` is
high in the cycle that begins with edge 19 (edge 27 with one lane).

.. table:: Two lanes

   =======  ===================================================================
   Edge     Stage
   =======  ===================================================================
   0        top input register, west end of the strip
   1        partition input registers (the broadcast crosses the die in one
            cycle)
   2        delta bank samples its address (base words 0 to 7 of the group at
            edges 2 to 9)
   3        delta read register in the wrapper
   4        delta word register beside the decompressor
   5 to 12  coefficients of columns 0 to 7
   6 to 15  two multiplier stages and the complex sum, for each column
   9 to 16  accumulate columns 0 to 7
   17       round and saturate
   18       partition output registers at the pins
   19       top output register, east end of the strip
   =======  ===================================================================

.. table:: One lane

   ========  ==================================================================
   Edge      Stage
   ========  ==================================================================
   0 to 4    as with two lanes
   5 to 12   coefficients of line 2p, columns 0 to 7
   13 to 20  coefficients of line 2p+1, columns 0 to 7
   6 to 23   multiplier stages and complex sums
   9 to 16   accumulate line 2p, then round and saturate at 17 into a holding
             register
   17 to 24  accumulate line 2p+1
   25        round and saturate line 2p+1
   26        partition output registers
   27        top output register
   ========  ==================================================================

A base word for column k is read at edge 2+k, registered at 3+k, moved beside
the decompressor at 4+k and used at 5+k, the same path as the delta word
shifted by k cycles.

There is no spare cycle. The multiplier must fit its two stages, and nothing
may be added on the broadcast or the gather. Counting only from the top's
input register to its output register gives 19, which is the mistake to
avoid.


Memories
========

================  =======  =====================================================
Instance          Macro    Content
================  =======  =====================================================
``u_delta0``      1024x64  delta words of tones 0 to 1023, word w for tone w
``u_delta1``      1024x64  delta words of tones 1024 to 2047, word w for tone
                           1024 + w
``u_delta2``      1024x64  delta words of tones 2048 to 3071, word w for tone
                           2048 + w
``u_base``        1024x64  base words, word 8g+k for group g and column k
                           (words 0 to 767)
``u_stage_data``  256x64   entry i of the update queue, data
``u_stage_addr``  256x64   entry i of the update queue, address in bits [13:0]
                           and zeros above
================  =======  =====================================================

The partition macros are RM_IHPSG13_1P_1024x64_c2_bm_bist and the staging
macros, inside ``u_update`` in the top, are RM_IHPSG13_1P_256x64_c2_bm_bist.
The macro inside each wrapper is named ``u_macro``. The macros are not reset,
and their content after power-up is unknown until BIST has run or all words
in use have been written.

Update words are addressed with 14 bits:

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
[13:12]  partition p
[11:10]  table: 0 to 2 for delta banks 0 to 2, 3 for the base table
[9:0]    word
=======  ==========================================================

For example, the delta word of tone 1,500 in partition 2 is bank 1, word 476,
at address ``0x25DC``. The base word of group 40, column 5 in partition 3 is
word 325 of the base table, at ``0x3D45``. The partition receives bits [11:0]
of the address on its write port. Writes to unused words (base words 768 and
up, or delta bank 2 with one lane) are stored and never read.


Tone acceptance
===============

The tone port carries no tone number, and ``u_tone_in`` counts tones instead. A
tone is an input cycle in which ``tone_in_valid`` and ``tone_in_ready`` are
both high. ``tone_in_ready`` is high whenever the core domain is out of reset.
It stays high while the engine is disabled and during BIST, because those tones
must still be counted.

Each tone gets the current index, and then the index advances. It returns to
0 after a tone whose index is N_work - 1 or more. N_work is the working copy of
the TONE_COUNT register. It loads from TONE_COUNT only when the index returns
to 0, which happens on a wrap, on RESTART and on leaving core reset. Software
can therefore change TONE_COUNT at any time, and the new count starts with the
next symbol. RESTART makes the index of the next tone 0.

A tone is processed, which means broadcast with valid to the partitions, only
if all of these hold:

* CTRL.ENABLE is 1,
* BIST is not running (from BIST_START until BIST_DONE),
* the last processed tone entered at least 8 cycles earlier (16 with one
  lane),
* RESYNC is 0, or the tone's index is a multiple of 32.

Any other tone is dropped. A dropped tone produces no output, but it still
advances the index, which keeps the count aligned with the framer. Each dropped
tone sets RESYNC, which is cleared when a tone whose index is a multiple of 32
is processed. RESYNC is needed because a dropped tone's deltas are never added,
so the rest of its group would run on wrong coefficients. With RESYNC the
engine restarts cleanly at the next group's base.

Dropped tones are counted in DROP_COUNT and flagged in FLAGS with one reason,
chosen in this order:

#. IDLE_DROP, if the engine is disabled or BIST is running,
#. SPACING_DROP, if the tone is too early,
#. RESYNC_DROP otherwise.

On leaving core reset the index is 0, RESYNC is 0 and the spacing condition is
met. The framers are expected to send tone 0 of a symbol as the first tone
once ``tone_in_ready`` is high (see *Housefly-VCE ports and registers*,
section Framer rules).

As an example, take N_work = 3,072 with the engine enabled. If tone 1,000
arrives 5 cycles after tone 999, it is dropped with SPACING_DROP and gets index
1,000. Tones 1,001 to 1,023 are then dropped with RESYNC_DROP, and processing
resumes with tone 1,024, which reloads all coefficients from their bases.


Coefficient updates
===================

Coefficient words arrive on the update stream, each with its 14-bit address,
and pass through a 256-entry queue held in the two staging macros at one
index. Both macros are single-port, so each cycle is either a push or a pop,
and the two alternate when both are waiting. While CTRL.UPD_HOLD is 1 or
UPD_RELEASE.ARMED is 1 the queue fills and nothing drains, which lets a batch
of up to 256 words be released at once.

The head word goes to partition addr[13:12] over that partition's write port.
The data and address buses are shared by the four partitions, and each
partition has its own valid and ready. The queue drains in order, and words
are written in the order in which it was accepted, across all partitions.

In the partition, ``u_fetch`` writes a word into its macro in a cycle in which
that macro is not read. A delta bank is read at most once in 8 cycles, which
leaves it at least seven free slots in any 8 cycles. The base table is read in
eight consecutive cycles at the first tone of each group and is otherwise free.
A tone whose delta or base read happens after a word was written to the macro
uses the new word. The exact window in which a tone and an update of the same
word may go either way is given in *Housefly-VCE ports and registers*, section
Update against tone.

A live update of a group's bases and deltas must not be mixed with the group's
tones in flight, or some tones would add new deltas to a running value built
from the old base. UPD_RELEASE holds a batch until a chosen tone index
enters, which lets software land a whole group's change between two passes of
that group. The sequence is in *Housefly-VCE ports and registers*, section Live
update.


Memory BIST
===========

BIST runs March C- on all 18 macros:

    up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; any r0

That is ten accesses per word, or 10,240 cycles for a 1024x64 macro and 2,560
for a 256x64 macro.

A write of COMMAND.BIST_START starts it. From then on tones are dropped,
``upd_ready`` goes low, and the queue stops popping once the word already on
its way to a partition is written. The rest of the queue is discarded. The
controller then waits until the tone pipeline and the write slots are empty,
which takes a fixed count of at least 24 cycles plus the wait for
STATUS.WRITES_IDLE. Only then does it pulse ``mbist_start`` to the four
partitions and start its own collar on the two staging macros.

Each collar tests its macros one after another, to limit the macro current
(see Power grid and IR drop). For each macro the collar:

#. sets the wrapper's select register to 1 and waits one idle cycle,
#. raises ``A_BIST_EN`` and waits one idle cycle,
#. runs the march,
#. waits one idle cycle and lowers ``A_BIST_EN``,
#. waits one idle cycle and clears the select register.

Neither ``A_MEN`` nor ``A_BIST_MEN`` is high in the cycle before or after an
``A_BIST_EN`` change. A partition collar takes about 41,000 cycles (0.39 ms)
for its four macros, and the staging pair finishes well within that.

STATUS.BIST_DONE is set when all collars have finished and returned its
macros to functional mode. The result is one fail bit per macro in the
BIST_FAIL register. BIST leaves all macros holding zeros and the update queue
empty, and the coefficients must be loaded again afterwards. Until then the
outputs are zero.


Resets
======

Each clock domain has its own reset port, ``rst_n`` for the core domain and
``axi_aresetn`` for the AXI domain. Each passes through a two-flop
synchronizer (``vce_reset_sync``) that samples the port as data, with no
asynchronous clear. Assertion and release therefore both reach the domain on
a clock edge. Each flop of the domain takes the synchronizer output on its
asynchronous reset pin, so assertion and release are timed paths (clear arc,
recovery and removal). The reset therefore needs a running clock, and its
minimum pulse is given in *Housefly-VCE ports and registers*, section Resets.
In ``test_mode`` the synchronizers are bypassed and the resets come straight
from the ports.

Asynchronous assertion is avoided on purpose. A flop that clears at an
arbitrary moment could change a macro's address or data inside its 1 ns input
hold window and corrupt a write, and a register read by the other domain could
change at a moment that no timing check covers.

The partitions take ``rst_n`` from ``u_core_reset`` as a timed signal, and all
four leave reset in the same cycle.

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_n`` alone        clears the datapath, tone index, RESYNC, spacing state,
                       update queue, write slots, BIST state, STATUS, FLAGS,
                       DROP_COUNT and UPD_RELEASE. Keeps the macro contents and
                       the AXI register file (CTRL, TONE_COUNT).
``axi_aresetn`` alone  clears the AXI slave state and returns the AXI register
                       file to its reset values (engine disabled, no hold,
                       TONE_COUNT at its maximum). Keeps all core-domain
                       state, including UPD_RELEASE and the queue.
=====================  ========================================================

A core reset during BIST stops it at once, and the macro contents are then
unknown. A word that was being written when a core reset takes effect is either
written whole or not at all. After an AXI reset alone the engine is disabled,
so later tones are dropped and counted while the index keeps running. Each
register whose output crosses to the other domain is reset from its own
domain's synchronizer, so it only changes on its own clock edge and the
crossing stays a timed path even while the other domain is in reset.


Clocks and modes
================

Both clocks come from the chip's clock unit with a fixed phase, so paths
between them are timed as ordinary synchronous paths and there is no
synchronizer between the domains.

===========  ============  ================================  ==============
Clock        Port          ``func`` and ``bist``             ``shift``
===========  ============  ================================  ==============
``clk``      ``clk``       9.435 ns (105.984 MHz)            40 ns (25 MHz)
``axi_clk``  ``axi_aclk``  18.87 ns, rising on every second  40 ns
                           ``clk`` rising edge
===========  ============  ================================  ==============

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns for both clocks in
all modes. Setup and hold are met at the slow corner (1.08 V, 125 C) and hold
also at the fast corner. The kit's fast standard-cell library is at 1.32 V and
-40 C while the SRAM library is at 1.32 V and -55 C, and the fast corner pairs
the two.

=========  ==================================  ================================
Mode       Settings                            Purpose
=========  ==================================  ================================
``func``   ``scan_en`` 0, ``test_mode`` 0,     normal operation and scan
           BIST select 0                       capture
``bist``   BIST select 1                       the collars' paths into the
                                               macros' BIST ports
``shift``  ``scan_en`` 1, ``test_mode`` 1,     scan shift
           both clocks at 25 MHz
=========  ==================================  ================================

The BIST select is set by case analysis on the wrappers' select register
``bist_sel_q``, not on ``A_BIST_EN``, because the macro's Liberty gives
``A_BIST_EN`` no timing arc. The select forces ``A_MEN`` low in ``bist`` and
``A_BIST_MEN`` low in ``func``, which turns off the other port's conditional
checks. Both levels have all three modes.

The top's port delays count from the mean clock arrival at the registers.

==============================  ===========  ==========  ==========
Ports                           Clock        Input       Output
==============================  ===========  ==========  ==========
``tone_in_*``                   ``clk``      3.8 ns
``tone_out_*``                  ``clk``                  4.7 ns
``upd_*``                       ``clk``      5.1 ns      5.1 ns
``s_axi_*``                     ``axi_clk``  8.5 ns      8.5 ns
scan and test, in ``shift``     both         40% of T    40% of T
==============================  ===========  ==========  ==========

The framers sit next to the engine, the IFFT engines are across the die, and
the adaptation processor is far away, which is why the delays differ.


Scan
====

All flops are scan flops except the first stage of each synchronizer. Each
partition has eight chains and the top has four, three on ``clk`` and one on
``axi_aclk``. No chain is longer than 600 flops and no chain mixes clock
domains. Eight chains per partition hold up to 4,800 flops, and the top's
chains hold up to 1,800 core-clock and 600 AXI-clock flops, well above the
expected counts. Flops are swapped after the floorplan and stitched by
location after the first global placement. The scan ports exist in the RTL
from the start, with outputs tied low, to keep the RTL and the abstract in
agreement.
Capture is timed by ``func``.


Floorplan
=========

All sizes in this section are estimates from the macro sizes in the kit's LEF
files and the planned cell count. The partition outline is fixed at RTL freeze
from the measured area, and the die follows from it by the relations below.


Macros
------

================================  ==================  ===========  =====
Macro                             Width x height      Area         Count
================================  ==================  ===========  =====
RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46 um  263,946 um2  16
RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78 um  93,181 um2   2
================================  ==================  ===========  =====

Both have all signal pins on the south edge on Metal2, with the clock pins
near the middle (x = 385 to 387 um), and supply pins as Metal4 stripes. They
obstruct Metal1 to Metal4, and signals may cross them only on Metal5 and
above. Each macro has a halo of at least 20 um.


Partition outline
-----------------

Utilization is (standard-cell area + macro area) / core area, measured on the
routed partition, and must come to 54%. The partition's rows fill its whole
outline (there is no core ring), so the core area is the outline. With about
0.40 mm2 of cells after scan, clock tree and repair (about 17,000 cells) and
4 x 263,946 um2 = 1.056 mm2 of macros, the area is

    A = (0.40 + 1.056) / 0.54 = 2.70 mm2

The four partitions stand in a row, all in R0, above a strip of height s that
holds the top's logic. With partition width w and height h = A / w, channel c
between partitions, margin e_x at the west and east ends and margin e_y at the
north edge, the die is 4w + 3c + 2e_x wide and h + s + e_y high. The outline
must be a 2:1 rectangle, so

    4w + 3c + 2e_x = 2 (A / w + s + e_y)

With s = 0.40 mm, c = 30 um, e_x = 25 um and e_y = 10 um this gives
w = 1.25 mm and h = 2.16 mm, both rounded to the site (0.48 um) and row
(3.78 um) grid. We take 30 um channels, rather than the specification's 40 um
limit, to leave room if the outline changes. At RTL freeze the relation is
solved again for w with the measured A and the same c.

The width leaves two columns of 233 um beside the centered macros. Vertical
signals cannot cross the macros, because Metal2 and Metal4 are blocked.
Everything between the macro rows and the southern logic runs in these
columns. The most is beside ``u_delta0``: the read data of the three macros
above it (192 bits), the shared write data and BIST write data (128), two
addresses (20) and about 20 controls, about 360 wires in all. The columns
offer about 1,770 Metal2 and Metal4 tracks and are lightly loaded.

The macros stand one per row, in R0, with their pin edges facing south
towards logic bands that hold their read registers, write registers and collar
logic. The delta banks are nearest the lanes and the base table is farthest,
because a delta bank is read for each tone.

.. table:: Partition, from the south edge

   =========  =================================================================
   Height     Region
   =========  =================================================================
   474 um     pins, port registers, fetch, decompressor, lanes, and the band of
              ``u_delta0``
   376.46 um  ``u_delta0`` with halos
   60 um      band of ``u_delta1``
   376.46 um  ``u_delta1`` with halos
   60 um      band of ``u_delta2``
   376.46 um  ``u_delta2`` with halos
   60 um      band of ``u_base``
   376.46 um  ``u_base`` with halos
   2,160 um   total
   =========  =================================================================

A 60 um band holds 15 rows, which is enough for a 64-bit read register, the
write registers and the collar's share. Data read from ``u_base`` travels
about 1.8 mm to the decompressor, and the delta word schedule gives it a whole
cycle for that (edges 3 to 4).


Partition pins
--------------

All partition pins are on the south edge, facing the strip. The tone inputs
(237) are near the west end, the outputs (65) near the east end, and the write
port, BIST, reset and scan pins lie in between, with the clock pin at the
middle (x = 625 um). At two Metal2 pitches per pin (0.96 um) the 406 pins take
about 390 um of the 1,250 um edge. Because the four partitions have the same
surroundings, one set of budgets serves all four placements.


Die and strip
-------------

===========================  ==================================================
Item                         Estimate
===========================  ==================================================
die                          5.14 x 2.57 mm (13.2 mm2), 2:1
partitions                   1.25 x 2.16 mm at x = 25 + 1,280p um, y = 400 um,
                             R0
channels between partitions  30 um, plain (limit 40 um)
strip                        0.40 mm high, full die width
===========================  ==================================================

The strip carries all top logic, the two staging macros and the clock trunk.
Data flows from west to east along it:

===========  ==================================================================
x (mm)       Content
===========  ==================================================================
0 to 0.35    tone input register and acceptance logic, next to the tone pins on
             the lower part of the west edge, with the clock and reset ports
             at the south-west corner
0.35 to 2.0  the two staging macros side by side, MX, pins facing north, with
             their register band above them
2.0 to 3.2   queue control, write port drivers, AXI slave and registers, BIST
             controller and reset synchronizers, over their south-edge pins
3.2 to 5.14  gather and output register, next to the output pins on the lower
             part of the east edge
===========  ==================================================================

The scan pins of each partition's chains are on the south edge under that
partition and do not run along the strip.

The strip's height is set by wiring, not by area. At the partition's average
cell size the top's roughly 11,000 cells need about 0.26 mm2, against 1.8 mm2
of strip outside the staging macros. What matters is the number of bus wires
running along the strip. The broadcast and the gather are each routed as one
buffered trunk per bit, tapped at each partition. The write data, write
address, ``mbist_start`` and ``rst_n`` (78 wires) are shared by all four
partitions, and each partition adds 7 wires of its own (write valid and ready,
BIST done and four fail bits).

.. table:: Wires along the strip

   =================================  =========  ======  ==============  =====
   Cut                                Broadcast  Gather  Write and BIST  Total
   =================================  =========  ======  ==============  =====
   ``u_part0`` / ``u_part1`` channel  237        65      85              387
   middle, ``u_part1`` / ``u_part2``  237        130     92              459
   ``u_part2`` / ``u_part3`` channel  237        195     85              517
   =================================  =========  ======  ==============  =====

These wires run on the horizontal layers Metal3 and Metal5 (0.42 um pitch).
Beside the staging macros the strip is 400 um less 158.78 um for the macros
and their halos and 60 um for their register band, which leaves 181 um, or
about 860 Metal3 and Metal5 tracks. Metal5 over the macros adds up to about 280
more, less the straps there.
At most about 400 wires pass there, under half of the tracks beside the
macros, and the rest is left for local routing and the router's layer
adjustments. Keeping bus wires to half the tracks gives the strip height:

    s ≥ 118.78 + 40 + 60 + 400 · 0.42 / (2 · 0.5) um ≈ 387 um

which we round to 0.40 mm. Where there is no macro, the full 400 um offers
about 1,900 tracks. The staging macros stand in the western half because the
count rises to the east, where the gather grows. The strip's height is checked
against global-route congestion at the top's first placement.


Top pins
--------

The tone port (226 pins including ``tone_in_ready``) is on the lower part of
the west edge, and the output port (257 pins) on the lower part of the east
edge. On Metal3 at two pitches per pin (0.84 um) they take about 190 um and
216 um, which fits within the strip's 400 um. The update stream, AXI4-Lite,
reset, clock and scan ports (264 pins) are on the south edge, with both clock
ports at the south-west corner where the chip's clock unit sits.


Layers
------

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails,
Metal5 straps across the macros' Metal4 supply pins, and TopMetal1 straps,
which are the partition's supply pins. The top routes signals up to TopMetal2
and has TopMetal2 straps over the whole die, joined to the partitions'
TopMetal1 pins. The strip uses Metal1 rails with TopMetal1 and TopMetal2
straps, and Metal5 straps over the staging macros. Each macro's ``VDDARRAY!``
pin is joined to the VDD net.


Power grid and IR drop
----------------------

The specification allows a static drop of 3% per rail. The two levels' drops
add, so the limit is split 1.5% (18 mV at 1.20 V) for the partition, from its
TopMetal1 pins to any cell or macro pin, and 1.5% for the top, from its
supply pins to the partitions' pins and its own cells. The drop is analyzed at
the typical corner with the power of the sustained workload.

BIST puts more current into the macro rows than the workload does. The
datasheet gives 118.1 uW/MHz for a 1024x64 access at the typical corner, and a
macro accessed in each cycle draws 12.5 mW. The workload reads 1.25 words per
tone (one delta word plus eight base words per 32 tones), which is about
2.0 mW per partition. Running all four macros of a partition at once would
draw 50 mW. Testing them one after another keeps BIST at 12.5 mW per
partition, and the project's own power-grid run repeats the static analysis
with BIST activity.


Clock distribution
==================

The clock enters at the south-west corner. The farthest partition clock pin,
that of ``u_part3``, is about 4.9 mm of wire away, and the farthest macro
clock pins in it another 1.8 mm. The top's trunk is a placed, balanced tree
along the strip from the port to the four partition clock pins, with equal
delay to each. The top's own registers hang on branches padded to the same
latency as the partitions' registers, and all core-clock sinks of both levels
land in one window. Where possible a top port register hangs from the same
trunk tap as the partition it talks to, which makes most of their clock path
shared.

==============  ========  =====================================================
Budget          Limit     Item, slow corner
==============  ========  =====================================================
1.8 ns          none      top clock port to each partition ``clk`` pin, the
                          four within 0.1 ns
2.0 ns          none      partition ``clk`` pin to its flops and macro clock
                          pins, spread 0.3 ns
about 3.8 ns    5.1 ns    insertion to any flop or macro clock pin, flat
3.5 to 4.1 ns   0.6 ns    skew window over all core-clock sinks of both levels
under 10%       10%       hold buffers, as a share of cell area
==============  ========  =====================================================

The partitions' sinks land between 3.6 and 4.0 ns (0.1 ns between the four
entry points and 0.3 ns inside). The top's own sinks are padded into the
same window, which leaves them 3.5 to 4.1 ns. The 1.3 ns between the estimated
insertion and its limit covers the trunk's length if the die grows at RTL
freeze.

Macro clock pins may sit at the early side of the window. An early macro
clock helps both the 7.27 ns read and the 1 ns input hold. ``axi_aclk`` has a
small tree of its own, and its sinks are balanced into the same window so that
the paths between the domains see no extra skew.


Partition budgets
=================

Each partition port is registered at the pin, so the budgets mostly serve the
top's wires, and one set holds in all four placements. Port delays count from
the mean clock arrival at the registers. The period T is 9.435 ns.

=========  ==========  =====  =================================================
Direction  Delay, max  Share  Partition ports
=========  ==========  =====  =================================================
input      5.19 ns     55%    ``tone_in_valid``, ``tone_in_index``,
                              ``tone_in_data``
output     5.19 ns     55%    ``tone_out_valid``, ``tone_out_data``
input      4.72 ns     50%    ``coef_wr_valid``, ``coef_wr_addr``,
                              ``coef_wr_data``, ``mbist_start``, ``rst_n``
output     4.72 ns     50%    ``coef_wr_ready``, ``mbist_done``, ``mbist_fail``
both       16 ns       40%    ``scan_in``, ``scan_en``, ``test_mode`` and
                              ``scan_out``, in ``shift`` (40 ns period)
=========  ==========  =====  =================================================

The delay is the top's share of the period, and the min delay at each
partition pin is 0.0 ns.

The broadcast and the gather give the top 55% of the period because they
carry buffered wire of up to 4.5 mm, from the west end of the strip to
``u_part3`` and from ``u_part0`` to the east end. The write and BIST ports come
from the middle of the strip and get an even split.

Hold on boundary paths is fixed on the top side, so the partition stays the
same in all placements. Between a top register and a partition register the
trunk and the padded branches leave about 3.7 ns of clock path unshared (the
3.8 ns insertion less the common root). On-chip variation of 5% makes the
launch clock early and the capture clock late by 5% of that each. On each
boundary path the top must therefore deliver, beyond a min delay of 0.0 ns at
the partition pin:

==========================================  ===========
Term                                        Slow corner
==========================================  ===========
hold uncertainty                            0.05 ns
OCV on the unshared clock, 2 x 5% x 3.7 ns  0.37 ns
skew allowance, half the 0.6 ns window      0.30 ns
total                                       0.72 ns
==========================================  ===========

The skew term covers a capturing register up to half the window later than
the mean arrival. Without the OCV term, a short broadcast wire to ``u_part0``
could meet the budget and still fail hold in the flat run. The top's hold repair
supplies the 0.72 ns, and the flat run across both levels with extracted
parasitics checks it at both corners. The clock report lists each partition's
measured entry latency against its 1.8 ns budget.


Sizes
=====

===========================  ===============  ===========
Level                        Cells, estimate  Macros
===========================  ===============  ===========
``vce_partition``            17,000           4 x 1024x64
``housefly_vce``, own logic  11,000           2 x 256x64
flat, as placed              79,000           18
===========================  ===============  ===========


Verification
============

The self-checking testbench drives the top's ports from the rules in this
document and in *Housefly-VCE ports and registers*, and compares each output
with the reference model. Each run prints ``FIGURE latency_cycles N``, the
port-to-port latency it measured, and fails if any tone differs. The sustained
workload also prints ``FIGURE tone_interval_cycles N``, the mean cycles between
processed tones with all outputs correct. The goals are an interval of at most
8 cycles, 13.24 M tones/s or more at the signed-off period, and a latency of at
most 12 cycles plus the interval, the same in every run.

=======================  ======================================================
Run                      Covers
=======================  ======================================================
``workload``             sustained tones at the 8-cycle interval with updates,
                         throughput and the activity for power
``extremes``             saturation of coefficients and outputs, the largest
                         exponents, N at 32 and at its maximum, and changing N
                         while running
``drops_and_realign``    enabling in mid-symbol, early tones, RESYNC, and
                         realigning with RESTART
``core_reset``           ``rst_n`` alone in mid-traffic, and a tone in the
                         first cycle that ``tone_in_ready`` is high
``axi_reset``            ``axi_aresetn`` alone in mid-traffic, and an access in
                         the first cycle after it ends
``bist``                 BIST started with tones and updates in flight, results
                         and zeroed macros
``queue``                queue full and empty, hold, UPD_RELEASE, and updates
                         against tones on the same word
``registers``            each register and field, responses, strobes,
                         TONE_COUNT limits and same-cycle accesses
``make bench-one-lane``  a short run of the one-lane build
=======================  ======================================================
