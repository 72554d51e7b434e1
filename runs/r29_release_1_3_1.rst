r29: release 1.3.1
==================

``make signoff THREADS=8``, then ``make handoff`` and ``make check-views``, in a fresh clone of
commit 104e6b8 with an empty build folder. All three exited 0, and ``git status --short`` printed
nothing after them, so release 1.3.1 is signed off at that commit and its hand-off names the commit
alone. ``make signoff`` took 80 minutes: the flow 3, the partition's sign-off 16, the top's 60 (its
DRC decks 3,597 s) and our own checks 1.

.. code-block:: text

   SIGNOFF PASS vce_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS housefly_vce_eco: 32 passed; not applicable: rebuilt, faults
   record: 18 of 18 items passed (partition), 22 of 22 (top)
   frozen: cells_added 363, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 724
   bench 14 of 14, gatesim 20 of 20 (top); mutants 96.667 %, lines 99.857 %, branches 98.596 %

Without ``--record`` the record check runs, and every main figure of both levels is within 2%
of ``runs/signoff.csv``. Each equals the recorded value to the digits recorded. The top's bench
has ten runs now, ``full_scale_events`` among them, and gatesim passed them on the synthesized and the
final netlist. Our own checks:

.. code-block:: text

   release 1.2 files: 10 passed, 0 failed
   flat timing 78 passed; clock report 58 passed; area 5
   floorplans 17 (partition, placed), 13 (release 1.2's top, placed), 14 (ECO's top, routed)
   scan shift 8 and 36; reset 20 and 20; BIST IR 11
   whole design: power check 61.79 mW, with the SRAMs counted 69.90 mW, goal 74.0 mW
   port traces: 8 of 9 runs identical, 1 equal but for the answers to FULL_SCALE, 0 failed
   gather_mismatch: BENCH PASS; one_lane: BENCH PASS (latency 28)
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed
   views against sign-off: 30 passed, 0 failed

Header lines of handed files and the manifest:

.. code-block:: text

   // housefly_vce, from sign-off run signoff/housefly_vce_eco (report.json PASS of 2026-12-24 00:33 UTC) at commit 104e6b81b6b25fc908312ed27b31c16be47ff0ab clean
   /* housefly_vce, from sign-off run signoff/housefly_vce_eco (report.json PASS of 2026-12-24 00:33 UTC) at commit 104e6b81b6b25fc908312ed27b31c16be47ff0ab clean */
   # housefly_vce, mode func, corner fast_1p32V_m40C, from sign-off run signoff/housefly_vce_eco (report.json PASS of 2026-12-24 00:33 UTC) at commit 104e6b81b6b25fc908312ed27b31c16be47ff0ab clean
   # vce_partition, from sign-off run signoff/vce_partition (report.json PASS of 2026-12-23 23:33 UTC) at commit 104e6b81b6b25fc908312ed27b31c16be47ff0ab clean
   # commit	104e6b81b6b25fc908312ed27b31c16be47ff0ab	clean

The lines are those of ``final.v``, ``housefly_vce_slow.lib`` and ``func_fast.sdc`` of the top,
the partition's ``vce_partition.lef``, and ``MANIFEST.tsv``.

Layout digests
--------------

=====================================  ====================  =========================================
File                                   SHA-256 (first 16)    Against release 1.3
=====================================  ====================  =========================================
ECO top, ``final.def``                 372aa1ead9f80408      equal to runs r25, r26 and r27
release 1.2 top, ``final.def``         75f1603063ee2639      equal to release 1.2 (``make check-base``)
partition, ``final.gds``               bd8fcb7fa7b1448f      equal to release 1.2 (``make check-base``,
                                                             which hashes the file through ``grep``)
partition, ``9_route.def``             4013ef4d9bc72535      equal to run r28; not recorded before
ECO top, ``final.gds``                 a785e4843b73405d      see below
=====================================  ====================  =========================================

The top's GDS is merged by KLayout, which writes the time of writing into the library and
every structure, so its bytes differ in every build (run r28's file had ``765a41eeea6e46cd``),
and run r27's digest was never recorded. With those dates set to zero, the files of runs r28
and r29 have the same digest (``d430e1f4d6dc4d77``). The top's GDS is made from the DEF, whose
digest is run r27's, the partition's GDS and the kit's views, so its content is that of
release 1.3. No cell changed, because the flat check found no violation (see run r28).

Flat timing against the hand-off SDC
------------------------------------

The flat check now times the ports against the sign-off run's reference registers. The
hand-off SDC was resolved in a session of its own with the router's timer, and it named other
registers near the mean: ``u_mbist.u_stage_collar.count[1]`` (fast) and
``u_update.write_pointer[6]`` (slow) for ``clk``, where sign-off took
``u_gather.tone_out_data[8]`` and ``u_update.read_pointer[1]``. The ``axi_clk`` registers
agreed. The partition's handed SDC named ``u_decomp.bank[10].value_q[9]`` where sign-off took
``u_io.write_valid``. Commit 3301f30's message calls the sign-off registers the hand-off SDC's,
which this run shows to be wrong. With the handed registers, from a copy of the flat script,
the flat sessions read setup +0.432 ns and hold +0.049 ns in every mode (78 passed), the
worst hold on the ``s_axi_arvalid`` path as at sign-off. With sign-off's registers the flat
worst hold is +0.047 ns at ``upd_ready``.

The hand-off now writes sign-off's registers (commit c0594d7). Rewritten from this run's
sign-off folders, the top's six SDC files of the views test passed their readback, and ``make
check-views`` on them gave 30 passed, every setup and hold equal to sign-off's, since the views
test runs the same timer as sign-off. The router's timer, which writes the SDC and runs the
flat check, reads the top's worst hold with those registers as +0.0466 ns, 2.6 ps below
sign-off's +0.0492 ns. The top's GDS is now written without dates (commit 7764ae6).

Not run: the hand-off views of release 1.3 (run r27) were not kept on this machine, so the
handed files were compared with release 1.2's only through ``make check-base``.
