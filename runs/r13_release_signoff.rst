Clean sign-off run of both levels
=================================

Command: ``make signoff`` in a new clone of commit efc4a3d with an empty build folder, 8 threads: both
flows from RTL to GDS and views, the antenna ECO of the top, the whole sign-off run of each level with
``--record``, then all our own checks. Both levels passed.

.. code-block:: text

   SIGNOFF PASS vce_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's ECO stage found one partition pin over the antenna rule in OpenROAD's check, as in run r12,
and left none. Our own checks, in the order ``make signoff`` runs them:

==============================================  ==========  ==============================================
Check                                           Result      Figures
==============================================  ==========  ==============================================
flat timing, 3 modes x 2 corners                72 of 72    setup +1.061 ns (slow), hold +0.027 ns (fast)
clock report, slow and fast                     19 of 23    insertion 3.577 ns, window 0.495 ns, entry
                                                            1.391 to 1.414 ns; inside spread 0.315 ns
                                                            misses the 0.3 ns budget in each placement
cell area                                       4 of 5      hold buffers 1.82% (partition), 10.83% (top
                                                            alone, fails), 2.72% (whole design);
                                                            utilization 54.15%
floorplan and scan targets, partition           17 of 17    chains 328 and 329 flops
floorplan and scan targets, top                 12 of 12    channels 29.76 to 30.24 um, chains 326 to 327
                                                            and 90
scan shift, partition and top netlists          8, 36       every chain flushed
four-state reset, RTL and netlist               20, 20      no control output unknown after reset
IR drop under BIST, each macro in turn          8 of 8      at most 0.253% of 1.20 V (VSS), an estimate
==============================================  ==========  ==============================================

Flat timing lists the boundary paths of every placement. At the fast corner in the functional mode
the worst boundary hold from a top register into a partition is +0.303 ns (``u_part0``), from a
partition into a top register +0.336 ns (``u_part2``), and between a top port and a partition
+0.159 ns (``u_part2``, the scan inputs).

Sign-off figures:

==============================  ====================  ====================
Figure                          ``vce_partition``     ``housefly_vce``
==============================  ====================  ====================
setup slack, slow               +1.061 ns             +1.537 ns
hold slack, fast                +0.051 ns             +0.003 ns
clock latency (mean, slow)      1.935 ns              3.242 ns
clock skew, port skew           0.147, 0.079 ns       0.097, 0.051 ns
clock slew                      64 ps                 77 ps
placed cells                    16,686                9,085
cell area                       317,373 um2           140,190 um2
power, workload                 17.54 mW              80.93 mW (74.4 in the
                                                      partitions and SRAMs)
static IR drop                  0.047%                0.055%
DRC, router markers             0, 0                  0, 0
coverage, lines and branches    99.7%, 99.3%          99.8%, 98.9%
mutants killed                  93.3%                 93.3%
==============================  ====================  ====================

The top's hold slack of 3 ps is on its own ports at the fast corner. The flat run, which measures
the port budgets from the mean over both levels, reads 27 ps.

Surviving mutants. The bench checks BIST at the ports: its result, the zeroed macros and, since this
run, its exact length. Five mutants in the BIST logic still survive, and none of them changes what
the ports show with the kit's SRAM models, which never fail:

* 11, 113 (partition collar): the fifth march element runs upward, or every write is 0. Every read
  still finds what the march wrote and every word ends at 0.
* 14 (partition collar): the mismatch flag is never cleared. With good memories it is never set.
* 29 (staging collar): the collar makes no access during the march and still reports a pass. The
  queue never reads a staging word before writing it, so no port shows it.
* 32 (``u_part0.u_base`` wrapper): during BIST writes the read register passes the write data. The
  collar compares only on reads, and the march ends on a read.

The bench may not reach inside the design, so these need a fault in a memory model or a view of the
march at the ports. Number 29 is a real weakness of the test: a broken staging collar would pass.

Not run or not judged here: DRC density (not asked by the configuration), the SRAMs' insides (black
boxes for DRC and LVS), equivalence with ``scan_en`` at 1, and glitch power.
