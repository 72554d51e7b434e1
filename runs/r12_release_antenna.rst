First clean sign-off run: an antenna on a partition pin
=======================================================

Command: ``make signoff`` in a new clone of commit f76c326 with an empty build folder, 8 threads. The
partition passed and the top failed one check, so make stopped before our own checks.

.. code-block:: text

   SIGNOFF PASS vce_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  antenna      0 of 1 items passed, 91 s
           fail nets: 1 nets break an antenna rule: net6584 on Metal3 at u_part2/tone_in_data[222] (ratio 1057.57, at most 200.00)
   SIGNOFF FAIL housefly_vce (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

The net runs from a broadcast buffer at x = 2,060 um to the pin of ``u_part2`` at x = 3,052 um and on to
a repair buffer, with about 575 um of Metal3 on the partition's side. The flow puts an antenna diode
beside every partition input before global routing, and this net has one, 15 um from the pin. The
router's own check passed the routed top, and so did the same check on the DEF that sign-off reads.
OpenROAD's ``check_antennas``, which sign-off runs, fails the same DEF and LEFs:

.. code-block:: text

   router's check    [INFO ANT-0002] Found 0 net violations.
   OpenROAD's check  [INFO ANT-0002] Found 1 net violations.

In OpenROAD's report the buffer's input on the same net is allowed a ratio of 40,308, with the diode
counted, but the partition pin only 200. The partition's abstract gives that pin's gate area on
Metal4, where the partition's own wire reaches the gate, and we take it that OpenROAD leaves the diode
out for such a gate; we did not look further into which reading is right. Earlier top builds passed
because no partition pin had so much Metal3 on its net.

The top's flow now ends in an ECO stage on the routed database (flow/housefly_vce/eco.tcl). It reads
OpenROAD's check on the routed DEF, puts a buffer just below each partition pin that the check lists,
takes out the old net's wires and routes both nets again, incrementally. The check on the new DEF must
then list nothing, or the stage fails. On this build it mended the one pin:

.. code-block:: text

   antenna: 1 partition pins, 0 other pins over the rule
   [INFO DRT-0199]   Number of violations = 0.
   antenna: 0 partition pins, 0 other pins over the rule

The flow's timing after the ECO, on its own extraction, was +2.090 ns of setup at the slow corner and
+0.022 ns of hold at the fast one, and sign-off's antenna, slack, routing and placement checks passed
on it. A first version of the stage reported -0.733 ns of hold, because it extracted the wires but
did not read the SPEF back, so the timer still used estimates. It now reads it.

Partition figures of this run, which the next run repeats: setup +1.061 ns, hold +0.051 ns (fast),
clock latency 1.935 ns, skew 0.147 ns, port skew 0.079 ns, 16,686 placed cells on 317,373 um2,
utilization 54.15%, 17.54 mW, IR drop 0.047%, mutants 93.3%, three survivors in the BIST collar.
