r26: release run of release 1.3
===============================

``make signoff``, then ``make handoff`` and ``make check-views``, in a fresh clone of commit
721c582 with an empty build folder (8 threads). The flow rebuilt release 1.2 and the ECO in
7 minutes. The rebuilt top's DEF has the digest of release 1.2 (``75f16030...``), and the ECO's
DEF the digest of the fixed layout of run r25 (``372aa1ea...``), so the ECO stage repeats
exactly.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen: cells_added 363, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 724
   setup +0.432 ns, hold +0.049 ns, power 61.793 mW, IR 0.088%, mutants 96.7%

The partition's sign-off took 27 minutes and the top's 96, of which its DRC decks took 5,745 s.
Every figure equals those of the development runs of run r25 on the same layout. Our own checks
then ran, and every one passed but the counted power, so ``make signoff`` exited 2:

.. code-block:: text

   release 1.2 files: 10 passed, 0 failed
   flat 72, clock 56, area 5, floorplans 17 and 12, scan 8 and 36, reset 20 and 20, BIST IR 11
   macro power: FAIL: u_update.u_stage_addr.u_macro functional port: REN is high less often than its reads
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed

The mended script of commit cd5da53, run afterwards on this run's sign-off folders, gives
``macro power: PASS`` (power check 61.79 mW, with the SRAMs counted 69.90 mW, goal 74.0 mW).
The hand-off and the views test were stopped unrun at the end of the session.

Two faults were found and mended while this run was being prepared, both in our own files:

* Gatesim's ``bist_faults`` run failed from seed 3 on the ECO's netlists: ``BIST_FAIL reads
  00020001, expected 20003``. The ECO's configuration named the frozen SRAM models of
  ``tb/``, and those count a BIST run at every rise of ``A_BIST_EN``, including one that a
  random start state gives in the first clock edges, before the core reset reaches the
  partitions. ``u_part0.u_delta1`` then counted the real run as its second, and its fault of
  run 1 was gone. The bench patch now counts no rise in the first 16 edges, and the
  configuration names the patched models. Gatesim then passed 18 of 18 (commit 721c582).
* ``make check-macro-power`` failed on the ECO's workload: ``u_update.u_stage_addr.u_macro
  functional port: REN is high less often than its reads``. The activity gives each duty to six
  digits (MEN 0.409833, WEN and REN 0.204916), so MEN less WEN exceeds REN by 1e-6 from
  rounding, which the check's tolerance of 1e-6 refused. Release 1.2's duties passed by the
  same margin. The tolerance is now 1e-5 (a read cycle is a duty of about 4e-4), and with REN
  lowered by 1e-4 in a copy of the activity the check still fails (commit cd5da53). This run
  carries the old script, so its ``make signoff`` cannot exit 0.

Not run at one commit: the whole release run with both fixes. That is the next step.
