Partition clock tree: BIST and shift hold, macro clock pins, entry delay
=========================================================================

Build: ``make part-cts`` then ``make part-route`` (flow/vce_partition/cts.tcl, global_route.tcl and
route.tcl). Flow figures come from the router's own timer on placement estimates or on extracted wires
(nominal RC), as each table says. Sign-off figures are from ``signoff run`` at its slow corner, which
takes the maximum RC.

Hold in the BIST and shift modes
--------------------------------

The first tree was repaired with the functional constraints alone, at the slow and fast corners. In
that mode the wrappers' select registers are held at 0, so the macros' BIST inputs have no checks.
Timing the same database with the ``bist`` and ``shift`` constraints showed hold misses into
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_REN`` and ``A_BIST_WEN`` of ``u_delta1`` and ``u_delta2``:

.. code-block:: text

   u_delta1.u_macro/A_BIST_ADDR[1] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    2.48    2.22   -0.26 (VIOLATED)
   u_delta2.u_macro/A_BIST_REN (RM_IHPSG13_1P_1024x64_c2_bm_bist)        2.15    2.07   -0.08 (VIOLATED)

The collar's registers launch at the flops' latency and the macro needs about 1.05 ns of hold, so these
paths need padding like the functional ones. The flow now makes a scene for each mode and corner
(``MODES="func bist shift" CORNERS="slow fast"``, six scenes) and repairs setup and hold in all of them
after the tree and again on the global routes. The hold margin of 0.1 ns is kept.

=========================  ===============  ==============
hold after the tree         func only        all six scenes
=========================  ===============  ==============
bist, slow                  -0.264 (14)      +0.290 (0)
bist, fast                  -0.131 (15)      +0.100 (0)
shift, fast                 -0.131 (16)      +0.100 (0)
=========================  ===============  ==============

Worst slack in ns, failing endpoints in brackets, placement estimates.

Macro clock pins
----------------

The tree builder gives each macro clock pin a leaf buffer of its own (``sg13g2_buf_1``, one load), which
puts ``A_CLK`` and ``A_BIST_CLK`` in the middle of the window: on the first tree they sat 0.04 ns before
the flops' mean. The plan wants them on the early side. The script removes those leaf buffers and hangs
the pins on the net above. The tree is built with ``-sink_clustering_size 8 -max_skew 0.1``, and no
clock net drives more than eight loads after the change.

Entry delay
-----------

With the tree alone the partition reached its flops in 1.78 ns on average (slow, nominal extraction),
against the budget of 2.0 ns. The script now puts ``sg13g2_buf_4`` buffers, under dont_touch, just inside
the clk pin until the placement estimate reaches a threshold. The first threshold was set against the
nominal extraction (2.15 ns, two buffers) and gave 2.157 ns at sign-off's slow corner. The estimate
reads 0.07 ns above that corner, so the threshold is now 2.05 ns, which takes one buffer.

=========================================  ================  ================  ================
slow corner                                no entry buffer   2.15 ns, two      2.05 ns, one
=========================================  ================  ================  ================
flops, midpoint min / mean / max (flow)    1.70 1.78 1.83    1.95 2.02 2.08    1.84 1.92 1.97
macro pins, midpoint min / max (flow)      1.50 1.58         1.76 1.83         1.65 1.71
spread, flops and macro pins (flow)        0.33              0.31              0.33
mean latency at sign-off                                     2.157             2.052
=========================================  ================  ================  ================

The three builds differ in more than the entry buffers (port buffers came in between), so the tree
itself changes a little. In the final build the macro pins sit 0.24 ns before the flops' mean, and the
spread over flops and macro pins is 0.33 ns against the plan's 0.3 ns, of which 0.13 ns is among the
flops. At the fast corner the flops see 0.80 to 0.86 ns and the macro pins 0.71 to 0.75 ns. Sign-off
reads 0.155 ns of skew over the flops, 0.080 ns of port skew and a clock slew of 62 ps.

Hold buffers
------------

The final layout holds 361 hold cells (193 ``sg13g2_buf_1``, 5 ``sg13g2_buf_2``, 1 ``sg13g2_buf_4`` and
162 delay cells): 257 after the tree and 104 on the global routes. They take 4,050 um2, 1.3% of the
311,422 um2 of standard cells, against the limit of 10%.

Not checked here: the clock at the top, where the partition's views give its latency, and the flat
skew over both levels.
