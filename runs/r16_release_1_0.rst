Release 1.0 run
===============

Command: in a new clone of commit 6d942ff with an empty build folder, 8 threads, ``make signoff``
(both flows from RTL to GDS, the top's ECO stage, both whole sign-off runs with ``--record``, then
all our own checks), ``make handoff`` and ``make check-views``. It took 53 minutes, 25 s and 16 s.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record

The run before it, at commit 9daaac4, failed the top's slew check on one scan enable net (five pins
at 2.914 ns against 2.507 ns): a buf_1 drove 2.7 mm of wire, because the placement estimate gave that
net no wire and its repair saw nothing. The ECO stage now buffers every net over its slew limit on
the extracted wires (one net here), and nothing else moved.

==============================================  ==========  ==============================================
Our own check                                   Result      Figures
==============================================  ==========  ==============================================
flat timing, 3 modes x 2 corners                72 of 72    setup +1.058 ns (slow), hold +0.038 ns (fast)
clock report and port budgets, slow and fast    53 of 56    insertion 3.592 ns, window 0.524 ns, entry
                                                            1.380 to 1.404 ns, partition spread 0.298 ns,
                                                            top share 0.226 ns; three budget figures of
                                                            ``u_part3`` miss (signoff/pending)
cell area                                       5 of 5      hold buffers 3.20% (partition), 8.44% (top),
                                                            3.70% (whole design); utilization 54.16%
floorplan and scan targets, partition           17 of 17    chains 329 and 328 flops
floorplan and scan targets, top                 12 of 12    channels 29.76 to 30.24 um, chains 328 and 90
scan shift, partition and top netlists          8, 36       every chain flushed
four-state reset, RTL and netlist               20, 20      no control output unknown after reset
IR drop under BIST, each macro in turn          11 of 11    0.077% (VDD), 0.050% (VSS), an estimate
hand-off SDC written and read back              162 of 162  18 files, worst slacks equal
hand-off views against sign-off                 30 of 30    setup and hold equal within 1 fs
==============================================  ==========  ==============================================

Sign-off figures:

==============================  ====================  ====================
Figure                          ``vce_partition``     ``housefly_vce``
==============================  ====================  ====================
setup slack, slow               +1.059 ns             +1.512 ns
hold slack, fast                +0.038 ns             +0.044 ns
placed cells                    16,643                8,449
cell area                       317,502 um2           132,123 um2
die area (locked goal)          2,603,728 um2         13,076,498 um2
static IR drop, workload        0.046%                0.055%
DRC, LVS, antennas              clean                 clean
coverage, lines and branches    99.7%, 99.3%          99.9%, 98.9%
mutants caught                  96.7% (29 of 30)      100%
==============================  ====================  ====================

The partition's one surviving mutant (14, a BIST mismatch flag without reset) changes only a value
that every start clears before anything reads it, so no test at the ports can see it. The others
of r13 (11, 113, 29, 32) are caught by the ``bist_faults`` run.

Not run or not judged here: DRC density (not asked by the configuration), the SRAMs' insides
(black boxes for DRC and LVS), equivalence with ``scan_en`` at 1, and glitch power. ``make
signoff`` exits non-zero because of the three budget figures in the clock check.
