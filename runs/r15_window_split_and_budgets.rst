Clock window split and partition port budgets
=============================================

Window. The partition's clock reached its sinks over 0.315 ns from its pin (r13), against an own
budget of 0.3 ns, while the window over all core-clock sinks of both levels was 0.495 ns against the
specification's 0.6 ns. The partition's macro clock pins sit about 0.2 ns early by design. We split
the window between the levels again instead of moving them: the partition's own spread gets
0.32 ns, the top's share (entry spread and the top's sinks beyond the partitions' range, the
staging SRAMs and the early tone input registers) 0.23 ns, and 0.05 ns is kept free. ``make
check-clock`` checks the top's share too, and was seen to fail with a budget of 0.15 ns:

.. code-block:: text

   FAIL top share of the window: 0.206 ns (window 0.520 less the partition's spread 0.315), budget 0.15 ns

Budgets. The clock check now also measures every partition port group in every placement at both
corners, from the partition's mean flop arrival. On r13's layouts it showed the top's share over
budget at the slow corner on the far partitions, which no check had measured before:

.. code-block:: text

   FAIL budget broadcast u_part3 slow: top share 6.367 ns of 5.19 ns, hold figure +1.478 ns against 0.0 ns
   FAIL budget write u_part3 slow: top share 5.215 ns of 4.72 ns, hold figure +1.907 ns against 0.0 ns
   FAIL budget status u_part3 slow: top share 5.389 ns of 4.72 ns, hold figure -1.333 ns against 0.0 ns

The flat run still closed these paths by 1.6 ns, since the partition's side of each is a port
register at the pin and uses about 1.2 ns of its 4.2 ns. Three attempts:

1. A 70/30 split for every data port. Its constraints change the partition's synthesis, so the
   partition was rebuilt from a new netlist: every budget passed, but the partition's clock spread
   grew to 0.340 ns and the window to 0.593 ns. Taken back.
2. The tone input registers clocked early for the hold share (run r14) also launch the broadcast
   earlier: 6.37 to 5.62 ns at ``u_part3``. The early registers put the broadcast 0.02 ns before the
   mean at ``u_part0`` (fast), so the partition now accepts broadcast data up to 0.1 ns early. That
   changes only its hold repair (same netlist and placement), and its clock spread came out at
   0.298 ns.
3. The top's repair bounds its part of each broadcast and write path to the budget less 0.1 ns:
   broadcast 5.62 to 5.24 ns. The write group stays at 5.21 ns on the core reset to ``u_part3``,
   which the repair could not mend, and the router's estimate reads these 4.5 mm wires up to 0.8 ns
   faster than extraction. A buffer giving the partitions' resets a net of their own moved the
   placement and made the broadcast 6.04 ns; taken back.

After (partition with the early-broadcast allowance, top of run r14; ``make check-clock``):

==========================================  ==============  ==============
Figure, slow corner unless marked           r13             r15
==========================================  ==============  ==============
partition spread, pin to sinks              0.315 ns        0.298 ns
top's share of the window                   0.180 ns        0.226 ns
window, slow and fast                       0.495, 0.236    0.524, 0.235
broadcast to ``u_part3``, of 5.19 ns        6.367 ns        5.238 ns
write to ``u_part3``, of 4.72 ns            5.215 ns        5.213 ns
gather of ``u_part3`` hold figure, fast     -0.310 ns       +0.005 ns
partition sign-off setup, hold              +1.061, +0.051  +1.059, +0.038
==========================================  ==============  ==============

The three budget misses stand in ``signoff/pending`` as ``partition_port_budgets``. The gather's
5 ps comes from the late output registers of run r14.
