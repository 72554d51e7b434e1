r31: release 1.3.2, both levels laid out again
==============================================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` in a fresh clone of commit d85e638 with an empty
build folder. The run took 72 minutes and exited 0.

Two faults of release 1.3.1 went into this layout together. BIST_START now sets RESYNC, because
BIST rewrites every macro under the decompressor's running values, and when the framers paused
across BIST no tone was dropped, so the rest of the interrupted group was precoded with the
coefficients from before BIST. And ``shift`` no longer holds ``scan_en`` at 1: ``func`` and
``bist`` held it at 0 and ``shift`` at 1, so no mode timed the port, and its 16 ns budget
constrained nothing. ``test_mode`` stays at 1 in ``shift``, and the timing views of both levels are
written with ``scan_en`` free, so that the top and the chip find its checks at the pin.

Both flows read the mode files from the clock tree on, so the new ``shift`` moved the partition's
repair even though every scene was met before and after (the partition's ``9_route.def`` went from
4013ef4d to cd0eb668, with 393 buffers inserted and 397 removed by setup repair against 167 and
230). Release 1.2's routed top therefore could no longer be rebuilt as the start of a function ECO,
and release 1.3's RTL, model and testbench moved from the patches in ``eco/`` into ``rtl/``,
``model/`` and ``tb/`` (commit 1b062df). Both levels are now laid out by their own flows, which
took three minutes. The outline, all 749 top pins and all 408 partition pins (name, layer,
position) and the four macros of the partition are equal to release 1.3.1's, compared on the DEF
files of this build and of a rebuild of commit c0594d7.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing 78 passed; clock report 58; area 5; floorplans 17, 13 and 14
   scan shift 8 and 36; reset 20 and 20; BIST IR 11
   whole design: power check 61.46 mW, with the SRAMs counted 69.54 mW, goal 74.0 mW
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed
   gather_mismatch: BENCH PASS; one_lane: BENCH PASS

``scan_en`` is now timed at both levels and flat. The worst paths from the port, per level from a
session of OpenROAD's timer on sign-off's own inputs of each level (its libraries, database,
SPEF and the ``shift`` SDC), and flat from ``make check-flat`` after commit 1ffd4e0 on this run's
sign-off outputs:

=====================  =========  ===========  ===========  ===========  ===========
Level                  Endpoints  Setup, slow  Hold, slow   Setup, fast  Hold, fast
=====================  =========  ===========  ===========  ===========  ===========
``vce_partition``      2,673      18.739 ns    0.353 ns     21.705 ns    0.105 ns
``housefly_vce``       1,103      12.243 ns    0.574 ns     19.236 ns    0.175 ns
flat, every SCE pin    11,791     12.099 ns    0.574 ns     19.306 ns    0.176 ns
=====================  =========  ===========  ===========  ===========  ===========

The partition's endpoints are its 2,635 scan flops and 38 clock gates, and the top's its 1,089
scan flops, 10 clock gates and four partition pins. The top's worst setup lands on ``u_part3``'s
``scan_en`` pin against the check that the partition's view now carries. No path missed, so no
repair was needed beyond what the flows did. The check that every SCE pin is timed was seen to
fail (11,791 pins untimed) with the old ``shift`` constraints.

Against release 1.3.1
---------------------

================================================  ================  ================
Figure                                            r30 (1.3.1)       r31
================================================  ================  ================
partition setup / hold, sign-off                  +0.905 / +0.047   +1.030 / +0.051
top setup / hold, sign-off                        +0.432 / +0.049   +0.484 / +0.082
flat setup (slow) / hold (fast)                   +0.432 / +0.047   +0.485 / +0.052
timed endpoints, partition / top                  25,290 / 15,224   27,963 / 16,327
placed cells, partition / top's own               16,299 / 9,295    16,350 / 9,149
power, whole design, check / SRAMs counted        61.79 / 69.90 mW  61.46 / 69.54 mW
insertion, slow / window, slow and fast           3.527 / 0.460,    3.542 / 0.484,
                                                  0.223 ns          0.254 ns
partition entry, slow                             1.388 to 1.396    1.409 to 1.435
least budget margin, setup / hold                 0.640 / 0.081 ns  1.304 / 0.092 ns
hold buffer share, partition / top / whole        2.58 / 6.38 /     2.55 / 6.18 /
                                                  2.96%             2.91%
IR drop, partition / top (workload)               0.051 / 0.088%    0.049 / 0.123%
top chains                                        330, 330, 339,    333, 333, 333,
                                                  90                90
================================================  ================  ================

The flat worst hold is now inside the partitions, at the write data of ``u_delta1`` (+0.052 ns
fast). The top's and the flat worst setup is now ``tone_in_valid`` to the broadcast register
``u_tone_in.broadcast_data[72]`` (+0.484 ns), which takes the port's 3.8 ns budget and the wire from
the west pins to the middle of the strip, where release 1.3.1's was the bound on the ``rst_n``
port's wire. The
least setup margin of the budgets moved to the write group of ``u_part3`` at the slow corner
(3.416 ns of 4.72), and the least hold margin to the gather of ``u_part3`` at the fast corner. The
placement slack is -0.386 ns for the partition, which placement times without the mode files, and
-0.032 ns for the top (+0.057 ns in release 1.2's flow), both within the -0.47 ns of the trial
netlist's target. Global routing ends with 2 overflowed gcell edges in the partition and none in
the top, and the detailed router with no violation at either level.

Not covered by this run: the bench run ``bist_pause`` (commit 17ec791) came after d85e638, so
this run's bench had ten runs. The recorded figures do not include the bench's runs other than the
workload, so the release run holds to this record.
