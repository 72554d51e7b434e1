r21: power changes, one run each
================================

Release 1.1 (run r19) put the whole design at 82.41 mW on the sustained workload: 17.464 mW per
partition and 12.552 mW of the top's own. Run r20 found where it goes. Each change below went into a
commit of its own, and each commit was built from an empty build folder to the routed layout of both
levels, after which we ran sign-off's power check alone at each level (``signoff run ... --only
power``). Such a partial run does not take the partition's power into the top, so the whole design
is the top's own cells plus four times the partition. The runs are named after the change. p1 ran
with 8 threads, the rest with 4.

The power check weighs each enable state of an SRAM's clock pin as if ``A_MEN``, ``A_WEN`` and
``A_REN`` switched on their own. Once the read enable became ``A_MEN`` and not ``A_WEN`` (p2), that
weighting drops most of the real reads and writes: for ``u_delta0`` it gives 0.153 mW, where the same
activity's 6.64% read cycles and 4.03% write cycles come to 1.151 mW. ``make check-macro-power``
(``checks/macro_power.py``) counts each macro's reads, writes and idle cycles from the power check's
activity and prices them at the typical Liberty's clock-pin energies. The "counted" column is the
whole design with that correction, and it is the figure we hold against the goal as well.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 10 12 12

   * - Run
     - Change (commit)
     - Partition, mW
     - Top's own, mW
     - Whole, mW
     - Whole counted, mW
     - Goal 74 mW
   * - r19
     - release 1.1 (0b6c36b)
     - 17.464
     - 12.552
     - 82.41
     - 83.82
     - missed
   * - p1
     - SRAM read registers clocked only after a read (7001baf)
     - 15.944
     - 12.142
     - 75.92
     - 77.33
     - missed
   * - p3
     - MAC lane stages A, B and C clocked only with a column in them (61c97bb)
     - 14.491
     - 12.190
     - 70.15
     - 71.57
     - met
   * - p2
     - SRAM write and read enables low on a disabled port (ca2d71b)
     - 13.002
     - 9.827
     - 61.84
     - 69.95
     - met
   * - pc
     - BIST collars and controller clocked only in BIST (38d282e)
     - 12.484
     - 9.504
     - 59.44
     - 67.56
     - met
   * - pt
     - tone data ANDed with its valid at the west pins (3d21e79)
     - 12.484
     - 7.923
     - 57.86
     - 65.98
     - met
   * - pv
     - partition tree at a skew limit of 0.05 ns (25f3377)
     - 13.154
     - 8.003
     - 60.62
     - 68.74
     - met

The top's own power moved by 0.048 mW from p1 to p3 with no change in its RTL. Those runs differ in
thread count and in the partition views that the top is built against.

What each change did, from the runs' power tables:

* p1: the 64 read flops of each wrapper, which took 4.4 to 4.6 uW each while the macro was idle,
  stand still between reads. The partition's clock tree fell with them, 3.095 to 2.604 mW.
* p3: stages A, B and C are 358 flops per lane, and their gates are open in 53% of the cycles, the
  tone phase. Partition sequential power fell 8.638 to 7.612 mW.
* p2: counted, the partition's SRAMs fell 1.882 to 1.519 mW and the staging pair 5.168 to 5.063 mW,
  which is the idle clock-pin power (0.436 pJ per edge and pin of a 1024x64 macro). The rest of the
  power check's fall is its weighting of the enables.
* pc: the five collars' sequence registers (50 flops in a partition) and the controller's 32 stand still
  outside BIST. Partition 13.002 to 12.484 mW, top 9.827 to 9.504 mW.
* pt: the 224 input buffers at the west pins drove about 1 mm of wire each to the input register
  bank in the middle of the strip, and the testbench sends random data between tones. With the AND
  gates placed at the pins, the top's combinational power fell 3.518 to 2.286 mW.

Clock tree and checks
---------------------

Sign-off's slack, clocks, electrical and placement items passed on both levels of pt, but our clock
report failed nine figures on it:

.. code-block:: text

   FAIL core clock window slow: 0.630 ns over 11567 sinks of both levels, limit 0.6 ns
   FAIL inside u_part0: mean 2.032 ns, budget 2.0 ns
   FAIL inside spread u_part0: 0.449 ns, budget 0.32 ns

The partition now has 38 clock gates. The tree builder reported that its reserve for routing alone
took the 0.1 ns skew limit (CTS-0911), and the routed flops spread from 1.717 ns (two free-running
flops of ``u_delta2``) to 1.993 ns (the read register of ``u_delta1``), midway arrivals at the slow
corner. The entry loop also added a first buffer without testing it, which took the estimate to
2.045 ns. Three trials of the partition alone to routing (2 threads each) gave:

======================================  =============  ==============  ==========  =====
Tree                                    Flops, ns      Macro pins, ns  Spread, ns  Mean
======================================  =============  ==============  ==========  =====
limit 0.1 ns, entry test                1.609 - 1.878  from 1.439      0.439       1.791
limit 0.05 ns, entry test               1.692 - 1.862  from 1.575      0.287       1.774
limit 0.1 ns, clusters within 60 um     1.661 - 1.836  from 1.514      0.322       1.732
======================================  =============  ==============  ==========  =====

We took the 0.05 ns limit. On both levels (pv) our clock report then passed all 56 figures (window
0.506 ns, partition spread 0.284 ns, top share 0.222 ns of 0.23, entry 1.395 to 1.406 ns, inside mean
1.753 to 1.759 ns), flat timing 72 of 72 and areas 5 of 5. The tighter tree costs 0.670 mW per
partition in clock power (1.989 to 2.623 mW).

Before that, both our flat sessions had stopped on pv with ``STA-0130`` ("pin names more than one pin
or port"): with no entry buffer the partition's clk net inside reaches several cells, and the timer
gives no single arrival at the block pin. Both scripts now read the arrival at the top's cell that
drives the pin.

Sign-off's electrical check failed the top of pv on ``u_reset_part1.retimed$_DFF_P_/Q``, 333.6 fF
against 300 fF: its scan connection to ``u_reset_part0`` ran 1.3 mm along the strip's top row with
no buffer, and our own extraction read it under the limit. The top's ECO now holds register outputs
to 0.27 pF and buffers such a net. On the same routed top it buffered that one net, and electrical
passed 28 of 28.

Gate-level runs
---------------

Sign-off's bench on the netlists (``--only gatesim,bench``) found two faults of the change:

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL cycle 37: STATUS after reset: register 018
     reads 0000011d, expected 00000111
   fail synth/test=bist_faults,sram_faults=bist_faults: fails from seed3: BENCH FAIL cycle 41623:
     BIST_FAIL reads 00024003, expected 20003

The first came from the gated BIST controller: the bench holds the reset low from the first instant,
so the simulator sees no reset edge, and a gate closed by a random busy gave no clock edge in reset
either. The collars' and the controller's gates now also open while the reset is asserted. For the
second we bound a probe into the macros of a copy of sign-off's build and ran seed 3 again:
``A_BIST_EN`` of ``u_part3.u_delta2`` rose at the first clock edge (5 ns), while the partition's
``rst_n`` was still high from its random start, and fell with the reset at 24 ns. The bench's SRAM
model counted that as BIST run 1. ``A_BIST_EN`` is now ANDed with the wrapper's select register,
which holds the functional port off, and both levels then passed 18 of 18 (run pg2).

The bench and ``make check-port-traces`` (9 of 9 runs identical to release 1.1) passed after every
change. Mutants, coverage, DRC, LVS and the IR drop were not run here, and none of these runs is a
whole sign-off run.
