Partition sign-off at the frozen outline
========================================

Command: ``signoff run signoff/vce_partition.toml --record -j 6`` on the partition rebuilt from a
clean build folder by ``make part-route`` (outline 1245.6 x 2090.34 um, the frozen RTL with the
partition placed without a parameter override, and the bench with the tests added after the first
mutant run). The flow took about 10 minutes to GDS and views on 8 threads, and the sign-off run
about 9 minutes, most of it in mutants and DRC.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 123 s
   PASS  clocks       15 of 15 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  drc          3 of 3 items passed, 521 s
   SIGNOFF PASS vce_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every check that failed in the first whole runs now passes. The override that stopped the gate-level
bench, mutants, power and IR drop is gone, and ``--record`` wrote the first rows of
runs/signoff.csv.

=========================  ====================  ===========================
Figure                     before freeze         frozen outline (this run)
=========================  ====================  ===========================
verdict                    FAIL, 23 passed       PASS, 28 passed
setup slack, slow          1.001 ns              0.196 ns
hold slack, fast           0.049 ns              0.047 ns
clock latency, slow        2.052 ns              2.171 ns
clock skew                 0.155 ns              0.173 ns
port skew                  0.080 ns              0.089 ns
placed cells               16,289                16,712
cell area                  313,479 um2           318,309 um2
utilization                50.8%                 54.19%
power (workload)           not run               17.50 mW
static IR drop             not run               0.040% (0.48 mV)
router and DRC markers     0                     0
=========================  ====================  ===========================

The smaller core costs setup slack. The worst path is still inside the timing limits, and the flow's
own report on extracted wires read 0.360 ns where sign-off reads 0.196 ns.

What was left out or only partly judged, from the report's notes: the kit's SRAM is a black box for
DRC and LVS, DRC did not check density, the equivalence and RTL checks compare only with
``scan_en`` at 0 and leave out ``scan_out``, 45 of the 9,108 compare points of the RTL check rest on
20,000 random cycles, and power has no glitch power. Five mutants survive, all in the BIST collar
(march end, address order, fail-bit reset and background), and get better tests next.
