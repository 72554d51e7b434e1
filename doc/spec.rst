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
requests meet, is given in *Housefly-VCE ports and registers*. The partition
outline was fixed at RTL freeze, commit e1d8bc7.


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
#. The tone's delta, a two's-complement value from -2 to +1, is shifted left
   by the stored exponent. At the first tone of a group that is already the
   new exponent. The shifted delta is kept at full width, up to ±65,536 with
   exponent 15, and is not limited to 12 bits.
#. The shifted delta is added to the running value, and only the sum is
   saturated to [-2048, 2047].

So the first tone of a group uses the base plus its own delta scaled by the
new exponent, not the bare base. Because saturation follows each add, a
component that hits a limit stays there until a delta of the other sign pulls
it back. Exponent 15 with a delta of -2 drives any running value to -2048.

When the tone count N is not a multiple of 32, the last group is short. The
tone after the wrap has index 0 and reloads the bases of group 0.

Coefficients are read as Q2.10 numbers, in which 1024 stands for 1.0. A
diagonal of 1024 with zeros elsewhere passes x through unchanged.


Precoding arithmetic
--------------------

Each lane forms, for each component, the full-precision sum
S = Σ C(l,k)·x(k) over the eight columns. A product is 12 x 14 bits, and the
complex sum of eight products needs 30 bits per component. The result is

    y = sat16((S + 512) >>> 10)

where >>> is an arithmetic shift. This rounds half towards plus infinity and
saturates to [-32768, 32767]. Every 14-bit code of x is a valid input,
-8192 included, and y may take the value -32768.

The number of lanes changes only the timing, never a result.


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
                Bits [31:28] and [63:60] are ignored and are written as zero.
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
                                                each group, and the write slot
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

A processed tone enters the partition input registers with its index. In the
next cycle the fetch unit reads delta bank index[11:10] at word index[9:0]. At
the first tone of a group it also reads base word 8g in that same cycle, leaves
the next cycle free, and reads base words 8g+1 to 8g+7 in the seven cycles
after that, each just in time for its column cycle. The base word of column 0
waits in the read register over the free cycle, which gives an update a write
slot inside the burst. Each lane then takes column k of the tone in column
cycle k. The decompressor hands each lane one coefficient per cycle, and the
lane multiplies it with x(k) and accumulates. After the eighth column the sum
is rounded, saturated and registered at the output pins.

The next tone can reach the partition input registers eight cycles after the
current one, which is before the current tone's last columns are used. So x
and the delta word are copied into hold registers in the decompressor that
serve the eight column cycles. The running value of C(l,k) is read and written
once per tone, in column cycle k. Consecutive updates of one coefficient are
thus at least eight cycles apart, and there is no read-after-write hazard.


One lane
--------

The number of multiply-accumulate lanes is the parameter ``LANES`` on both
``housefly_vce`` and ``vce_partition`` (1 or 2, default 2). The RTL builds and
works with both values. With one lane, the lane computes line 2p in the first
eight column cycles and line 2p+1 in the next eight, and the partition outputs
both at once. Tones must then be at least 16 cycles apart, the tone count is
at most 1,536, and the framers send only the lowest 1,536 tones.

The partition is hardened once and placed four times, so the top instantiates
it without a parameter override. Its own default of ``LANES`` must therefore
equal the top's. A one-lane build sets both (``make bench-one-lane`` does so
for the simulator).

The first synthesis of both values gave 12,136 partition cells with two lanes
and 8,370 with one, against the planned 17,000 (runs/r01). Two lanes came
nearer, so the engine keeps ``LANES`` = 2 and its 8-cycle tone interval.


Macro timing and the wrapper
----------------------------

At the slow corner the macro's clock-to-output is about 7.27 ns of the
9.435 ns period, and its input hold is about 1.05 ns with a negative setup,
because the macro samples its inputs well after the clock pin. The
micro-architecture follows from that. Each read data bus is registered in the
wrapper, right under the macro's output pins, with no logic in front of the
register, and the datapath and the BIST collar both read that one register.

The read register loads only at the edge after a read of either port. A
register ``read_q`` takes the read strobe of both ports at the edge where the
macro samples the read, and opens the register's clock gate for the next edge,
so the macro's long output delay still meets no multiplexer. The macro holds
``A_DOUT`` from one read to the next, because a write never passes its data
through, so the register holds the same word as if it loaded in every cycle. A
read sampled at edge E is in the register from edge E+1 until the next read.
From reset until the first read of its macro the register holds zero.

The wrapper drives the macro pins as follows.

=========================  ====================================================
Macro pin                  Driven by
=========================  ====================================================
``A_MEN``, ``A_BIST_MEN``  functional enable gated by ``~bist_sel_q``, collar
                           enable gated by ``bist_sel_q``
``A_WEN``, ``A_BIST_WEN``  the port's write enable ANDed with its ``A_MEN`` or
                           ``A_BIST_MEN``
``A_REN``, ``A_BIST_REN``  the port's ``A_MEN`` or ``A_BIST_MEN`` and not its
                           write enable, so a write-through never occurs
``A_BM``, ``A_BIST_BM``    all ones, because each write is a whole word
``A_BIST_EN``              the collar's enable ANDed with ``bist_sel_q``
``A_DLY``                  tied high, as the datasheet recommends
``A_CLK``, ``A_BIST_CLK``  ``clk``
=========================  ====================================================

A disabled port therefore has all three enables low. The macro's Liberty
charges a clock edge 0.436 pJ on each clock pin of a disabled 1024x64 port
whose read enable is high, and nothing with all three low.

``bist_sel_q`` is the wrapper's BIST select register. The datasheet forbids
any access in the cycle before and the cycle after ``A_BIST_EN`` changes,
which sets the BIST entry and exit sequence given under Memory BIST. Each
wrapper also asserts in simulation that no access falls next to a change of
``A_BIST_EN``.


Top
===

===================  =================  =========================================
Unit                 Instance           Job
===================  =================  =========================================
``vce_tone_in``      ``u_tone_in``      input register, tone index, acceptance
                                        decision, drop flags and count, and the
                                        broadcast of {valid, index[11:0],
                                        data[223:0]}
``vce_gather``       ``u_gather``       output register for the four partitions'
                                        64-bit results, and the check that their
                                        valids agree
``vce_update``       ``u_update``       update stream slave, 256-entry queue in
                                        ``u_stage_data`` and ``u_stage_addr``,
                                        and the drain into the partitions' write
                                        ports
``vce_axi_regs``     ``u_regs``         AXI4-Lite slave and register file on
                                        ``axi_aclk``
``vce_full_scale``   ``u_full_scale``   full-scale detectors on the output
                                        register and the FULL_SCALE register,
                                        on ``clk``
``vce_mbist_ctrl``   ``u_mbist``        BIST controller for all 18 macros, and
                                        the collar of the two staging macros
``vce_reset_sync``   ``u_core_reset``   reset synchronizers with a test-mode
                     ``u_axi_reset``    bypass
``vce_reset_stage``  ``u_reset_part0``  retiming register of the core reset at
                     to                 each partition's reset pin, with a
                     ``u_reset_part3``  test-mode bypass
===================  =================  =========================================

Clock gates are used only through ``vce_clock_gate``, which wraps
sg13g2_slgcp_1 with ``scan_en`` on its test enable. Every register bank that
can stand still for a cycle has one, with an enable that is a register or
comes from registers and ports through a little logic. The groups and their
enables are listed under Power.

The broadcast leaves the top's input register with no logic after it. The
acceptance decision is made in front of that register, from the port valid
and registered state only. The port's data bits are ANDed with
``tone_in_valid`` in gates that stand at the west pins, because the register
bank stands 2 mm away in the middle of the strip (see Register banks in the
strip) and the port may carry any data between tones. A processed tone always
has its valid high, so the register takes the same data.

The gather output register loads the four partitions' results side by side,
with partition p in ``tone_out_data[64p+63:64p]``. ``tone_out_valid`` is high
when the valids of all four partitions are high. If some but not all of them
are high in a cycle, no output is given and FLAGS.GATHER_MISMATCH is set. All
four partitions see the same broadcast and leave reset in the same cycle, so
a mismatch points to a fault.

The full-scale unit stands beside the output register at the east end and
reads its outputs. For each line it compares the real and the imaginary part
with ``0x7FFF`` and ``0x8000``, and with ``tone_out_valid`` high a match sets
the line's FULL_SCALE bit at the next edge. The flags are core-domain
registers, read by the register file like FLAGS. Their clear is not a command
level from the AXI domain. The register file shows a FULL_SCALE write with
byte 0 while it is performed (``full_scale_write``), which is high for the two
``clk`` cycles before cycle R, and the unit clears in the cycle after it falls
with the mask from the write data register, which holds through cycle R.
So the unit adds only core-domain registers, eight flags and one that holds
``full_scale_write`` for a cycle. They are scan flops in the east core-clock
chain (see Scan). Unlike the other register banks the flags have no clock
gate, because they are only nine flops.


Pipeline and latency
====================

Latency is counted at the ports, from the cycle in which a tone is at the tone
port to the cycle in which ``tone_out_valid`` is high for it. It is exactly 20
cycles with two lanes and 28 with one, for all tones, whatever the data, gaps,
updates or partition. Every run of ``make bench`` prints
``FIGURE latency_cycles 20``, and ``make bench-one-lane`` prints 28. At the
partition pins the latency is 18 cycles (26 with one lane), and the top adds
its input and output registers.

The schedules number clock edges, with edge 0 being the edge at which the
top's input register captures the tone. The tone is at the port in the cycle
that ends with edge 0, and ``tone_out_valid`` is high in the cycle that begins
with edge 19 (edge 27 with one lane).

.. table:: Two lanes

   =======  ===================================================================
   Edge     Stage
   =======  ===================================================================
   0        top input register, in the middle of the strip
   1        partition input registers (the broadcast reaches all four in one
            cycle)
   2        delta bank samples its address, and at a group's first tone the
            base table samples column 0
   3        delta read register in the wrapper (and column 0's base word)
   4        delta and x hold registers in the decompressor, operands of
            column 0
   4 to 10  base table samples columns 1 to 7, at a group's first tone
   5 to 12  coefficient registers of columns 0 to 7
   6 to 15  partial products, products and complex sum, three edges per
            column
   9 to 16  accumulate columns 0 to 7
   17       round and saturate into the lane's result register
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
   9 to 16   accumulate line 2p
   17        round and saturate line 2p
   18        line 2p moves to a holding register
   17 to 24  accumulate line 2p+1
   25        round and saturate line 2p+1
   26        partition output registers
   27        top output register
   ========  ==================================================================

Base word k (k from 1 to 7) is sampled at edge 3+k, is in the read register at
4+k and feeds the coefficient step that ends at edge 5+k. Column 0's word is
sampled at edge 2 and held in the read register until it is used at edge 5.
The base table's read register drives the step directly, so the wire from
``u_base`` to the decompressor and the step share one cycle.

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
the TONE_COUNT register. It follows TONE_COUNT in every cycle while the index
is 0, which is the case after a wrap, after RESTART and after a core reset, up
to and including the cycle of the index-0 tone. From that tone on it is held
until the next wrap. So the count in force when a symbol's first tone arrives
governs the whole symbol, and software can write TONE_COUNT at any time.
RESTART makes the index of the next tone 0.

A tone is processed, which means broadcast with valid to the partitions, only
if all of these hold:

* CTRL.ENABLE is 1,
* BIST is not running (from BIST_START until BIST_DONE),
* the last processed tone entered at least 8 cycles earlier (16 with one
  lane),
* RESYNC is 0, or the tone's index is a multiple of 32.

Spacing is counted from the last processed tone only, so a tone exactly 8
cycles (16 with one lane) after it may be processed, and dropped tones do not
restart the count.

Any other tone is dropped. A dropped tone produces no output, but it still
advances the index, which keeps the count aligned with the framer. Every
dropped tone sets RESYNC, whatever the reason, and also when its own index is
a multiple of 32. BIST_START sets it too, at the edge that ends the write's
cycle R, whether or not tones come during BIST. RESYNC is cleared only when a
tone whose index is a multiple of 32 is processed. RESYNC is needed because a
dropped tone's deltas are never added, so the rest of its group would run on
wrong coefficients, and because BIST rewrites the macros with zeros under the
decompressor's running values. With RESYNC the engine restarts cleanly at the
next group's base. RESTART changes neither RESYNC nor the spacing count.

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
index. A word taken from the port waits in an input register until it is
pushed, and the head of the queue is read ahead into the macro's read register
and then into the write register that drives the partitions' write ports.
Both macros are single-port, so each cycle is either a push or a pop, and the
two alternate when both are waiting. While CTRL.UPD_HOLD is 1 or
UPD_RELEASE.ARMED is 1 the queue fills and nothing drains, which lets a batch
of up to 256 words be released at once.

The head word goes to partition addr[13:12] over that partition's write port.
The data and address buses are shared by the four partitions, and each
partition has its own valid and ready. The queue drains in order, and words
are written in the order in which they were taken, across all partitions.

A partition holds one word at a time. It takes a word when ``coef_wr_valid``
and ``coef_wr_ready`` are both high, and ``coef_wr_ready`` stays low until the
word is in its macro, so it takes at most one word every second cycle. In the
partition, ``u_fetch`` writes the word in the first cycle in which its macro
is not read. A delta bank is read at most once in 8 cycles. The base table is
read in eight of the nine cycles that follow a group's first tone and is
otherwise free. A tone whose delta or base read happens after a word was
written to the macro uses the new word. The exact rule for a tone and an
update of the same word is given in *Housefly-VCE ports and registers*,
section Update against tone.

A live update of a group's bases and deltas must not be mixed with the group's
tones in flight, or some tones would add new deltas to a running value built
from the old base. UPD_RELEASE holds a batch until a chosen tone index
enters, which lets software land a whole group's change between two passes of
that group. The sequence is in *Housefly-VCE ports and registers*, section Live
update.


Memory BIST
===========

BIST runs March C- on all 18 macros:

    up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0

That is ten accesses per word, or 10,240 cycles for a 1024x64 macro and 2,560
for a 256x64 macro, at one access per cycle.

A write of COMMAND.BIST_START starts it. From then on tones are dropped,
``upd_ready`` goes low, and the queue stops popping once the word already
offered to a partition is taken. The rest of the queue is discarded. The
controller then waits at least 24 cycles, so that every tone taken before the
start has finished its memory reads, and until STATUS.WRITES_IDLE is set. Only
then does it pulse ``mbist_start`` to the four partitions and start its own
collar on the two staging macros.

Each collar tests its macros one after another, to limit the macro current
(see Power grid and IR drop). For each macro the collar:

#. sets the wrapper's select register and waits one idle cycle,
#. raises ``A_BIST_EN`` and waits one idle cycle, provided its active and
   select registers agree on that one macro,
#. runs the march,
#. waits one idle cycle and lowers ``A_BIST_EN``,
#. waits one idle cycle and clears the select register.

Neither ``A_MEN`` nor ``A_BIST_MEN`` is high in the cycle before or after an
``A_BIST_EN`` change. A read sampled by the macro at edge E is compared with
the expected value at edge E+2 (the wrapper's read register takes it at
E+1), and a mismatch sets that macro's fail bit at edge E+3.

BIST_DONE and BIST_FAIL are set from cycle R + 41,021, where R is the cycle
of the BIST_START write (see *Register port* in the interface document), and
``upd_ready`` rises at the start of cycle R + 41,022. The count holds under
any tone and update traffic, because WRITES_IDLE is set by the end of the
drain:

==========================================  ============
Step                                        Clock cycles
==========================================  ============
start registered in the controller          1
drain                                       24
partitions' ``mbist_start`` pin register    1
collar launch                               1
four 1024x64 macros, each 10,240 accesses   40,992
and 8 cycles of entry and exit
collar done into the partition's pin        1
register
controller done                             1
BIST_START to BIST_DONE                     41,021
==========================================  ============

The staging pair takes 5,136 cycles and finishes within the partitions' run.
The whole run takes 0.387 ms.

STATUS.BIST_DONE is set when every collar has finished and returned its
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
a clock edge. Each of the top's own flops in the domain takes the
synchronizer output on its asynchronous reset pin, and each partition's flops
take their retiming register's output (below), so assertion and release are
timed paths (clear arc, recovery and removal). The reset therefore needs a running clock, and its
minimum pulse is given in *Housefly-VCE ports and registers*, section Resets.
In ``test_mode`` the synchronizers are bypassed and the resets come straight
from the ports.

Asynchronous assertion is avoided on purpose. A flop that clears at an
arbitrary moment could change a macro's address or data inside its 1.05 ns
input hold window and corrupt a write, and a register read by the other domain
could change at a moment that no timing check covers.

The core reset reaches each partition through its own retiming register
(``vce_reset_stage``), which stands in the strip at the partition's ``rst_n``
pin. The synchronizer's output then has a whole cycle to cross the strip, on
the same net that resets the top's own flops, and each partition's reset pin
sees a short net from a register clocked with the partition. All four
retiming registers sample the same synchronizer output, so the partitions
enter and leave reset in the same cycle, one cycle after the top's own core
logic. Nothing that the top sends a partition is lost to this: the top's
logic leaves reset at the second ``clk`` edge after ``rst_n`` rises,
``tone_in_ready`` rises at the third and the first tone is captured at the
fourth at the earliest, while the partitions leave reset at the third edge and
capture the broadcast at the fifth. The top offers no update word before a
partition's ``coef_wr_ready`` rises. In test
mode the retiming register is bypassed like the synchronizer.

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_n`` alone        clears the datapath, tone index, N_work, RESYNC, spacing
                       state, update queue, write slots, BIST state, STATUS,
                       FLAGS, FULL_SCALE, DROP_COUNT and UPD_RELEASE. Keeps
                       the macro
                       contents and the AXI register file (CTRL, TONE_COUNT).
``axi_aresetn`` alone  clears the AXI slave state and returns the AXI register
                       file to its reset values (engine disabled, no hold,
                       TONE_COUNT at its maximum). Keeps all core-domain
                       state, including N_work, UPD_RELEASE and the queue.
=====================  ========================================================

A core reset during BIST stops it, the staging macros' collar at once and the
partitions' collars one cycle later, and the macro contents are then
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
all modes, and 5% of on-chip variation is applied to cell and wire delays.
Setup and hold are met at the slow corner (1.08 V, 125 C) and hold also at the
fast corner. The kit's fast standard-cell library is at 1.32 V and -40 C while
the SRAM library is at 1.32 V and -55 C, and the fast corner pairs the two.

=========  ==================================  ================================
Mode       Settings                            Purpose
=========  ==================================  ================================
``func``   ``scan_en`` 0, ``test_mode`` 0,     normal operation and scan
           BIST select 0                       capture
``bist``   BIST select 1, ``scan_en`` 0,       the collars' paths into the
           ``test_mode`` 0                     macros' BIST ports
``shift``  ``test_mode`` 1, both clocks at     scan shift, and ``scan_en``
           25 MHz                              against its budget
=========  ==================================  ================================

In ``shift`` the tester switches ``scan_en`` between shift and capture, so it
is not a constant there. Its paths from the port to the scan enable of every
scan flop and the test enable of every clock gate are timed against its port
budget, and the scan and functional data paths are both timed at the shift
clock. The partitions' timing views are written with ``scan_en`` free for the
same reason, so the top finds its checks at the partition pin.

The BIST select is set by case analysis on the wrappers' select register
``bist_sel_q``, not on ``A_BIST_EN``, because the macro's Liberty gives
``A_BIST_EN`` no timing arc. The select forces ``A_MEN`` low in ``bist`` and
``A_BIST_MEN`` low in ``func``, which turns off the other port's conditional
checks. Both levels have all three modes.

Because the macros' BIST inputs have hold checks only in ``bist``, the layout
flows of both levels repair setup and hold in six scenes, each mode at the
slow and the fast corner. Repairing ``func`` alone left hold misses of up to
0.26 ns into the BIST ports (runs/r05).

The top's port delays count from the mean clock arrival at the registers.

==============================  ===========  ==========  ==========
Ports                           Clock        Input       Output
==============================  ===========  ==========  ==========
``tone_in_*``                   ``clk``      3.8 ns      3.8 ns
``tone_out_*``                  ``clk``                  4.7 ns
``upd_*``                       ``clk``      5.1 ns      5.1 ns
``s_axi_*``                     ``axi_clk``  8.5 ns      8.5 ns
scan and test                   both         40% of T    40% of T
==============================  ===========  ==========  ==========

``tone_in_ready`` is an output of the tone port and gets the framers' 3.8 ns.
The framers sit next to the engine, the IFFT engines are across the die, and
the adaptation processor is far away, which is why the delays differ. The
reset ports are asynchronous. In mission mode each reaches only the first
stage of its synchronizer, and its wire is bound to 40% of its clock's period
for the test-mode bypass.


Scan
====

All flops are scan flops except the first stage of each synchronizer. Each
partition has eight chains and the top has four, three on ``clk`` and one on
``axi_aclk``. No chain is longer than 600 flops and no chain mixes clock
domains. At the top, ``scan_in[8p+c]`` and ``scan_out[8p+c]`` are chain c of
partition p, bits 32 to 34 the top's core-clock chains from west to east along
the strip, and bit 35 its AXI-clock chain. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global
placement, and each chain ends in a buffer at its output pin. The scan ports
exist in the RTL from the start, with outputs tied low, to keep the RTL and
the abstract in agreement. Capture is timed by ``func``.

The placed partition holds 2,635 flops in chains of 330 and 329, and the
placed top 999 core-clock flops in three chains of 333 and 90 AXI-clock flops
(``make check-floorplan check-floorplan-top``, run r31).


Floorplan
=========

The floorplan follows the data flow. The four partitions stand side by side in
a row, all in R0, with plain channels between them. Under them a strip holds
all of the top's logic, the two staging macros and the clock trunk. Tones
enter at the west end of the strip and leave at the east end, and every
partition pin faces the strip.


Macros
------

================================  ==================  ===========  =====
Macro                             Width x height      Area         Count
================================  ==================  ===========  =====
RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46 um  263,946 um2  16
RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78 um  93,181 um2   2
================================  ==================  ===========  =====

Both have all signal pins on one long edge on Metal2, with the clock pins
near the middle (x = 385 to 387 um), and supply pins as Metal4 stripes. They
obstruct Metal1 to Metal4, and signals may cross them only on Metal5 and
above. Each macro has a halo of at least 20 um in the partition and 10 um at
the top.

The plan asked for 20 um round the staging macros too, and the top keeps
10 um. The halo keeps cells off the macro's edge so that the router can reach
its pins, and at the top its pins face the register band, whose read and
write registers must stay within 100 um of them. With 10 um every pin was
reached, the global route ended with 2 gcell edges one track over the
adjusted capacity, which the detailed router absorbed, and the routed top has
no DRC violation. The hold buffers into the macros sit in the band right at
the pins. A
20 um halo would take another 10 um of rows from each side of the band and
move those registers and buffers away from the pins, for no gain in routing.


Partition outline
-----------------

The outline is 1,245.6 x 2,090.34 um, frozen at RTL freeze. The core is
1,226.4 x 2,067.66 um, which is 547 rows of 3.78 um, with margins of 9.6 um
(20 sites) on the west and east and 11.34 um (3 rows) on the south and north.
There is no core ring.

Utilization is (standard-cell area + macro area) / core area, measured on the
routed partition, and must come to 54%. Two conditions fix the outline. The
area gives the product of width and height, and the 2:1 die of the top gives
their ratio.

The area comes from the first whole sign-off run of the routed partition at
the earlier 1,281.6 x 2,160 um outline, which holds 313,479 um2 of standard
cells, scan, clock tree and repair included, at a utilization of 50.8%
(runs/r08). With 4 x 263,946 um2 = 1,055,785 um2 of macros, the core must be

    A = (313,479 + 1,055,785) / 0.54 = 2,535,674 um2

For the ratio we take the top as it was first built (runs/r03). With partition
width w and height h, channels of 29.76, 30.24 and 29.76 um and side margins of
20.8 um, the die is W = 4w + 131.36 um wide. With the 448.98 um strip and a
north margin of 20.02 um it is H = h + 469.0 um high. W = 2H gives

    h = 2w - 403.32 um

Together with (w - 19.2)(h - 22.68) = A this gives w = 1,246.2 um and
h = 2,089.2 um. We round the height up to whole rows, 553 of them or
2,090.34 um, which leaves 547 in the core. The width then follows from the
area, 2,535,674 / 2,067.66 = 1,226.35 um of core, rounded up to the 0.48 um
site, which is 1,226.4 um of core and 1,245.6 um of outline. With the
448.98 um strip the die would be 5,113.8 x 2,559.3 um, 2:1 within 0.1%, and
the top's floorplan makes it exactly 2:1 (see Die and strip).

At this outline the routed partition holds 318,199 um2 of cells and the
macros over 2,535,778 um2 of core, which is 54.18%, with no router DRC marker
and no antenna violation, and passes sign-off (runs r09, r13, r16, r18 and
r22).


Inside the partition
--------------------

The macros stand one above the other in the middle of the core, all in R0,
with their pin edges facing south towards logic bands that hold their read
registers, write registers and collar logic. The delta banks are nearest the
lanes and the base table is farthest, because a delta bank is read for each
tone. Each band between two macros is 60 um of rows plus the rounding to the
row grid, so the macros stand about 102 um apart.

.. table:: Macros, x = 230.40 to 1,014.88 um

   ==============  ====================  ==================================
   Macro           y (um)                Below it
   ==============  ====================  ==================================
   ``u_delta0``    404.46 to 740.92      the logic region, from the core's
                                         south edge to 384.46 um
   ``u_delta1``    842.94 to 1,179.40    band of ``u_delta1``
   ``u_delta2``    1,281.42 to 1,617.88  band of ``u_delta2``
   ``u_base``      1,719.90 to 2,056.36  band of ``u_base``
   ==============  ====================  ==================================

The logic region is 373 um high and holds the pins, port registers, fetch,
decompressor, lanes, collar and the read register of ``u_delta0``. Each bit
of a wrapper's read register is placed right under its ``A_DOUT`` pin, just
below the halo, with even bits in the upper row and odd bits in the row below,
and the select register under ``A_MEN``. Left to the placer, some bits were
drawn up to 900 um towards the collar and the decompressor, which the 7.27 ns
read cannot afford.

Beside the macros there are columns of about 201 um on each side, inside the
halos. Vertical signals cannot cross the macros, because Metal2 and Metal4
are blocked, so everything between the macro rows and the logic region runs in
these columns. The most is beside ``u_delta0``: the read data of the three
macros above it (192 bits), the shared write data and BIST write data (128),
two addresses (20) and about 20 controls, about 360 wires in all. The columns
offer about 1,670 Metal2 and Metal4 tracks. Data read from ``u_base`` travels
about 1.4 mm to the decompressor within the one cycle of its coefficient step.
At the frozen outline the routed partition meets setup with 0.905 ns to
spare at sign-off (run r22).


Partition pins
--------------

All 406 signal pins are on the south edge, facing the strip, alternating
between Metal2 and Metal4. Because the four partitions have the same
surroundings, one set of budgets serves all four placements.

=========================================  ==================
Pins                                       x (um)
=========================================  ==================
``tone_in_data``, ``tone_in_index``,       10.56 to 509.76
``tone_in_valid``
``rst_n``, ``mbist_*``, ``test_mode``,     525.12 to 616.80
``scan_en``, ``scan_in``, ``scan_out``
``clk``                                    623.04 (the middle)
``coef_wr_*``                              628.80 to 969.12
``tone_out_valid``, ``tone_out_data``      985.92 to 1,234.08
=========================================  ==================

The supply pins are the partition's TopMetal1 straps (see Power grid).


Die and strip
-------------

The top's floorplan derives the die from the partition. Its height is half the
width of the partition row plus 20 um at each side, rounded up to 1 um, unless
the strip would then be lower than 400 um. The partitions stand 20 um below
the north edge, snapped to the 0.42 um track grid, and the strip is what is
left under them. The rows of the top are then cut back to the strip, so the
channels and the margins beside the partitions hold no cells.

With the frozen partition, the floorplan stage of the top's flow, run against
an abstract of the partition's floorplan, gives the figures below. No later
stage of the top has run at this outline yet.

============================  =================================================
Item                          Value
============================  =================================================
die                           5,114 x 2,557 um (13.08 mm2), 2:1
partitions                    1,245.6 x 2,090.34 um, R0, at y = 446.46 um and
                              x = 20.64, 1,296.00, 2,571.84 and 3,847.20 um
channels between partitions   29.76, 30.24 and 29.76 um, plain (limit 40 um)
strip                         446.46 um high, full die width
``u_update.u_stage_addr``     MX, x = 219.84 to 1,004.32 um, y = 11.34 to
                              130.12 um
``u_update.u_stage_data``     MX, x = 1,024.32 to 1,808.80 um, same y
============================  =================================================

The staging macros stand on the strip's floor in the western part of the die,
flipped so that their pins face up into their register band. The address
queue is the western one, and the data queue lies nearer the update logic and
its pins. The staging macros keep out of the middle of the strip, because
there the broadcast and the gather run side by side. The register banks
below stand there, so that the broadcast and the write port run from the
middle towards both ends.

The strip's height is set by wiring, not by area. The top's own logic is
2,233 cells after synthesis (runs/r01), against about 1.8 mm2 of strip outside
the staging macros. The review asked for at least 0.4 mm, since in 0.3 mm the
staging macros, their halos and their register band would have left the
broadcast and gather about 400 Metal3 and Metal5 tracks (see *Housefly-VCE
design review*, R8). The 2:1 die gives more. At the first placement of the
top, with a strip of 448.98 um, about 450 wires crossed the middle of the
strip against about 1,000 tracks on each of Metal3 and Metal5, and the global
route ended with 17 gcell edges one track over the adjusted capacity, all of
them in the band under the partitions' pin rows and within the share kept
back for the detailed router (runs/r03).


Register banks in the strip
---------------------------

Three groups of the top's registers serve all four partitions, and the flow
places them before global placement. A net's bounding box is as long wherever
its driver stands inside it, so the placer is free to leave a register that
feeds four partitions wherever its other nets pull it. The tone input
registers went next to the west pins, and the broadcast to ``u_part3`` then
crossed 4.3 mm (runs/r17).

=======================================  =====  ==============================
Group                                    Flops  Placed
=======================================  =====  ==============================
tone input registers                     237    about the middle between the
(``u_tone_in.broadcast_*``)                     westmost and the eastmost
                                                partition tone pin, x = 1,925
                                                to 2,463 um, in the middle of
                                                the strip's height
write register and its handshake         87     about the middle between the
(``u_update.coef_wr_*``,                        westmost and the eastmost
``u_update.output_*``,                          partition write pin, x = 2,464
``u_update.partition_holding``)                 to 3,001 um, east of the tone
                                                bank
reset retiming registers                 4      in the strip's top row, under
(``u_reset_part0`` to                           each partition's ``rst_n`` pin
``u_reset_part3``)
=======================================  =====  ==============================

The longest broadcast wire and the wire from the west tone pins are then each
at most about 2.7 mm (2.4 mm along the strip from the bank's far end and up to
0.3 mm across it), against 4.3 mm before, and the tone input's 3.8 ns leaves
the input wire plenty of time. The write data and each partition's
``coef_wr_ready`` cross at most about 2.5 mm,
and the staging macros' read data crosses the strip to the write register in a
whole cycle from the read register. Each bank takes every second site group of
a row and every second row, so that the placer has room for buffers between
its flops.


Top pins
--------

============================================  =======  ========================
Ports                                         Edge     Position (um)
============================================  =======  ========================
``tone_in_ready``, ``tone_in_valid``,         west     y = 32.34 to 425.46
``tone_in_data`` (226)
``tone_out_valid``, ``tone_out_data`` (257)   east     y = 31.92 to 425.88
``clk``, ``axi_aclk``, ``rst_n``,             south    x = 14.88 to 33.12
``axi_aresetn``
scan ports of ``u_part0`` and ``u_part1``     south    x = 50.88 to 122.88
``upd_*`` (80)                                south    x = 1,829.76 to 1,987.68
``s_axi_*`` (106)                             south    x = 1,999.68 to 2,209.92
``scan_en``, ``test_mode``, top chains 32     south    x = 2,221.92 to 2,239.68
to 35
scan ports of ``u_part2`` and ``u_part3``     south    under each partition's
                                                       own scan pins
============================================  =======  ========================

The tone and output pins alternate between Metal3 and Metal5 within the
strip's height, and the south pins between Metal2 and Metal4. Both clock ports
are at the south-west corner, where the chip's clock unit sits. The figures
are those of the floorplan stage at the frozen outline.


Layers
------

Partitions route signals on Metal2 to Metal5, with Metal1 for the cells'
pins. The top routes signals on Metal2 to TopMetal2 and keeps off TopMetal1
over the partitions, which holds their supply pins. Each macro's
``VDDARRAY!`` and ``VDD!`` pins are joined to the VDD net.


Power grid and IR drop
----------------------

The partition has no ring. Its grid has Metal1 rails along the rows, TopMetal1
straps 4 um wide at a pitch of 75.6 um, which are the partition's supply pins,
and Metal5 straps 2 um wide at a pitch of 25 um across the macros' Metal4
supply pins, joined up to TopMetal1. That pitch puts at least one VDD strap
over each macro's periphery supply and gives every supply pin about thirteen
crossings.

The top has TopMetal2 straps 4 um wide at a pitch of 75.6 um running east to
west over the whole die, which are the top's supply pins. They cross each
partition's TopMetal1 straps. In the strip, Metal1 rails and TopMetal1 straps
at the same pitch join the cells to TopMetal2, and Metal5 straps at 25 um
cross the staging macros. Each channel carries one TopMetal1 pair on its
centre line from the south edge to the north edge.

The specification allows a static drop of 3% per rail. The two levels' drops
add, so the limit is split 1.5% (18 mV at 1.20 V) for the partition, from its
TopMetal1 pins to any cell or macro pin, and 1.5% for the top, from its
supply pins to the partitions' pins and its own cells. The drop is analyzed at
the typical corner with the power of the sustained workload. The sign-off
command measures 0.051% in the partition and 0.088% in the top with the
workload's activity (run r22).

BIST puts more current into the macro rows than the workload does. The
typical-corner view of the 1024x64 macro
(RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib) gives the energy of its
BIST clock pin per access. The wrapper drives ``A_BIST_REN`` as
``A_BIST_MEN`` and not ``A_BIST_WEN``, so every cycle is a pure write
(110.92 pJ) or a pure read (91.83 pJ), and March C- has five of each in its
ten accesses per word. The datasheet's 118.1 uW/MHz is the state with read and
write enabled at once, which the wrapper never drives. A disabled port has all
its enables low and draws no clock-pin energy.

=======================================  =============  ========
Pin, per cycle of the march              pJ per cycle   mW
=======================================  =============  ========
``A_BIST_CLK``, half writes, half reads  101.37         10.74
``A_BIST_DIN``, 64 bits, 0.8 changes     8.54           0.91
each per cycle
``A_CLK`` (port idle), address, enables  0.01           0.00
and leakage
macro under test                         109.93         11.65
=======================================  =============  ========

So the macro under test draws 11.65 mW at 105.984 MHz, and each of the three
idle macros of the partition 0.90 mW for the shared BIST data bus, 14.35 mW in
all. These are worked from the Liberty view by hand and are estimates. The workload reads 1.25 words per tone (one delta
word plus eight base words per 32 tones), about 2.0 mW per partition. Running
all four macros at once would draw about 47 mW, which is why each collar tests
its macros one after another.

Our own power-grid run (``make check-ir-bist``) repeats the static analysis of
the routed partition with each macro in turn accessed in every cycle through
its BIST port. It takes the layer resistances from the kit's technology LEF,
and fails if the SPEF leaves a loaded net out or a supply pin does not touch
the grid. The timer treats the BIST read enable as free and prices half the
cycles at the datasheet's state, so it puts the macro at 12.08 mW, 3% high.
The worst drop is 0.077% on VDD and 0.035% on VSS, against the partition's
1.5% (run r22). These rest on the typical views alone and are estimates.


Clock distribution
==================

The clock enters at the south-west corner. The farthest partition clock pin,
that of ``u_part3``, is about 4.9 mm of wire away, and the farthest macro
clock pins in it another 1.7 mm. All core-clock sinks of both levels must
land in one window of 0.6 ns, with an insertion of at most 5.1 ns.

The top's trunk is a placed, balanced tree of sg13g2_buf_16 buffers at most
800 um apart. It runs from the port up into the strip and east to the middle
between ``u_part1`` and ``u_part2``, splits at the middle of each pair and
ends in a buffer under each partition's clock pin. Every path from the port is
as long as the path to the farthest partition, so the four pins get the same
delay. The top's own registers hang from the leaf of the nearest partition
through branch buffers, each clock gate on a branch of its own. Each branch
is padded with a mix of delay cells and buffers to the latency of the
partitions' registers, which is the latency at the partition's pin plus the
mean register latency in the routed partition's own clock report, at both the
slow and the fast corner. The staging macros' clock pins have a branch of
their own, padded to the partitions' earliest sinks (the minimum clock tree
path of the partition's Liberty). ``axi_aclk`` has a trunk that copies the core trunk's path to the
leaf of ``u_part1``, near which its registers lie, so both clocks reach the
middle of the strip through the same cells and wire at every corner.

Inside the partition the tree grows from the clk pin at the middle of the
south edge. The tree builder gives each macro's clock pins a leaf buffer of
its own, which lands them in the middle of the window. The flow takes those
buffers out and hangs the pins on the net above, which puts them about
0.2 ns early. An early macro clock helps both the 7.27 ns read and the
1.05 ns input hold. The tree is built to a skew limit of 0.05 ns, because
with its 38 clock gates a looser limit went to the tree builder's own reserve
for routing and the routed flops spread over 0.28 ns. Buffers (sg13g2_buf_4)
just inside the clk pin can bring the mean latency up towards the budget, as
many as keep the estimate within 2.0 ns, which is now none.

One branch of the top is padded off the target on purpose. The gather's
output registers, behind their clock gate, hang 0.08 ns late at the slow
corner and 0.05 ns at the fast one. The precoded output's minimum delay of
0.0 ns counts from the mean clock arrival, and with the 5% derates a register
at the mean next to its pin needs about 0.1 ns of delay in every data bit at
the fast corner. The offset stays well inside the 0.5 ns from the mean that
sign-off allows port registers, and the gather gives up the same time from
its hold slack out of the partitions. The slow offset follows from the fast
one, since a mix of padding cells cannot change the ratio of slow to fast
delay by much. Release 1.0 also hung the tone input registers 0.30 ns early,
and the gather registers 0.12 ns late, when the tone input registers stood at
the west pins. Now that they stand about 2 mm from those pins, the wire holds
the input and no offset is needed, and the smaller gather offset keeps the
top's share of the window within its budget. The update inputs stay at the
target, because their registers feed the staging macros, whose hold an early
launch would cost more than the ports gain.

The figures below come from the flat clock report of both levels on their
sign-off parasitics (``make check-clock``, midway between early and late
arrival), in the build of the README's table.

===============================  ===============  ===============================
Item                             Budget, slow     As built, slow / fast
===============================  ===============  ===============================
top clock port to each           1.8 ns, the      1.388 to 1.396 ns (spread
partition ``clk`` pin            four within      0.008) / 0.655 to 0.659 ns
                                 0.1 ns           (0.004)
partition ``clk`` pin to its     2.0 ns mean,     mean 1.830 to 1.836 ns, spread
flops and macro clock pins       spread 0.32 ns   0.298 / 0.818 ns, 0.135
insertion to any flop or macro   limit 5.1 ns     3.527 / 1.579 ns
clock pin, flat
skew over all core-clock sinks   0.6 ns           0.460 / 0.223 ns
of both levels
===============================  ===============  ===============================

The window is shared between the levels as below. The partition's own spread
runs from its macro clock pins, which the flow hangs early on purpose, to its
latest flops. The top's share is what is left of the window once the widest
partition's spread is taken out: the spread of the four entries and the top's
own sinks that lie beyond the partitions' range, which are the staging macros'
clock pins (padded early, to the partitions' shortest clock path) and the
late gather output registers. A macro samples its inputs well after its clock
pin, but that internal delay is in the timing arcs of its Liberty, so the
window counts the pin itself and gives the macro no share.

===============================  ===========  ===========  ===========
Share of the 0.6 ns window       Budget       Slow         Fast
===============================  ===========  ===========  ===========
partition's own spread, pin to   0.32 ns      0.298 ns     0.135 ns
its sinks
top's share                      0.23 ns      0.162 ns     0.088 ns
kept free                        0.05 ns      0.140 ns     0.377 ns
===============================  ===========  ===========  ===========

Every budget holds at both corners, and the window keeps at least 0.05 ns free
at each. The slow corner's window runs from the staging SRAMs' clock pins at
2.899 ns to the BIST controller's flops behind their clock gate at 3.359 ns
(run r22). The earlier split gave the partition 0.3 ns, which its early macro
clock pins missed by 15 ps while the window had 0.1 ns to spare.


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

The delay is the top's share of the period. The min delay at each partition
input is 0.0 ns, and each gather output keeps its old value until 0.05 ns
after the mean, because it leaves a register at its pin (the derivation is in
*Housefly-VCE integration notes*, section Partition budgets). The other
outputs promise 0.0 ns. In ``func`` and ``bist`` the test ports get 40% of the
core period.

The broadcast and the gather give the top 55% of the period because they
carry the longest buffered wires: about 2.1 mm from the tone input registers
in the middle of the strip to the farthest tone pin, and up to 4.5 mm from
``u_part0`` to the output registers at the east end. The write and BIST ports
come from the middle of the strip and get an even split.

The top's flow times the partitions through their timing views, which ask for
far less than the budgets, since the partition's side of each port is a
register at the pin. Its repair therefore also gets the budgets themselves,
from constraints that only the flow reads: its part of each broadcast and
write path is bounded to the budget less 0.1 ns, and each partition output pin
arrives as late as its budget allows (the period less the top's share, from
the mean). Without them the repair left the wires to the far partitions with
1 ns edges on paths that met timing by 3 ns but missed their budgets
(runs/r17).

The clock entry budget is 1.8 ns from the top's clock port to each partition
``clk`` pin at the slow corner, the four within 0.1 ns, and 2.0 ns from that
pin to the partition's registers and macro clock pins, with a spread of
0.3 ns.

Hold on boundary paths is fixed on the top side, so the partition stays the
same in all placements. Between a top register and a partition register the
trunk and the padded branches leave about 3.7 ns of clock path unshared, and
on-chip variation of 5% makes the launch clock early and the capture clock
late by 5% of that each. The top's flow sees its own share of that, since it
times its clock with propagated latency and the 5% derates, and the
partition's timing view gives each pin the hold of the register behind it.
What neither shows was measured on the signed-off layouts of the earlier
build (runs/r13), by timing the same boundary bits flat and with the views:

================================================  ==========  ==========
Term, fast corner (slow has more slack)           Into a      Out of a
                                                  partition   partition
================================================  ==========  ==========
flat run worse than the views, worst bit          0.03 ns     none, flat
                                                              reads 7 ps
                                                              better
top's global-route estimate better than           0.05 ns     none
extraction
margin in the top's repair, beyond the clock's    0.08 ns     0.0 ns
0.05 ns of hold uncertainty
================================================  ==========  ==========

The margin is a minimum delay on the paths into the partition inputs, in a
file that only the top's layout repair reads. The sign-off constraints hold
only the 0.0 ns, and the flat run across both levels with extracted
parasitics checks every boundary path in all four placements at both corners.
Earlier margins of 0.72 ns and then 0.21 ns counted variation that the flow
already sees, and padded the ports and the gather with hold cells that the
flat run showed were not needed.

The budgets and the measured figures of every port group, placement and
corner are in *Housefly-VCE integration notes*, section Budgets.


Sizes
=====

=================================  ===============  ========================  ===========
Level                              Cells, estimate  Cells, as built           Macros
=================================  ===============  ========================  ===========
``vce_partition``                  17,000           12,145 synthesized,       4 x 1024x64
                                                    16,299 placed and routed
``housefly_vce``, own logic        11,000           2,521 synthesized,        2 x 256x64
                                                    8,932 placed and routed
flat, as placed                    79,000           74,128                    18
=================================  ===============  ========================  ===========

The counts are the sign-off command's, from the clean build of the README's
table (run r22). The placed counts include scan, the clock trees, repair and hold
buffers, but no fill. Both levels come out below the plan's estimates, which
were written before any RTL. Every unit of the plan is in the RTL, and no
logic is added to reach the estimates.

Hold buffers, counted as the repair's own buffers and every delay cell off
the clock nets, take 2.58% of the partition's standard-cell area and
6.60% of the top's own, and 2.97% over the whole design (``make check-area``,
run r22). The top's share was 17.3% before its ports were given their own
clock offsets and the boundary margins were taken from the flat run
(runs/r14), and 8.44% while its tone input registers stood at the west pins
(run r16).


Power
=====

The goal for the whole design, the top with its four partitions, is at most
74.0 mW on the sustained workload in functional mode, at the typical corner
and 105.984 MHz, judged by the sign-off power check on the routed layouts.
That is 10% under the 82.41 mW of release 1.1. About 45% of the workload's
2,408 cycles load 496 update words through the queue into the partitions, and
the rest send 160 tones 8 cycles apart, so the figure is an average over both
and not the power of a pure tone stream.

==========================  =========  =========  =========  =========
Power, mW                   Partition  Partition  Top's own  Top's own
                            1.1        1.2        1.1        1.2
==========================  =========  =========  =========  =========
sequential                  9.641      7.421      2.875      1.747
clock tree and clock gates  3.095      2.889      1.969      1.871
combinational               2.973      2.885      3.445      2.341
SRAM macros                 1.755      0.246      4.263      2.039
total                       17.464     13.442     12.552     7.998
==========================  =========  =========  =========  =========

The whole design came to 82.41 mW in release 1.1 (run r19) and to
61.76 mW in release 1.2 (run r22). Leakage is under 0.01 mW at both levels
and is included in the classes. Run r20 gives the breakdown of release 1.1 by
unit and register group, and run r21 the effect of each change.

The power check weighs the states of an SRAM's clock pin as if ``A_MEN``,
``A_WEN`` and ``A_REN`` switched independently. With the enables of this
release (see Macro timing and the wrapper) that weighting drops most of the
real reads and writes from the SRAM macros row. ``make check-macro-power``
counts each macro's reads, writes and idle cycles from the same activity and
prices them at the typical Liberty's clock-pin energies. Counted so, the
partition's SRAMs take 1.519 mW and the staging pair 5.065 mW, and the
whole design 69.88 mW, which is also held to the goal.

Clock gates
-----------

Every clock gate is a ``vce_clock_gate`` with ``scan_en`` on its test
enable, so shift clocks every flop. A gated register holds its value while its
enable is low and keeps its asynchronous reset. The groups added in this
release are these, with the share of the workload's cycles in which each is
open (run r22).

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Group
     - Enable
     - Flops
     - Open
   * - read register of each SRAM wrapper (``u_read_gate``)
     - a read of either port at the last edge (``read_q``)
     - 64
     - 6.6% (``u_delta0``), 1.7% (``u_base``), 0 (``u_delta1``,
       ``u_delta2``), 20.6% (staging pair)
   * - MAC lane stages A, B and C (``u_stage_a_gate`` to ``u_stage_c_gate``)
     - ``column_valid``, ``valid_a``, ``valid_b``
     - 200, 104, 54
     - 53%
   * - BIST collar sequence (``u_sequence_gate``)
     - collar busy, start or reset
     - 50 (36 at the top)
     - 0.4%, the reset
   * - BIST controller (``u_control_gate``)
     - busy, start or reset
     - 32
     - 0.4%, the reset

The gates of release 1.1 stay: the partition's tone, write and result port
registers, the pending write slot, the decompressor's word, select and column
registers and its 16 running-value stores, each lane's accumulator and result,
and at the top the tone input register, the gather output register, the
update unit's input and write registers and the AXI data registers.

The collars' and the controller's gates are also open while the reset is
asserted, so that their registers take the reset at a clock edge even in a
simulation that starts with the reset already low. The SRAM ports' enables
are low while a port is disabled (see Macro timing and the wrapper). The tone
data is ANDed with its valid at the west pins (see Top), because those wires
switched in every idle cycle with the data that the framer leaves on the
port.

Verification
============

The reference model (``model/vce_model.py``) is bit-exact and written from this
document. It writes the vectors of the workload, extremes, drops and one-lane
cases, and its self-test checks hand-worked examples. The self-checking
testbench drives the top's ports from the rules in this document and in
*Housefly-VCE ports and registers*, and compares each output with the model or
with its own mirror of the coefficient memories. Each run prints
``FIGURE latency_cycles N``, the port-to-port latency it measured, and fails
if any tone differs. The sustained workload also prints
``FIGURE tone_interval_cycles N``, the mean cycles between processed tones
with all outputs correct, and gives the activity for power. The goals are an
interval of at most 8 cycles, 13.24 M tones/s or more at the signed-off
period, and a latency of at most 12 cycles plus the interval, the same in
every run. ``make bench`` gives an interval of 8.000 cycles and a latency of 20
cycles in every run.

=======================  ======================================================
Run                      Covers
=======================  ======================================================
``workload``             sustained tones at the 8-cycle interval with updates,
                         throughput and the activity for power
``extremes``             saturation of coefficients and outputs, the largest
                         exponents, full-scale x, rounding, and a short last
                         group (N = 40)
``drops_and_realign``    enabling in mid-symbol, early tones, RESYNC,
                         realigning with RESTART, and RESTART next to a group's
                         first tone
``core_reset``           ``rst_n`` alone in mid-traffic with words queued and in
                         flight, a tone in the first cycle that
                         ``tone_in_ready`` is high, an update word in the first
                         cycle of ``upd_ready``, FLAGS writes during and just
                         after the reset, and resets in test mode
``axi_reset``            ``axi_aresetn`` alone in mid-traffic, a write and a
                         read in the first AXI cycle after it ends, and a FLAGS
                         clear there of flags set before the reset
``bist``                 BIST started with tones and updates in flight, results,
                         zeroed macros and the exact length of 41,021 cycles
``bist_faults``          two BIST runs with faults in the bench's own SRAM
                         models (stuck cells, a coupling fault that only the
                         descending element finds, a stuck staging macro, a
                         held read): each must fail exactly the faulty
                         macros
``queue``                queue full and empty, hold, UPD_RELEASE, updates
                         against tones on the same word at N = 32 and at
                         N = 3,072, and a word stalled in a partition behind
                         base reads while WRITES_IDLE is polled
``registers``            each register and field, responses, strobes,
                         TONE_COUNT limits, lowering N while tones run, and a
                         read with a write of the same register
``full_scale_events``    full-scale tones next to cycle R of BIST_START, and
                         ``rst_n`` in every phase of a FULL_SCALE clear
``bist_pause``           framers paused across BIST with no tone arriving
                         (after tones 0 to k - 1, for k = 10, 3 and 28) and
                         resuming with tone k: RESYNC from cycle R + 1, tones
                         k to 31 dropped, zero outputs until the coefficients
                         are loaded again
``make bench-one-lane``  a short run of the one-lane build, outside the
                         sign-off runs
=======================  ======================================================

Release 1.3 adds FULL_SCALE to these runs. Every run reads it after reset
and at each of its counter checks and at its end, and compares it with the
bench's own model in the cycle of the read. ``registers`` drives +32,767,
-32,768, +32,766 and -32,767 onto the real and imaginary part of each line in
turn, clears in cycles R - 2 to R + 1 of a full-scale output, and covers
masks, strobes and the addresses around it. ``bist``, ``core_reset`` and
``axi_reset`` cover BIST and each reset alone with bits set, an access during
the core reset and a full-scale tone in the first cycle after it, and ``make
bench-one-lane`` sets each line's bit in the one-lane build.

Release 1.3.1 adds the run ``full_scale_events``, with the cases that
release 1.3 had left to its review. It sends full-scale tones in cycles R - 1
and R + 1 of a BIST_START write, and in cycles R - 8 and R of a second one, so
that the tone before cycle R is processed and sets its bit while BIST_BUSY is
already 1 and the others are dropped with IDLE_DROP and set nothing. It then
asserts ``rst_n`` at 59 points around a FULL_SCALE clear whose address,
data and response are each held back for a few cycles, with resets of 4 and
40 cycles, so that the reset's start and its end each fall in every phase of
the write: address or data offered, accepted, the write performed, cycle R,
the response held and the response taken. A gather mismatch cannot be caused
from the ports, so ``make bench-gather-mismatch`` forces it inside the
testbench (define ``GATHER_FORCE``). It holds each partition's
``tone_out_valid`` pin low in the cycle of a full-scale tone's results, once
on a line of that partition and once on another's, and raises one in an idle
cycle. The model then drops the lost output and requires GATHER_MISMATCH, and
FULL_SCALE must not change. Sign-off's testbench may not reach inside the
design, so this run stands outside the sign-off runs and ``make signoff``
runs it with our own checks.

The testbench and its vectors are kept as they were in release 1.1, apart
from the additions of releases 1.3 and 1.3.2 and the RESYNC set by
BIST_START, which leave every earlier check in place.
The unmapped addresses of ``registers`` are now ``0x030``, ``0x034``,
``0x100`` and ``0xFFC``. Release
1.2 was compared with release 1.1 in all nine runs and matched in every cycle
of every run. ``make check-port-traces`` now runs the nine runs of release
1.2's testbench on the RTL of release 1.2 (commit dcbab43) and on the current
RTL, and compares every top-level port, bit by bit with unknowns kept,
once in every ``clk`` cycle at the falling edge. Release 1.2 answered
FULL_SCALE's address with SLVERR, so the check allows ``s_axi_rresp`` and
``s_axi_rdata`` to differ from the read of ``0x02C`` until the next read's
answer replaces them, and ``s_axi_bresp`` from the response to a write there
until the next write's response, because the slave holds its last answer on
those ports. It lists each of these differences, and accepts on the new
side only the testbench's failure lines for those same accesses. The check
sees only values settled at the falling edge, so a change that lasts from a
rising edge to the next falling edge, or a glitch, is not compared.
