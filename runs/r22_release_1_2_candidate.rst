r22: release 1.2 candidate run
==============================

``make signoff`` in a fresh clone of commit 29b2e8a with an empty build folder (8 threads, 56 min),
then ``make handoff``, ``make check-views`` and ``make pictures`` in the same clone. Every step
exited 0. The run holds every change of run r21, the collar guard that followed it, and the lock
of the testbench and vectors as they stood at release 1.1.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing 72 passed, 0 failed; clock report 56 passed, 0 failed; area 5 passed, 0 failed
   floorplan 17 and 12 passed; scan shift 8 and 36 passed; four-state reset 20 and 20 passed
   IR under BIST 11 passed, 0 failed
   whole design: power check 61.76 mW, with the SRAMs counted 69.88 mW, goal 74.0 mW
   port traces: 9 of 9 runs identical
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed; views 30 passed, 0 failed

=======================================  ====================  ====================
Figure                                   r19 (1.1)             r22
=======================================  ====================  ====================
whole design power, power check          82.41 mW              61.76 mW
whole design power, SRAMs counted        83.82 mW              69.88 mW
partition power (own run)                17.464 mW             13.442 mW
top's own power                          12.552 mW             7.998 mW
partition setup, hold (sign-off)         +1.026, +0.064 ns     +0.905, +0.047 ns
top setup, hold (sign-off)               +1.306, +0.079 ns     +0.433, +0.086 ns
flat setup slow, hold fast               +1.051, +0.055 ns     +0.432, +0.020 ns
core clock window, slow and fast         0.493, 0.238 ns       0.460, 0.223 ns
partition spread, top share              0.311, 0.182 ns       0.298, 0.162 ns
insertion, flat                          3.567 ns              3.527 ns
budget figures passed, least margins     56 of 56, 0.76 and    56 of 56, 0.641 and
                                         0.097 ns              0.089 ns
hold buffers, partition, top, whole      3.20, 7.17, 3.57%     2.58, 6.60, 2.97%
placed cells, partition, top             16,577, 8,258         16,299, 8,932
IR drop, partition, top                  0.046, 0.062%         0.051, 0.088%
mutants caught, partition, top           96.7, 96.7%           93.3, 96.7%
=======================================  ====================  ====================

The top's worst setup path is now the bound on the ``rst_n`` port's wire to the test bypass muxes
at the partition pins (3.341 ns of 3.774 ns), 0.433 ns to spare, where release 1.1's was a register
path. The flat setup figure is the same path. The flat hold figure, +0.020 ns at the fast corner in
every mode, is the path from ``u_update.upd_ready`` to the ``upd_ready`` port, whose minimum output
delay the flat run counts from the mean clock arrival of both levels' registers. Sign-off's run of
the top alone gave its worst hold as +0.086 ns.

Two mutants of the partition survive, one more than in release 1.1:

.. code-block:: text

   survivor 16 (all): rtl/vce_mbist_collar.v:210: u_collar.mismatch is never reset
   survivor 29 (all): rtl/vce_sram_1024x64.v:51: 'macro_men & ~wen' stuck at 1 in
     '(macro_men & ~wen) | (macro_bist_men & ~bist_wen)', in the logic of u_delta1.read_q

Survivor 16 is release 1.1's mutant 14 under a new number. Survivor 29 holds the read register's
gate of ``u_delta1`` open in every cycle, so the register loads ``A_DOUT`` at every edge as it did in
release 1.1. The macro holds ``A_DOUT`` between reads, so the register holds the same word, and no
port and no register the bench reads can show it. Only its power differs. The mutant score of the
partition is 93.3%, above sign-off's bar of 85%. The top's survivor is mutant 2, as in release 1.1.

For the collar guard (commit 29b2e8a) we also ran the bench's ``bist_faults`` case on the
synthesized partition from twelve more random starts (seeds 4 to 15) in a copy of sign-off's build:
all twelve passed. Without the guard the same twelve seeds passed too, so these runs show no
difference. The guard's effect rests on the reasoning in the commit, not on a count of failures.

The layout pictures in ``doc/images`` are from this run. Run r23 repeats it at the release commit.
