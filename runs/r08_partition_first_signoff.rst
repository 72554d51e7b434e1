Partition sign-off: first two whole runs
=========================================

Command: ``signoff run signoff/vce_partition.toml --out build/flow_part/signoff`` on the routed
partition (build/vce_partition/9_route.def, final.gds, 1_synth.v). Each whole run took about 27
minutes, 22 of them in DRC with the extra rules.

The first run failed the bench and coverage at once, because the bench runs the partition where it
stands in the top and the top's staging memories had no model:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/vce_sram_256x64.v:50:3: Cannot find file containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'

signoff/vce_partition.toml now names ``RM_IHPSG13_1P_256x64_c2_bm_bist`` under ``[[macro]]``, and the
bench (11 items) and coverage pass. Between the runs the entry delay of the clock tree was also lowered
to one buffer, which brought the mean latency at the slow corner from 2.157 to 2.052 ns.

What still fails has one cause outside the partition flow. The top instantiates the partition with a
parameter override, which sign-off refuses for a hardened block, and every check that puts the
partition's netlist into the bench cannot build it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/parameters: 4 overrides of the design's parameters: rtl/housefly_vce.v:255 vce_partition #, ...
   ERROR gatesim      0 of 2 items passed, 94 s
           error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/housefly_vce.v:256:6: Parameter not found: 'LANES'

The same error stops mutants and the workload run that power and ir need. The record check wants a
first row of runs/signoff.csv, written by a run with ``--record``.

================  ============================  ============================
check             first run                     second run
================  ============================  ============================
bench, coverage   error (no staging model)      pass
design            fail (4 overrides)            fail (4 overrides)
mutants, gatesim  error (LANES)                 error (LANES)
power, ir         error (LANES)                 error (LANES)
record            error (no row)                error (no row)
slack             63 of 63                      63 of 63
electrical        28 of 28                      28 of 28
clocks            15 of 15                      15 of 15
routing, antenna  pass                          pass
drc, lvs          pass                          pass
equiv, rtl        pass                          pass
verdict           FAIL, 21 passed               FAIL, 23 passed
================  ============================  ============================

Figures of the second run: setup slack 1.001 ns, hold slack 0.049 ns (fast corner), clock latency
2.052 ns at the slow corner (1.301 typical, 0.869 fast), clock skew 0.155 ns, port skew 0.080 ns,
clock slew 62 ps, 16,289 placed cells on 313,479 um2, utilization 50.8%, 0 router and DRC markers.

Not run or not judged: power and IR drop (no workload yet), gate-level simulation and mutants (same
cause). The ``rtl`` check rests on random cycles for 50 of its 9,108 compare points.
