r24: release 1.2 rebuilt as the ECO's start
===========================================

Release 1.3 edits the routed top of release 1.2, and make rebuilds that top
from the frozen RTL and flow before the ECO runs. So we first checked that a
fresh build still is release 1.2. ``make signoff``, ``make handoff`` and
``make check-views`` ran in a clean checkout of commit 4987374 with an empty
build folder (8 threads). Its design, flow and check files are those of the
release commit dcbab43; the commits between them change only documents and
run records. Every step exited 0.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing 72 passed, budgets 56 passed, scan top 12 passed, port traces 9 of 9 runs identical
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed; views 30 passed, 0 failed

``--record`` rewrote ``runs/signoff.csv`` with no change, so every recorded
figure equals those of runs r22 and r23 (setup +0.905 and +0.433 ns, hold
+0.047 and +0.086 ns, power 13.442 and 7.998 mW, and the rest).

The hand-off manifest of run r23 was not committed, so the views of that run
cannot be compared byte for byte. In its place ``make base-digests`` wrote
``eco/release_1p2.sha256`` from this build: the top's routed DEF, and the
partition's GDS, abstract, three Liberty views, netlist and three SPEF files
(each SPEF without its ``*DATE`` line). ``make check-base`` holds every later
build to those digests. A second rebuild in another build folder with 4
threads in place of 8 gave the same DEF digest (``75f16030...``), so the
flow is repeatable and the thread count does not enter it. With one byte of
the DEF changed in a copy, the check failed as it should:

.. code-block:: text

   FAIL housefly_vce/final.def: a3b26358..., release 1.2 75f16030...
   release 1.2 files: 9 passed, 1 failed

The top's sign-off took much longer than in run r23, because its DRC decks
ran for 6,006 s while another sign-off run's decks shared the machine. The
whole ``make signoff`` took about 2 h 15 min.
