Partition port budgets at their causes
======================================

Release 1.0 (run r16) missed three budget figures at ``u_part3``, and ``make signoff`` exited 2 on
them. We read the worst path of each group in each placement on r16's sign-off outputs first. Two
causes stood out, as run r15 had named them.

The broadcast left the tone input registers at the west pins (x = 12 to 104 um) and reached
``u_part3``'s tone pins 4.3 mm away through buf_1 and buf_2 repair buffers with 1.1 ns edges. The
flat path had 2.5 ns of slack, so nothing in the top's own timing asked for better. The core reset
ran from the synchronizer at x = 1,990 um through its mux and 35 buffers, one chain for every
top flop and all four partitions, and reached ``u_part3``'s ``rst_n`` 4.8 ns after the register's
clock.

.. code-block:: text

   u_tone_in.broadcast_data[3]$_DFF_PP0_/Q   0.829    3.916
   rebuffer2191/X (sg13g2_buf_1)             1.051    4.994   slew 1.117
   ...
   u_part3/input4309/A                                8.535   top share 5.219 ns of 5.19 ns

Each cycle below rebuilt both levels to routing, ran sign-off's slack and clocks items on both and
then ``make check-clock`` (about four minutes a cycle). None of them is a full sign-off run.

1. The core reset goes to each partition through a retiming register at its ``rst_n`` pin
   (``vce_reset_stage``), and the tone input registers are placed as a bank midway between the
   westmost and eastmost partition tone pins. Their early clock goes, and with it the partition's
   0.1 ns broadcast allowance; the gather's hold budget becomes 0.05 ns. Broadcast and write passed
   with more than 0.6 ns to spare, but two new figures failed: the status group at ``u_part0``
   (5.003 ns of 4.72) and ``u_part3`` (4.969), and the top's share of the window (0.250 ns of
   0.23), because the gather registers now met their 0.12 ns late target exactly.
2. The repair held to 0.75 ns edges instead of the Liberty's 2.5 ns, and the gather offset cut to
   0.08/0.05 ns. The window passed (0.184 ns), but the repair met the tighter edges with chains of
   buf_1 cells: gather from ``u_part0`` 7.179 ns of 5.19, status at ``u_part3`` 6.347 ns, and six
   figures failed. The edge limit was taken back.
3. The update unit's write register and handshake placed as a second bank, midway between the
   partitions' write pins. Every figure passed but the status group at ``u_part3``, 5.209 ns of
   4.72: 2.2 mm of wire with 1.2 ns edges and seven gates after ``coef_wr_ready``, on a path with
   2.9 ns of slack in the top's own timing.
4. The handshake rewritten so that ``coef_wr_ready`` only selects between next states formed from
   registered state. Synthesis mapped it back to seven gates, and three figures failed. Taken back
   after cycle 6.
5. The repair given the budgets of the partitions' outputs as arrival times at their pins (the
   period less the top's share, from the mean), as it already had bounds on their inputs. All 56
   figures passed.
6. Cycle 5 without the rewrite of cycle 4: all 56 passed.

After (``make check-clock`` on cycle 6, worst of the four placements, slow corner unless marked):

===========================================  ====================  ====================
Figure                                       r16                   r17 (cycle 6)
===========================================  ====================  ====================
broadcast, top share of 5.19 ns              5.238 (``u_part3``)   3.775 (``u_part0``)
write, of 4.72 ns                            5.213 (``u_part3``)   3.552 (``u_part3``)
status, of 4.72 ns                           4.541 (``u_part3``)   3.956 (``u_part3``)
gather, of 5.19 ns                           4.453 (``u_part2``)   3.933 (``u_part0``)
gather hold figure, fast, budget             +0.005 of 0.0         -0.047 of 0.05
window, slow / fast                          0.524 / 0.235         0.493 / 0.238
top's share of the window, of 0.23 ns        0.226                 0.182
partition spread, of 0.32 ns                 0.298                 0.311
partition sign-off setup, hold               +1.059, +0.038        +1.026, +0.064
top sign-off setup, hold                     +1.512, +0.044        +1.306, +0.079
budget figures passed                        53 of 56              56 of 56
===========================================  ====================  ====================

The flat run and the area check of cycle 5 passed in every mode at both corners (setup +1.051 ns,
hold +0.063 ns at the fast corner; top hold buffers 6.23% of its cells, 3.48% for the whole design).
The partition's clock spread rose from 0.298 to 0.311 ns when its constraints changed, although
synthesis gave the same netlist; it stays within its 0.32 ns. Its placement-stage setup misses on
the ``rst_n`` recovery paths into ``u_base`` (-0.197 ns in r16) are inside the partition and do not
move, since its ``rst_n`` budget is unchanged. Whether the change holds at sign-off is run r18's
question.
