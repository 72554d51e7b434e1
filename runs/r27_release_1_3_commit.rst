r27: release 1.3
================

``make signoff``, then ``make handoff`` and ``make check-views``, in a fresh clone of commit
092209b with an empty build folder (8 threads). All three exited 0, so release 1.3 is signed off
at that commit. Its design files, patches, flow and checks are those of run r26's commit 721c582
with the counted power check's tolerance mended (cd5da53); the other commits between them hold
documents, pictures and run records.

The flow rebuilt release 1.2 and the ECO in about 5 minutes. The rebuilt top's DEF has release
1.2's digest (``75f16030...``) and the ECO's DEF that of runs r25 and r26 (``372aa1ea...``), so
every figure below equals run r26's.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen: cells_added 363, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 724
   goals: power_mw 61.793 (at most 74), cells_moved 0 (at most 0), cells_removed 0 (at most 0)
   ir drop/VDD 0.088167 % (at most 1.5), drop/VSS 0.063417 %
   mutants 96.667 %, 29 of 30 caught; coverage lines 99.857 %, branches 98.246 %

The partition's sign-off took 30 minutes and the top's 103, of which the top's DRC decks took
6,171 s. Our own checks then took 2 minutes:

.. code-block:: text

   release 1.2 files: 10 passed, 0 failed
   flat timing 72 passed; clock report 56 passed; area 5; floorplans 17 and 12
   PASS core clock window slow: 0.460 ns over 11576 sinks of both levels, limit 0.6 ns
   PASS housefly_vce hold buffer share: 6.38% of 144566 um2 of standard cells in 837 buffers
   scan shift 8 and 36 passed; reset 20 and 20 passed; BIST IR 11 passed
   whole design: power check 61.79 mW, with the SRAMs counted 69.90 mW, goal 74.0 mW
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed

Against release 1.2's clock report the only change is in the partitions' entries, 1.388 to
1.396 ns at the slow corner against 1.387 to 1.396 ns (spread 0.008 against 0.009 ns). The
move is 1 ps at ``u_part3``, the placement nearest the ECO's new clock sinks, but we did not
trace it. The README, the specification and the integration notes now give the new figure.

``make handoff`` handed 43 files (SDC readback 162 passed, handed files 43 passed), and ``make
check-views`` timed the top from the handed views within 0.001 ns of sign-off in every mode and
corner (30 passed). The top's views carry the ECO's layout under the name ``housefly_vce``, and its
scan chain 34 has 339 flops, 9 of them FULL_SCALE's.

The handed partition views were compared with those of release 1.2's rebuild (run r24's hand-off
folder). The GDS is byte for byte the same. Every other partition view is the same apart from the
hand-off's header line, which names the commit and the sign-off run, and the SPEF's ``*DATE``
line, which the extractor writes.

The run's ``--record`` wrote the ECO top's figures into ``runs/signoff.csv`` while the run was
going, so the hand-off's header says "with local changes" and its manifest names that file as
the one change. The partition's recorded figures did not change. The new rows are committed after
this run.
