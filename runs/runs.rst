Runs
====

One row for each run that decided something, with the record that tells its story. Slack is in ns at
the corner and from the timer that the Source column names: the flow's own report (flow), the
sign-off command (sign-off) or our flat run across both levels (flat). Overflow is the count of gcell
edges over capacity after global routing, DRC the router's and the decks' markers together, and area
the standard cells' area without fill. A dash means the run did not reach or measure the figure.

.. list-table::
   :header-rows: 1
   :widths: 7 14 14 9 7 9 8 6 14 12

   * - Run
     - Level
     - Stage reached
     - WNS, slow
     - TNS
     - Hold, fast
     - Overflow
     - DRC
     - Area
     - Source
   * - r01
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,136 and 2,233 cells
     - synthesis
   * - r03
     - top
     - placement
     - \-
     - \-
     - \-
     - 17 (in reserve)
     - \-
     - \-
     - flow, partition views estimated
   * - r04
     - partition
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - CI gate
   * - r05
     - partition
     - routed
     - +1.005
     - 0
     - +0.062
     - 0
     - 0
     - 311,422 um2
     - flow
   * - r06
     - partition
     - routed
     - +0.989
     - 0
     - +0.057
     - 0
     - 0
     - \-
     - sign-off, timing only
   * - r07
     - partition
     - GDS
     - +1.001
     - 0
     - +0.049
     - 0
     - 0
     - 313,479 um2
     - sign-off
   * - r08
     - partition
     - whole sign-off, FAIL
     - +1.001
     - 0
     - +0.049
     - 0
     - 0
     - 313,479 um2
     - sign-off
   * - r09
     - partition
     - whole sign-off, PASS
     - +0.196
     - 0
     - +0.047
     - 0
     - 0
     - 318,309 um2
     - sign-off
   * - r10
     - top
     - whole sign-off, PASS
     - +1.538
     - 0
     - +0.076
     - 0
     - 0
     - 141,953 um2
     - sign-off
   * - r10
     - flat
     - flat timing, 3 misses
     - +1.069
     - 0
     - -0.001
     - \-
     - \-
     - \-
     - flat
   * - r11 C
     - flat
     - flat timing
     - +1.061
     - 0
     - +0.027
     - \-
     - \-
     - 140,181 um2 top
     - flat
   * - r12
     - partition
     - whole sign-off, PASS
     - +1.061
     - 0
     - +0.051
     - 2
     - 0
     - 317,373 um2
     - sign-off
   * - r12
     - top
     - whole sign-off, FAIL (antenna)
     - +1.537
     - 0
     - +0.003
     - 4
     - 0
     - 140,180 um2
     - sign-off
   * - r13
     - partition
     - whole sign-off, PASS
     - +1.061
     - 0
     - +0.051
     - 2
     - 0
     - 317,373 um2
     - sign-off
   * - r13
     - top
     - antenna ECO, whole sign-off, PASS
     - +1.537
     - 0
     - +0.003
     - 4
     - 0
     - 140,190 um2
     - sign-off
   * - r13
     - flat
     - flat timing, 72 of 72
     - +1.061
     - 0
     - +0.027
     - \-
     - \-
     - 1,409,682 um2 in all
     - flat
   * - r14
     - top
     - routed, sign-off slack and clocks
     - +1.512
     - 0
     - +0.044
     - 2
     - 0
     - 132,099 um2, hold share 8.44%
     - sign-off (``--only``)
   * - r15
     - partition
     - routed, sign-off slack and clocks
     - +1.059
     - 0
     - +0.038
     - 1
     - 0
     - 317,502 um2
     - sign-off (``--only``)
   * - r16
     - partition
     - whole sign-off, PASS
     - +1.059
     - 0
     - +0.038
     - 1
     - 0
     - 317,502 um2
     - sign-off
   * - r16
     - top
     - slew ECO, whole sign-off, PASS
     - +1.512
     - 0
     - +0.044
     - 2
     - 0
     - 132,123 um2
     - sign-off
   * - r16
     - flat
     - flat timing, 72 of 72
     - +1.058
     - 0
     - +0.038
     - \-
     - \-
     - 1,402,130 um2 in all
     - flat
   * - r17
     - partition
     - routed, sign-off slack and clocks, six cycles
     - +1.026
     - 0
     - +0.064
     - 3
     - \-
     - \-
     - sign-off (``--only``)
   * - r17
     - top
     - routed, budgets 56 of 56 (cycle 6)
     - +1.306
     - 0
     - +0.079
     - 2
     - \-
     - \-
     - sign-off (``--only``), flat clock check
   * - r18
     - partition
     - whole sign-off, PASS
     - +1.026
     - 0
     - +0.064
     - 3
     - 0
     - 316,988 um2
     - sign-off
   * - r18
     - top
     - slew ECO, whole sign-off, PASS
     - +1.306
     - 0
     - +0.079
     - 2
     - 0
     - 132,342 um2
     - sign-off
   * - r18
     - flat
     - flat timing 72 of 72, budgets 56 of 56
     - +1.051
     - 0
     - +0.055
     - \-
     - \-
     - 1,400,296 um2 in all
     - flat
   * - r19
     - both
     - whole sign-off, PASS, at the release commit
     - as r18
     - 0
     - as r18
     - as r18
     - 0
     - as r18
     - sign-off, flat
   * - r20
     - both
     - power breakdown of r19, no new run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sign-off's power tables
   * - r21
     - both
     - routed, power check per change (pt)
     - +1.159 / +1.355
     - 0
     - +0.060 / +0.058
     - \-
     - \-
     - 312,770 / 141,580 um2
     - sign-off (``--only``)
   * - r21
     - both
     - routed, clock check 56 of 56 (pv)
     - +1.070 / +1.209
     - 0
     - +0.093 / +0.041
     - \-
     - \-
     - 322,580 / 140,390 um2
     - sign-off (``--only``), flat clock check
   * - r22
     - partition
     - whole sign-off, PASS
     - +0.905
     - 0
     - +0.047
     - 1
     - 0
     - 318,199 um2
     - sign-off
   * - r22
     - top
     - capacitance ECO, whole sign-off, PASS
     - +0.433
     - 0
     - +0.086
     - 2
     - 0
     - 139,917 um2
     - sign-off
   * - r22
     - flat
     - flat timing 72 of 72, budgets 56 of 56
     - +0.432
     - 0
     - +0.020
     - \-
     - \-
     - 1,412,712 um2 in all
     - flat
   * - r23
     - both
     - whole sign-off, PASS, at the release commit
     - as r22
     - 0
     - as r22
     - as r22
     - 0
     - as r22
     - sign-off, flat
   * - r24
     - both
     - release 1.2 rebuilt, whole sign-off, PASS
     - as r22
     - 0
     - as r22
     - as r22
     - 0
     - as r22
     - sign-off, flat
   * - r25
     - top 1.3
     - function ECO, sign-off without the function and power checks, DRC and LVS clean;
       flat clock window failed (0.917 ns), fixed and timed again (0.460 ns)
     - +0.432
     - 0
     - +0.049
     - \-
     - 0
     - 144,375 um2
     - sign-off

   * - r26
     - both
     - release run of 1.3: partition PASS, ECO top PASS (31), own checks all passed but the
       counted power's old tolerance (exit 2)
     - +0.432
     - 0
     - +0.049
     - \-
     - 0
     - 144,566 um2 (top)
     - sign-off
   * - r27
     - both
     - release run of 1.3: partition PASS, ECO top PASS (31), every own check, hand-off and views
       test passed
     - +0.432
     - 0
     - +0.049
     - \-
     - 0
     - 144,566 um2 (top)
     - sign-off
   * - r28
     - both
     - release 1.3 rebuilt (same digests), stopped in the top's DRC; flat hold at ``upd_ready``
       and the entry traced, flat check mended
     - +0.432
     - 0
     - +0.047
     - \-
     - \-
     - 144,566 um2 (top)
     - flat
   * - r29
     - both
     - first release run of 1.3.1: partition PASS (30), ECO top PASS (32), every own check,
       hand-off and views test passed, checkout clean; hand-off SDC named other registers
     - +0.432
     - 0
     - +0.049 (flat +0.047)
     - \-
     - 0
     - 144,566 um2 (top)
     - sign-off and flat
   * - r30
     - both
     - release run of 1.3.1 at its commit: partition PASS (30), ECO top PASS (32), every own
       check, hand-off with sign-off's reference registers and views test passed, checkout clean
     - +0.432
     - 0
     - +0.049 (flat +0.047)
     - \-
     - 0
     - 144,566 um2 (top)
     - sign-off and flat
   * - r31
     - both
     - release 1.3.2 laid out again by both flows (RESYNC on BIST_START, ``scan_en`` timed in
       ``shift``): partition PASS (29), top PASS (30), every own check, record renewed
     - +0.484
     - 0
     - +0.082 (flat +0.052)
     - 2 / 0
     - 0
     - 318,115 / 139,941 um2
     - sign-off and flat
   * - r32
     - both
     - release run of 1.3.2 at its commit: partition PASS (30), top PASS (31), every own check
       (flat 82 with ``scan_en``), hand-off and views test passed, checkout clean
     - +0.484
     - 0
     - +0.082 (flat +0.052)
     - 2 / 0
     - 0
     - 318,115 / 139,941 um2
     - sign-off and flat

At placement, where the 5% target of the trial netlist applies (slow corner, ideal clocks, scan flops
in), the partition ends at -0.197 ns (TNS -1.718 ns, all on the ``rst_n`` recovery paths into
``u_base``), the top at +1.433 ns (``make part-place top-place``, commit efc4a3d). In run r16 the partition is
unchanged at placement and the top ends at +0.797 ns (commit 6d942ff). In run r18 the partition is again
unchanged at placement and the top ends at +0.391 ns (commit 5d30dc5). In run r22 the partition ends at
-0.386 ns (TNS -11.93 ns, again on the ``rst_n`` recovery paths into ``u_base``) and the top at
+0.057 ns (commit 29b2e8a). In run r31 the partition is unchanged at placement and the top ends at
-0.032 ns (commit d85e638).

``runs/signoff.csv`` holds the figures that the last sign-off run of each level wrote with
``--record``, and since release 1.3.1 ``make signoff`` checks against it without writing it.
The partition's rows and the top's (``housefly_vce``) are those of run r31. The rows of release
1.3's ECO top (``housefly_vce_eco``) are those of run r27, which runs r29 and r30 repeated, and
no run of the build reads them now.
