Release 1.1 candidate run
=========================

``make signoff`` in a fresh clone of commit 5d30dc5 with an empty build folder (8 threads, 56 min),
then ``make handoff`` and ``make check-views`` in the same clone. The run exited 0.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing 72 passed, 0 failed; clock report 56 passed, 0 failed; area 5 passed, 0 failed
   floorplan 17 and 12 passed; scan shift 8 and 36 passed; four-state reset 20 and 20 passed
   IR under BIST 11 passed, 0 failed
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed; views 30 passed, 0 failed

The run before it, at commit a9c11bf, stopped after the partition's sign-off: its ``sdc`` item
failed because the sign-off configuration still allowed the broadcast 0.1 ns before the mean,
which the partition's constraints no longer did. Commit 5d30dc5 set the configuration to the
constraints, and also asks sign-off for the gather's 0.05 ns hold.

One mutant of the top's RTL survived, where release 1.0 had proved it equivalent:

.. code-block:: text

   2,all,survived,,rtl/vce_update.v:111: u_update.coef_wr_valid is never reset

With the partitions now leaving and entering reset one edge after the top, a write-port valid that
kept its value into a core reset would be seen by a partition still running, so the mutant is no
longer equivalent. No bench run asserts the core reset while a word is offered and not yet taken.
The mutant score of the top fell from 100% to 96.7%, which still meets sign-off's bar. The bench
gets a case for it before the release commit (run r19).

=======================================  ====================  ====================
Figure                                   r16 (1.0)             r18
=======================================  ====================  ====================
``make signoff`` exit status             2                     0
partition setup, hold (sign-off)         +1.059, +0.038 ns     +1.026, +0.064 ns
top setup, hold (sign-off)               +1.512, +0.044 ns     +1.306, +0.079 ns
flat setup slow, hold fast               +1.058, +0.038 ns     +1.051, +0.055 ns
budget figures passed                    53 of 56              56 of 56
window slow, fast                        0.524, 0.235 ns       0.493, 0.238 ns
insertion slow                           3.592 ns              3.567 ns
hold buffers partition, top, whole       3.20, 8.44, 3.70%     3.20, 7.17, 3.57%
placed cells partition, top, flat        16,643, 8,449,        16,577, 8,258,
                                         75,021                74,566
top setup at placement                   +0.797 ns             +0.391 ns
top global route overflow                2 gcell edges         2 gcell edges
static IR partition, top                 0.046, 0.055%         0.046, 0.062%
mutants partition, top                   96.7, 100%            96.7, 96.7%
=======================================  ====================  ====================

Broadcast source. The tone input port path now runs about 2.5 mm from the west pins to the bank,
and the broadcast at most about 2.7 mm from the bank. Tone input port slack is the worst over
``tone_in_valid`` and ``tone_in_data`` in the flat run (func mode), the same for every placement;
broadcast figures are the top's share of 5.19 ns and the hold figure against 0.0 ns (0.1 ns
allowed early in r16), from ``make check-clock``:

============================  ======================  ======================
Figure                        r16, slow / fast        r18, slow / fast
============================  ======================  ======================
tone input port setup slack   +1.444 / +3.778 ns      +1.954 / +3.992 ns
tone input port hold slack    +0.387 / +0.112 ns      +0.501 / +0.134 ns
broadcast ``u_part0``         2.448 / 0.899,          3.775 / 1.349,
share, hold                   -0.025 / -0.022         +1.245 / +0.464
broadcast ``u_part1``         3.014 / 1.016,          2.716 / 0.965,
share, hold                   +0.202 / +0.066         +0.596 / +0.215
broadcast ``u_part2``         5.080 / 1.687,          2.551 / 0.882,
share, hold                   +0.467 / +0.175         +0.599 / +0.204
broadcast ``u_part3``         5.238 / 1.834,          3.623 / 1.301,
share, hold                   +1.131 / +0.401         +1.313 / +0.458
============================  ======================  ======================

Not run: sign-off's DRC does not check density and no fill is added; the SRAMs are black boxes for
DRC and LVS; the IR figures under BIST rest on the typical views and are estimates.
