r30: release 1.3.1
==================

``make signoff THREADS=8``, then ``make handoff`` and ``make check-views``, in a fresh clone of commit
c0594d7 with an empty build folder. All three exited 0, and ``git status --short`` printed
nothing after them, so release 1.3.1 is signed off at that commit and its hand-off names the commit
alone. Against run r29 the commit adds the hand-off SDC's reference registers (sign-off's) and a
top GDS without dates. ``make signoff`` took 56 minutes, the partition's sign-off 14 and the top's
41, of which its DRC decks took 2,460 s.

.. code-block:: text

   SIGNOFF PASS vce_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS housefly_vce_eco: 32 passed; not applicable: rebuilt, faults
   record: 18 of 18 items passed (partition), 22 of 22 (top)
   frozen: cells_added 363, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 724
   setup +0.432 ns, hold +0.049 ns, power 61.793 mW, IR 0.088%
   bench 14 of 14, gatesim 20 of 20 (top); mutants 96.667 %, lines 99.857 %, branches 98.596 %

Our own checks, then the hand-off and the views test:

.. code-block:: text

   release 1.2 files: 10 passed, 0 failed
   flat timing 78 passed (hold +0.047 ns at the fast corner in every mode); clock report 58; area 5
   floorplans 17, 13 and 14; scan shift 8 and 36; reset 20 and 20; BIST IR 11
   whole design: power check 61.79 mW, with the SRAMs counted 69.90 mW, goal 74.0 mW
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed
   gather_mismatch: BENCH PASS; one_lane: BENCH PASS
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed
   views against sign-off: 30 passed, 0 failed

Header lines of the top's ``func_fast.sdc`` and ``final.v``, the partition's
``vce_partition.lef`` and the manifest:

.. code-block:: text

   # housefly_vce, mode func, corner fast_1p32V_m40C, from sign-off run signoff/housefly_vce_eco (report.json PASS of 2026-12-24 01:49 UTC) at commit c0594d768528b0787d573391b574145aaf6169b7 clean
   // housefly_vce, from sign-off run signoff/housefly_vce_eco (report.json PASS of 2026-12-24 01:49 UTC) at commit c0594d768528b0787d573391b574145aaf6169b7 clean
   # vce_partition, from sign-off run signoff/vce_partition (report.json PASS of 2026-12-24 01:08 UTC) at commit c0594d768528b0787d573391b574145aaf6169b7 clean
   # commit	c0594d768528b0787d573391b574145aaf6169b7	clean

The handed SDC files now name sign-off's registers. For ``clk`` the top's name
``u_gather.tone_out_data[8]`` (fast) and ``u_update.read_pointer[1]`` (slow), and the
partition's ``u_io.write_valid`` (fast) and ``u_lane0.rr_product[11]`` (slow), the registers
of the sign-off runs' own SDC.

Layout digests
--------------

=====================================  ====================  =========================================
File                                   SHA-256 (first 16)    Against release 1.3
=====================================  ====================  =========================================
ECO top, ``final.def``                 372aa1ead9f80408      equal to runs r25, r26, r27, r28 and r29
release 1.2 top, ``final.def``         75f1603063ee2639      equal to release 1.2 (``make check-base``)
partition, ``final.gds``               bd8fcb7fa7b1448f      equal to runs r28 and r29, and to release
                                                             1.2 by ``make check-base``
partition, ``9_route.def``             4013ef4d9bc72535      equal to runs r28 and r29
ECO top, ``final.gds``                 d430e1f4d6dc4d77      equal to the files of runs r28 and r29
                                                             with their write dates set to zero
handed top GDS                         7835a7cc5f0d1e47      equal to run r29's with the dates set to
                                                             zero
handed partition GDS                   f18f2612bbd0f636      equal to run r29's
=====================================  ====================  =========================================

Run r27's GDS digests were never recorded, and its top GDS carried its write dates, so it is
compared through the DEF, whose digest is r27's, and through run r28, which rebuilt r27's
design files. No cell changed.
