==================================
Housefly-VCE ports and registers
==================================

Housefly-VCE has two clock domains. The core domain on ``clk`` carries the
tone port, the precoded output and the update stream. The AXI domain on
``axi_aclk`` carries the register port and the register file. The two clocks
are synchronous, and ``axi_aclk`` rises on every second rising edge of ``clk``.
The arithmetic, the tone acceptance rules and the latency schedule are given
in *Housefly-VCE specification*. This document gives what is seen at the
ports and in the registers, and the outcome wherever two requests meet.

Cycles are ``clk`` cycles unless a sentence names ``axi_aclk``. A request or a
tone "in cycle c" is one whose valid and ready are high in that cycle, and it
is taken at the edge that ends the cycle.


Top-level ports
===============

.. table:: Clocks, resets and test

   ===============  ===  =====  ============================================
   Port             Dir  Width  Description
   ===============  ===  =====  ============================================
   ``clk``          in   1      core clock, 9.435 ns
   ``rst_n``        in   1      core reset, active low, asynchronous at the
                                port
   ``axi_aclk``     in   1      AXI clock, 18.87 ns
   ``axi_aresetn``  in   1      AXI reset, active low, asynchronous at the
                                port
   ``scan_en``      in   1      scan shift enable, also the clock gates' test
                                enable
   ``test_mode``    in   1      bypasses both reset synchronizers
   ``scan_in``      in   36     bit 8p+c is chain c of partition p, bits 34
                                to 32 the top's core-clock chains, bit 35 the
                                top's AXI-clock chain
   ``scan_out``     out  36     same numbering. In the RTL bits 31 to 0 come
                                from the partitions and bits 35 to 32 are
                                tied low until scan is inserted.
   ===============  ===  =====  ============================================

.. table:: Core domain, on ``clk``

   ==================  ===  =====  =============================================
   Port                Dir  Width  Description
   ==================  ===  =====  =============================================
   ``tone_in_valid``   in   1      a tone is offered
   ``tone_in_data``    in   224    x(k): real [28k+13:28k], imaginary
                                   [28k+27:28k+14]
   ``tone_in_ready``   out  1      high while the core domain is out of reset.
                                   Driven by a register.
   ``tone_out_valid``  out  1      high for one cycle with each precoded tone,
                                   when all four partitions' results are
                                   present. Driven by a register.
   ``tone_out_data``   out  256    y(i): real [32i+15:32i], imaginary
                                   [32i+31:32i+16], i = line 0 to 7
   ``upd_valid``       in   1      an update word is offered
   ``upd_ready``       out  1      the update port can take a word. Driven by
                                   a register.
   ``upd_addr``        in   14     [13:12] partition, [11:10] table (0 to 2
                                   delta bank, 3 base table), [9:0] word
   ``upd_data``        in   64     delta word or base word
   ==================  ===  =====  =============================================

.. table:: AXI domain, on ``axi_aclk``

   ==================  ===  =====  ===========================================
   Port                Dir  Width  Description
   ==================  ===  =====  ===========================================
   ``s_axi_awvalid``   in   1      write address channel (no AWPROT)
   ``s_axi_awready``   out  1
   ``s_axi_awaddr``    in   12     byte address, bits [1:0] ignored
   ``s_axi_wvalid``    in   1      write data channel
   ``s_axi_wready``    out  1
   ``s_axi_wdata``     in   32
   ``s_axi_wstrb``     in   4      byte strobes
   ``s_axi_bvalid``    out  1      write response channel
   ``s_axi_bready``    in   1
   ``s_axi_bresp``     out  2      OKAY (``00``) or SLVERR (``10``)
   ``s_axi_arvalid``   in   1      read address channel (no ARPROT)
   ``s_axi_arready``   out  1
   ``s_axi_araddr``    in   12     byte address, bits [1:0] ignored
   ``s_axi_rvalid``    out  1      read data channel
   ``s_axi_rready``    in   1
   ``s_axi_rdata``     out  32
   ``s_axi_rresp``     out  2      OKAY (``00``) or SLVERR (``10``)
   ==================  ===  =====  ===========================================


Partition ports
===============

Each partition input and output is a register at the pin, except ``clk``,
``rst_n`` and the test ports.

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``clk``             in   1      core clock
``rst_n``           in   1      core reset from the top's retiming register at
                                this pin, asserted and released on a clock edge,
                                one cycle after the top's own logic (with
                                ``test_mode`` low; in test mode the top's
                                ``rst_n`` port)
``tone_in_valid``   in   1      a processed tone (the top drops the others)
``tone_in_index``   in   12     tone index t
``tone_in_data``    in   224    x, as at the top
``tone_out_valid``  out  1      results present
``tone_out_data``   out  64     [31:0] line 2p, [63:32] line 2p+1, each
                                {im[15:0], re[15:0]}
``coef_wr_valid``   in   1      a word is offered
``coef_wr_ready``   out  1      the partition can take a word
``coef_wr_addr``    in   12     [11:10] table, [9:0] word
``coef_wr_data``    in   64
``mbist_start``     in   1      one-cycle pulse that starts the collar
``mbist_done``      out  1      low after reset and from a start until every
                                macro is back in functional mode, then high
                                until the next start
``mbist_fail``      out  4      bits 0 to 2 for ``u_delta0`` to ``u_delta2``,
                                bit 3 for ``u_base``. Cleared at a start, valid
                                while ``mbist_done`` is high.
``scan_en``         in   1
``test_mode``       in   1      not read inside the partition
``scan_in``         in   8      chains 0 to 7
``scan_out``        out  8      chains 0 to 7, tied low in the RTL
==================  ===  =====  ===============================================

The top sends the partition only processed tones, at least 8 cycles apart (16
with one lane). ``tone_out_valid`` is high exactly 18 cycles after
``tone_in_valid`` was (26 with one lane).

A write word is taken in a cycle with ``coef_wr_valid`` and ``coef_wr_ready``
both high. The partition holds one word at a time. While it is idle,
``coef_wr_ready`` is high in every second cycle. After it takes a word,
``coef_wr_ready`` stays low until the cycle after the word is written into its
macro, so it takes at most one word every second cycle, and words are written
in the order taken. The top may withdraw ``coef_wr_valid`` before the word is
taken, which it does when the queue is held. The top pulses ``mbist_start``
only when no tone and no write is in flight in the partition, and
``coef_wr_ready`` stays low while the collar runs.

A word taken in cycle P is written into its macro in cycle P + 1 at the
earliest. The top holds ``coef_wr_valid`` low from the edge at which its own
core logic enters reset until it offers a word after the reset. A word taken
in the last cycle before the partition's own reset takes effect is lost, like
every other word in flight.


Tone port
=========

A tone is taken in each cycle in which ``tone_in_valid`` and
``tone_in_ready`` are both high. The port has no back-pressure.
``tone_in_ready`` is a level that shows the core domain is out of reset, and it
stays high while the engine is disabled or running BIST. Each tone taken gets
the next tone index. Whether it is processed or dropped follows the rules in
*Housefly-VCE specification*, section Tone acceptance.

For each processed tone, ``tone_out_valid`` is high for one cycle, exactly 20
cycles after the tone was at the port (28 with one lane). A dropped tone
produces no output. ``tone_out_data`` holds the last result between outputs,
and is 0 after a core reset until the first output. Only cycles with
``tone_out_valid`` high carry a new one. If the four partitions' valids ever
differ, no output is given for that cycle and FLAGS.GATHER_MISMATCH is set.


Framer rules
------------

The framers that drive the tone port must keep these rules, because the port
carries no tone number.

* After a core reset, the first tone sent is tone 0 of a symbol, and it is
  sent only once ``tone_in_ready`` is high. A tone sent while
  ``tone_in_ready`` is low is ignored and not counted.
* All tones from 0 to N-1 of each symbol are sent in order, where N is the
  programmed tone count, including tones the engine drops.
* Tones are at least 8 cycles apart (16 with one lane). A closer tone is
  dropped, and processing resumes at the next tone whose index is a multiple
  of 32.
* If a framer has to start a symbol over, it pauses first, software writes
  COMMAND.RESTART, and the framer then starts with tone 0.


Update port
===========

An update word is taken in a cycle with ``upd_valid`` and ``upd_ready`` both
high. ``upd_ready`` is low while the core domain is in reset, while the queue
holds 256 words, and from the cycle after a BIST start until the cycle after
BIST_DONE is set. The staging macros are single-port, so ``upd_ready`` is
also low in the cycle after most words are taken. While ``upd_valid`` is high
and none of the three conditions holds, at least one word is taken in every
two cycles. Words are written to the partitions in the order in which they
were taken.


Register port
=============

The slave takes the write address and the write data independently, in either
order or together, and holds each in its own register until it has both. The
write is then performed and ``s_axi_bvalid`` rises at the same ``axi_aclk``
edge. While that response waits for ``s_axi_bready``, the slave takes the next
address and data into its registers, but it performs that write only in the
``axi_aclk`` cycle after the response has been accepted. One read can be
outstanding at the same time. ``s_axi_arready`` is low from the edge that takes
a read address until the edge at which its data is accepted.

Addresses are word aligned, and bits [1:0] are ignored. A read of an unmapped
address returns 0 with SLVERR. A write to an unmapped address does nothing and
returns SLVERR. A write to a read-only register does nothing and returns OKAY.
A byte lane is written only when its strobe bit is set, and a write with no
strobe bit set changes nothing. Reserved bits read as 0 and ignore writes.

A write applies from cycle R, which is the ``clk`` cycle that begins at the
``axi_aclk`` edge at which its ``s_axi_bvalid`` rises. A tone that enters in
cycle R or later sees the new value or command, and an earlier tone sees the
old one. This holds for the registers on ``axi_aclk`` and for the core-domain
registers and commands alike.

Commands (RESTART, BIST_START, the FLAGS and DROP_COUNT clears and the
UPD_RELEASE write) leave the AXI domain as levels that are high for exactly
one ``axi_aclk`` cycle, from the edge at which ``s_axi_bvalid`` rises. The
core sees each level for two ``clk`` cycles and acts once, in cycle R, when the
level is high, was low in the cycle before and ``tone_in_ready`` is high. A
command whose cycle R falls while the core is in reset, or in the last cycle
before ``tone_in_ready`` rises, is lost, and its write is still answered OKAY.
Software checks STATUS.CORE_READY before it writes a command.


Register map
============

===========  ===============  =============  ============  ======
Offset       Name             Access         Reset         Domain
===========  ===============  =============  ============  ======
``0x000``    ID               RO             0x5643_4501   AXI
``0x004``    CONFIG           RO             see fields    AXI
``0x008``    CTRL             RW             0x0000_0000   AXI
``0x00C``    COMMAND          WO, reads 0    0x0000_0000   AXI
``0x010``    TONE_COUNT       RW             see fields    AXI
``0x014``    UPD_RELEASE      RW             0x0000_0000   core
``0x018``    STATUS           RO             see fields    core
``0x01C``    FLAGS            RW1C           0x0000_0000   core
``0x020``    DROP_COUNT       RO, W clears   0x0000_0000   core
``0x024``    TONE_INDEX       RO             0x0000_0000   core
``0x028``    BIST_FAIL        RO             0x0000_0000   core
``0x02C``    FULL_SCALE       RW1C           0x0000_0000   core
===========  ===============  =============  ============  ======

AXI-domain registers are reset by ``axi_aresetn`` and core-domain registers by
``rst_n``. The AXI port reads core-domain registers directly, because the
clocks are synchronous. A read returns the value that the register holds in
the ``clk`` cycle that ends at the ``axi_aclk`` edge of its AR handshake.

===========  =======  ==========  =====  ======================================
Register     Bits     Field       Reset  Description
===========  =======  ==========  =====  ======================================
CONFIG       [3:0]    LANES       2      number of lanes in the build (1 or 2)
CONFIG       [27:16]  MAX_N       3072   largest tone count (1536 with one
                                         lane)
CTRL         [0]      ENABLE      0      process tones
CTRL         [1]      UPD_HOLD    0      hold the update queue
COMMAND      [0]      RESTART     0      write 1: the next tone gets index 0
COMMAND      [1]      BIST_START  0      write 1: start BIST (ignored while
                                         BIST runs)
TONE_COUNT   [11:0]   N           MAX_N  tone count, 32 to MAX_N. A write whose
                                         merged value is outside that range
                                         gets SLVERR and leaves N as it was.
UPD_RELEASE  [11:0]   INDEX       0      tone index that releases the queue.
                                         Byte 0 writes bits [7:0] and byte 1
                                         bits [11:8].
UPD_RELEASE  [31]     ARMED       0      while 1 the queue does not drain.
                                         Cleared by a tone (processed or
                                         dropped) with index INDEX. Written
                                         with byte 3.
===========  =======  ==========  =====  ======================================

CTRL, COMMAND, FLAGS and FULL_SCALE are written with byte 0. TONE_COUNT merges bytes 0
and 1 with its current value before the range check. Any write to DROP_COUNT
with a strobe bit set clears it.

=============  =======  ================  =====  ==============================
Register       Bits     Field             Reset  Description
=============  =======  ================  =====  ==============================
STATUS         [0]      CORE_READY        0      core domain out of reset
                                                 (same as ``tone_in_ready``)
STATUS         [1]      BIST_BUSY         0      from the cycle after
                                                 BIST_START until BIST_DONE
STATUS         [2]      BIST_DONE         0      BIST finished, results
                                                 valid. 0 from the cycle after
                                                 BIST_START.
STATUS         [3]      BIST_FAIL         0      any macro failed
STATUS         [4]      QUEUE_EMPTY       1      the update queue is empty
STATUS         [5]      QUEUE_FULL        0      the update queue holds 256
                                                 words
STATUS         [6]      RELEASE_WAIT      0      equal to UPD_RELEASE.ARMED
STATUS         [7]      RESYNC            0      set by a dropped tone and by
                                                 BIST_START. Tones are dropped
                                                 until an index that is a
                                                 multiple of 32.
STATUS         [8]      WRITES_IDLE       1      queue empty and no word on
                                                 its way to a partition or
                                                 held in one
STATUS         [24:16]  QUEUE_LEVEL       0      words taken and not yet
                                                 popped, 0 to 256
FLAGS          [0]      SPACING_DROP      0      a tone came too early
FLAGS          [1]      IDLE_DROP         0      a tone came while disabled or
                                                 during BIST
FLAGS          [2]      RESYNC_DROP       0      a tone was dropped by RESYNC
FLAGS          [3]      GATHER_MISMATCH   0      in some cycle some but not all
                                                 partitions' valids were high
DROP_COUNT     [31:0]   COUNT             0      dropped tones, saturating
TONE_INDEX     [11:0]   INDEX             0      index the next tone will get
BIST_FAIL      [15:0]   PARTITION         0      bit 4p+m: partition p, macro m
                                                 (0 to 2 delta banks, 3 base)
BIST_FAIL      [16]     STAGE_DATA        0      ``u_stage_data`` failed
BIST_FAIL      [17]     STAGE_ADDR        0      ``u_stage_addr`` failed
FULL_SCALE     [7:0]    LINE              0      bit l: line l was given a
                                                 full-scale output
=============  =======  ================  =====  ==============================

Out of reset STATUS reads ``0x0000_0111`` and FULL_SCALE reads 0. CONFIG reads ``0x0C00_0002`` with
two lanes and ``0x0600_0001`` with one. BIST_FAIL is valid while BIST_DONE is
set, and is 0 from the cycle after BIST_START. The FLAGS and FULL_SCALE bits
are cleared by writing 1 to them.

FULL_SCALE tells the adaptation processor which lines were driven to the
rails, which clips the IFFT's input. Bit l is set at the edge after a cycle in
which ``tone_out_valid`` is high and line l's output has its real or its
imaginary part at -32,768 (``0x8000``) or +32,767 (``0x7FFF``). Only those two
codes set it. For example -32,767 and +32,766 set nothing. Cycles without
``tone_out_valid``, such as a cycle with a gather mismatch, set nothing,
whatever ``tone_out_data`` holds. Tones taken before cycle R of BIST_START
still give their outputs, and these can set bits while BIST_BUSY is already
1. While the collars test the memories no output is given and nothing is set,
and BIST leaves FULL_SCALE as it is. Bits [31:8] read 0.
A bit stays set until software clears it or the core is reset.

A tone changes TONE_INDEX, STATUS.RESYNC and UPD_RELEASE.ARMED at the edge
that takes it. A dropped tone shows in FLAGS and DROP_COUNT one edge later,
because the drop is registered before it reaches the 32-bit counter.


When requests meet
==================


Update against tone
-------------------

The exact rule is given at the partition pins. Let P be the cycle in which the
partition takes a word (``coef_wr_valid`` and ``coef_wr_ready`` both high) and
T the cycle in which a tone that reads the same word has ``tone_in_valid``
high at the partition.

=================================  ===================  ===================
Word                               Tone uses old word   Tone uses new word
=================================  ===================  ===================
delta word, base word of column 0  T ≤ P                T ≥ P + 1
base word of columns 1 to 7        T ≤ P - 2            T ≥ P - 1
=================================  ===================  ===================

The base words of columns 1 to 7 are read three to nine cycles after cycle T,
so a word taken up to a cycle after the tone still reaches them. A base word is read only by a tone whose index is a multiple of
32, and the rest of the group follows that tone. Dropped tones read nothing.

The rule holds while tones whose index is a multiple of 32 reach the partition
at least 10 cycles apart. Two such tones come closer only after a RESTART
just after a group's first tone, or when N is one more than a multiple of 32,
so that the last group has a single tone and index 0 follows it. When they
are 8 or 9 cycles apart, the base reads of both run nearly back to back, and
for the base words of the later tone's group the rule becomes:

=================================  ==========  ===================  ==========
Word of the later tone's group     Old word    Either               New word
=================================  ==========  ===================  ==========
base word of column 0              P ≥ T - 6   P = T - 7            P ≤ T - 8
base word of columns 1 to 7        P ≥ T + 2   T - 6 ≤ P ≤ T + 1    P ≤ T - 7
=================================  ==========  ===================  ==========

Three or more such tones in a row, each 8 cycles after the one before (a
RESTART after each), read the base table in every cycle from the first tone's
third cycle at the partition to the last tone's ninth. No base word is written
in that time. A base word taken meanwhile waits in its partition, and the
queue stops at the next word for a partition that holds a waiting word. The
chain's third and later tones use the base words that were in the macro
before the first tone's third cycle.

A group's first tone that comes 9 cycles after a tone that came 8 cycles after
the one before it reads its column 0 directly after that tone's ninth cycle.
For column 0 it uses the base words that were in the macro before the third
cycle of the first of the tones 8 cycles apart (those taken at the partition
by that tone's T + 1). The table above holds for its columns 1 to 7.

At the top's ports, take a word taken at the update port in cycle A while the
queue is empty and not held, no other word is on its way to a partition and
BIST is not running. It is offered at its partition's write port from cycle
A + 5 and taken there in cycle A + 5 or A + 6, depending on which of the
alternating cycles of ``coef_wr_ready`` it meets. A tone at the tone port in
cycle t is at the partitions in cycle t + 1. So:

=================================  ==========  ===========  ==========
Word                               Old word    Either       New word
=================================  ==========  ===========  ==========
delta word, base word of column 0  t ≤ A + 4   t = A + 5    t ≥ A + 6
base word of columns 1 to 7        t ≤ A + 2   t = A + 3    t ≥ A + 4
=================================  ==========  ===========  ==========

For base words this table assumes that tones whose index is a multiple of 32
come at least 10 cycles apart, as above. In any other state the word cannot
arrive sooner, so the old-word column holds as it is, and the new word is
bounded instead. A word is in its memory, and every later tone uses it, no
later than 40 cycles after the latest of these cycles: the cycle in which it
was taken (or released, see below), the cycle by which the word ahead of it in
the queue was in its memory and, for a base word that meets a chain of first
tones 8 cycles apart as above, the chain's last tone. In between, a tone may
use either word, and the choice can differ between tones and partitions.


Writes idle
-----------

STATUS.WRITES_IDLE is 1 when the queue is empty and no update word is on its
way to a partition or held in one. A partition takes one word at a time and
keeps it in its write register until a cycle in which no tone reads the same
macro. The top counts a word as held from the cycle after the partition
takes it up to and including the first later cycle in which the partition's
``coef_wr_ready`` is high, and the partition raises it only in the cycle after
the word is written into its macro. WRITES_IDLE therefore rises two cycles
after the write at the earliest. So every tone at the tone port from the
cycle that a STATUS read samples with WRITES_IDLE = 1 uses every word taken
at the update port before that cycle.


Held queue and release
----------------------

While CTRL.UPD_HOLD or UPD_RELEASE.ARMED is set, the queue takes words but
pops none. A word that was already offered to a partition when the hold began
may still be taken there up to cycle R of the write that set UPD_HOLD, or
cycle R + 1 of the write that armed UPD_RELEASE. A word that was popped but
not yet taken waits, read ahead, in the top's write register. The release
happens in one of three ways.

=====================================  =========  =============  ==============
Release                                First pop  Read-ahead     First popped
                                                  word offered   word offered
                                                  from           from
=====================================  =========  =============  ==============
tone with index INDEX in cycle c       c + 1      c + 2          c + 4
write clearing UPD_HOLD, cycle R       R          R + 1          R + 3
write of ARMED as 0, cycle R           R + 1      R + 2          R + 4
=====================================  =========  =============  ==============

The first word is taken at its partition in the cycle it is offered or the
next, and the rule of the partition pins above then applies to every word. If UPD_RELEASE was
armed while the queue was empty, as in the live update sequence below, the
tone with index INDEX and every tone before it use the old words. A word
already read ahead before the hold can be taken in cycle c + 2, and if it is a
base word of columns 1 to 7 of the group that the tone with index INDEX
starts, that tone uses the new word.

For a batch of M words released at once, word j (j = 1 to M, in queue order)
is in its memory no later than 40·j cycles after the release.


Base-table write at a group's first tone
----------------------------------------

The first tone of a group reads base word 0 of its group in its first cycle in
the partition and words 1 to 7 in its third to ninth cycles. The second cycle
is free, and a base-table write can land there, between the reads of column 0
and column 1. The group then runs on old and new words mixed, as the rule
above gives for each word. A base word written after the group's first tone
has read it takes effect at the group's next pass, because the later tones of
the group do not read the base table. To change a group's bases and deltas
together, use the live update sequence below.


Queue push against pop
----------------------

The staging macros take either a push or a pop in a cycle, and the two
alternate when both are waiting. A word is never popped in the cycle in which
it is pushed. The order of words is kept across all partitions. QUEUE_LEVEL
counts the words taken and not yet popped, the one in the input register
included, and the queue holds 256 words in all.


Write and read of one register
------------------------------

A read whose AR handshake completes at the same ``axi_aclk`` edge as a write's
``s_axi_bvalid`` rises returns the value before the write. A read whose AR
handshake completes at a later edge returns the written value. This holds for
core-domain registers too, because the core applies the write one ``clk``
cycle after that edge, in cycle R.


Commands and register writes against tones
------------------------------------------

These follow from cycle R.

* RESTART: a tone in cycle R gets index 0. TONE_INDEX reads 0 from then until
  the next tone. RESYNC and the spacing count are not changed.
* ENABLE: a tone in cycle R is judged with the new value. Tones processed
  earlier complete and produce their output.
* BIST_START: a tone in cycle R is dropped with IDLE_DROP. RESTART and
  BIST_START can be written together, and both act in cycle R.
* TONE_COUNT: N_work follows TONE_COUNT in every cycle while the index is 0,
  up to and including the cycle of the index-0 tone, and is then held until
  the next wrap. The value that TONE_COUNT holds in the cycle of a symbol's
  first tone therefore governs that symbol. A write whose cycle R is that
  tone's cycle or earlier counts for it, and a later write counts from the
  next symbol.
* FLAGS and DROP_COUNT clears: the clear removes the drops of tones taken
  before cycle R, and a drop of a tone in cycle R or later is recorded after
  the clear. So a drop in cycle R leaves its flag set and DROP_COUNT at 1. A
  gather mismatch in cycle R likewise stays flagged.


Full-scale output against a FULL_SCALE clear
--------------------------------------------

A FULL_SCALE write clears, in cycle R, the bits that are 1 in byte 0 of its
data, and leaves the others. The clear removes the full-scale outputs given
before cycle R. A full-scale output given in cycle R or later is recorded
after the clear, so an output in cycle R leaves its bit set and no output is
lost. For example, with bit 3 set, a write of ``0x0000_0009`` whose cycle R
carries a full-scale output on line 0 alone leaves FULL_SCALE at
``0x0000_0001``. A read whose AR handshake completes at the edge at which the
write's ``s_axi_bvalid`` rises returns the value before the clear, as for
every register. The clear is not a command level. The core sees the write
while it is performed, in the two ``clk`` cycles before cycle R, and acts in
cycle R, whether or not ``tone_in_ready`` is high. A clear whose cycle R falls
while the core is in reset has no effect that can be seen, because the
register is 0 then and no output can be given before ``tone_in_ready`` rises.


UPD_RELEASE against the tone with that index
--------------------------------------------

A write of UPD_RELEASE applies from cycle R, so a tone in cycle R that carries
the new INDEX releases the queue at once, and ARMED reads 0 afterwards. An
INDEX at or above N_work never matches, and the queue then stays held until
software clears ARMED. A core reset clears UPD_RELEASE, and an AXI reset does
not.


BIST start and end against traffic
----------------------------------

Tones that entered before cycle R of BIST_START are processed normally and
produce their outputs, because their memory reads finish before any collar
starts. From cycle R until BIST_DONE is set, all tones are dropped with
IDLE_DROP, and ``upd_ready`` is low from cycle R + 1. Every update word taken
in cycle R or earlier is lost, either discarded from the queue or written and
then overwritten by the march. BIST_START while BIST runs is ignored.

BIST_DONE is set at a ``clk`` edge. Tones from the cycle that begins at that
edge are judged normally. BIST_START has set RESYNC at the edge that ends
cycle R, whether or not tones came during BIST, and processing resumes at the
next index that is a multiple of 32. ``upd_ready`` rises one edge later. All
coefficients are zero, and processed tones give zero outputs until the
coefficients are loaded again. UPD_RELEASE is left as it was.


Resets
------

Each reset needs its clock running and a low pulse of at least 3 cycles of
that clock. With ``test_mode`` low it takes effect at the second rising edge
of its clock after the port falls, and ends at the second rising edge after the
port rises. The core reset reaches the four partitions through a retiming
register each, so they enter and leave reset together, one edge after the
top's own core logic. No port accepts a transfer while the logic behind it is
in reset, and a request offered then simply waits.

========================  =====================================================
Reset                     What is seen at the ports
========================  =====================================================
``rst_n`` alone           ``tone_in_ready``, ``upd_ready`` and
                          ``tone_out_valid`` are low while the core is in
                          reset. Tones and words in flight are lost without
                          output, and a word being written to a macro is
                          written whole or not at all. ``tone_in_ready`` and
                          ``upd_ready`` rise at the third rising ``clk`` edge
                          after ``rst_n`` rises, and the first tone then taken
                          gets index 0. The AXI port keeps working. STATUS
                          shows CORE_READY 0, core-domain registers read their
                          reset values (FULL_SCALE reads 0), and writes to
                          them and commands are answered OKAY and lost. CTRL
                          and TONE_COUNT keep their values, and so do the
                          macro contents unless BIST was running. A read of
                          an unmapped address still answers SLVERR.
``axi_aresetn`` alone     AWREADY, WREADY, ARREADY, BVALID and RVALID are low
                          while the AXI domain is in reset, and AWREADY, WREADY
                          and ARREADY rise at the third rising ``axi_aclk``
                          edge after ``axi_aresetn`` rises. A transaction in
                          progress gets no response and must be started again.
                          A write whose ``s_axi_bvalid`` has risen was
                          performed, so a command or clear that is started
                          again acts twice.
                          FULL_SCALE and the other core-domain registers keep
                          their values. CTRL and TONE_COUNT return to their reset values at
                          the edge where the reset takes effect, so tones from
                          that cycle on are dropped with IDLE_DROP while the
                          index keeps counting. The queue drains unless
                          UPD_RELEASE is armed. N_work keeps its value until
                          the index next returns to 0, and the symbol that
                          then starts takes TONE_COUNT as it is at its first
                          tone, which is MAX_N unless software has written it
                          again.
========================  =====================================================

A request offered in the first cycle after either reset ends waits for its
ready and is then handled normally. In detail:

========================  =====================================================
First cycles after        What a port access or register write sees
========================  =====================================================
``rst_n``                 ``tone_in_ready`` and ``upd_ready`` rise at the third
                          rising ``clk`` edge after ``rst_n`` rises. The
                          partitions leave reset one edge later, so every
                          partition's ``coef_wr_ready`` is high first in the
                          cycle after that and then in every second cycle
                          while idle. A word offered on ``upd_*`` in the first
                          cycle U with ``upd_ready`` high is taken at its
                          partition in cycle U + 5, while CTRL.UPD_HOLD is 0,
                          UPD_RELEASE is not armed and no BIST starts. For a delta word, tone 0
                          at the tone port in cycle U + 4 or earlier uses the
                          old word and in cycle U + 5 or later the new one,
                          as in *Update against tone*. The drop
                          flags and GATHER_MISMATCH are 0 from the reset until
                          a tone is processed. A FLAGS write whose cycle R
                          falls while the core is in reset or before
                          ``tone_in_ready`` rises is answered OKAY and has no
                          effect that can be seen. The gather's
                          GATHER_MISMATCH clear is the one command that acts
                          without waiting for ``tone_in_ready``, but it can
                          only clear a flag that is still 0 there.
                          FULL_SCALE is 0 until a full-scale output is given.
                          A tone taken in the first cycle in which
                          ``tone_in_ready`` is high is processed when the
                          engine is enabled, and if its output is full-scale
                          on line l, bit l is set at the edge after that
                          output, as at any other time. A FULL_SCALE write
                          whose cycle R falls while the core is in reset is
                          answered OKAY and has no effect that can be seen,
                          and a read then returns 0 with OKAY.
``axi_aresetn``           The core-domain flags, FULL_SCALE, DROP_COUNT and
                          the queue keep their values. A FLAGS or FULL_SCALE
                          write issued in the first ``axi_aclk`` cycle in which
                          AWREADY and WREADY can be high clears the bits named
                          by its data, as at any other time.
========================  =====================================================


Software sequences
==================


Loading coefficients
--------------------

#. Release both resets and wait for STATUS.CORE_READY.
#. Run BIST (below) if the macros have not been written since power-up, so
   that unused words hold zeros.
#. Write TONE_COUNT with N.
#. For each partition, push the delta words of tones 0 to N-1 and the base
   words of groups 0 to (N-1)/32, which is N + 8·(N/32 rounded up) words.
#. Wait for STATUS.WRITES_IDLE.
#. Set CTRL.ENABLE. Processing starts at the next tone whose index is a
   multiple of 32, because the tones sent while disabled set RESYNC.

Loading all four partitions for N = 3,072 takes 15,360 words.


Live update
-----------

This changes the bases and deltas of group g while tones run.

#. Wait for STATUS.WRITES_IDLE, so that no word is read ahead.
#. Choose INDEX as the first tone after the group, 32(g+1), or 0 if that is
   not below N.
#. Write UPD_RELEASE with ARMED set and INDEX, and check that
   STATUS.RELEASE_WAIT reads 1.
#. Push the batch, up to 256 words (for example 8 base words and 32 delta
   words per partition), before the tone with index INDEX comes.
#. The batch drains from the tone with index INDEX. It must be in the memories
   before tone 32g comes again, which is N - 32 tones later. With M words and
   tones 8 cycles apart that needs M·40 ≤ 8·(N - 32). For larger batches or
   small N, split the batch by partition.
#. Wait for STATUS.WRITES_IDLE before the next batch.


Changing N
----------

If the framers change their tone count at a symbol boundary, write TONE_COUNT
during the last symbol with the old count, before the new symbol's first tone.
The new count applies from that tone. If the framers start over instead, pause
them, write TONE_COUNT, write COMMAND.RESTART, and then let them send tone 0.
In both cases the coefficients of any new tones are loaded first. A value
outside 32 to MAX_N gets SLVERR and leaves N unchanged.


Running BIST
------------

#. Stop pushing updates. Words not yet written are lost.
#. Write COMMAND.BIST_START. Clearing CTRL.ENABLE first is optional, because
   BIST drops tones anyway.
#. Poll STATUS.BIST_DONE. It is set from cycle R + 41,021 (0.387 ms), see
   *Memory BIST* in the specification.
#. Read BIST_FAIL. STATUS.BIST_FAIL is set if any bit is.
#. Clear UPD_RELEASE if it is armed, and load the coefficients again, since
   all macros now hold zeros.
