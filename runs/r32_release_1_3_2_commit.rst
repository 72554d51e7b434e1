r32: release 1.3.2
==================

``make signoff THREADS=8``, then ``make handoff`` and ``make check-views``, in a fresh clone of commit
b407681 with an empty build folder. All three exited 0, and ``git status --short`` printed nothing
after them, so release 1.3.2 is signed off at that commit and its hand-off names the commit alone.
Against run r31 the commit adds the bench run ``bist_pause`` with the RESYNC rule in the bench's
reference and the model, the flat run's ``scan_en`` check, the partition's bench file list and
documents. ``make signoff`` took 71 minutes, of which the top's DRC decks took 3,186 s (2,460 s
in run r30, when no other job shared the machine). CI ran beside it for its first 7 minutes.

.. code-block:: text

   SIGNOFF PASS vce_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS housefly_vce: 31 passed; not applicable: frozen, rebuilt, faults
   setup +0.484 ns, hold +0.082 ns (partition +1.030, +0.051), power 61.456 mW, IR 0.123%
   bench 15 of 15 (top, 11 runs); mutants 96.667 %, lines 99.857 %, branches 98.596 %

Our own checks, then the hand-off and the views test:

.. code-block:: text

   flat timing 82 passed (the scan_en items of shift among them); clock report 58; area 5
   floorplans 17, 13 and 14; scan shift 8 and 36; reset 20 and 20; BIST IR 11
   whole design: power check 61.46 mW, with the SRAMs counted 69.54 mW, goal 74.0 mW
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed
   gather_mismatch: BENCH PASS; one_lane: BENCH PASS
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed
   views against sign-off: 30 passed, 0 failed

Every recorded figure equals run r31's to the digits recorded, and the layouts have run r31's
digests. The handed ``shift`` SDC files set only ``test_mode`` to 1, and the handed Liberty views
of both levels carry hold and setup checks on ``scan_en``. Header lines of the top's
``shift_fast.sdc`` and ``final.v``, the partition's ``vce_partition.lef`` and the manifest:

.. code-block:: text

   # housefly_vce, mode shift, corner fast_1p32V_m40C, from sign-off run signoff/housefly_vce (report.json PASS of 2026-12-24 17:47 UTC) at commit b40768175b3f67755c1158c9413c6cfdd10256fd clean
   // housefly_vce, from sign-off run signoff/housefly_vce (report.json PASS of 2026-12-24 17:47 UTC) at commit b40768175b3f67755c1158c9413c6cfdd10256fd clean
   # vce_partition, from sign-off run signoff/vce_partition (report.json PASS of 2026-12-24 16:54 UTC) at commit b40768175b3f67755c1158c9413c6cfdd10256fd clean
   # commit	b40768175b3f67755c1158c9413c6cfdd10256fd	clean

Layout digests
--------------

=====================================  ====================  =========================================
File                                   SHA-256 (first 16)    Against release 1.3.1
=====================================  ====================  =========================================
top, ``final.def``                     52ff75ee3face0d7      new layout, equal to run r31
partition, ``9_route.def``             cd0eb66840a4aa45      new layout (release 1.3.1: 4013ef4d),
                                                             equal to run r31
top, ``final.gds``                     d075adc24bd8a905      new layout
partition, ``final.gds``               c13a3e75414eef49      new layout
=====================================  ====================  =========================================

Left open: ``make bench-lint``, which is not part of ``make signoff`` or CI, fails at this commit
(run by hand at 17ec791) on two variables of the bench that are only written, ``data`` in
``run_bist`` and ``full_scale_around_bist``. Both came with release 1.3's bench patch, where the
target never ran.
