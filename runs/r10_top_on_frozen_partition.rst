Top level on the frozen partition: staging macro clocks and boundary hold margin
================================================================================

Build: ``make top-route top-views`` on the routed partition of the frozen outline (run r09), commit
2a21fe7, then ``signoff run signoff/housefly_vce.toml --record`` and our own ``make check-flat
check-clock check-area`` on both levels' sign-off output. The whole top flow takes about three
minutes on 8 threads. The sign-off run took 36 minutes, 32 of them in DRC.

Two changes went into this build, both from the flat run of the pair built before the freeze.

Staging macro clock pins. The tree builder put the staging macros' clock pins on a short branch of
their own beside the top's registers, so they were clocked at 2.62 ns against the partitions' flops at
up to 3.55 ns at the slow corner, and the window over all core-clock sinks came to 0.935 ns against
the specification's 0.6 ns. The clock script now gives the four macro clock pins a branch without a
tree and pads it, like every other branch, to a target: the partitions' earliest sink (the minimum
clock tree path of the partition's Liberty), which keeps the macros early for their 7.27 ns read and
inside the window.

Boundary hold margin. The top repaired every path into and out of a partition for 0.72 ns of hold,
which counted 5% of variation on 3.7 ns of unshared clock and half the skew window on top of the
clock's own uncertainty. The top's flow already times its own clock with propagated latency and the
5% derates, and the partition's timing view gives each pin the hold of its own register, so only the
variation on the partition's internal clock and the estimate of the top's wires remain. The margin is
now 0.21 ns (doc/spec.rst, Partition budgets).

=====================================  ====================  ====================
Figure                                 before freeze         this build
=====================================  ====================  ====================
top sign-off                           29 passed, 2 failed   PASS, 30 passed
staging macro clock pins, slow (flat)  2.62 ns               3.171 ns
window over all core sinks, slow       0.935 ns              0.515 ns
insertion, slow, flat                  3.73 ns               3.870 ns
top hold buffers, share of top area    17.9%                 12.31% (1,350)
hold buffers, whole design             3.1%                  2.63%
flat setup, slow                       met                   +1.069 ns
flat hold, fast                        -0.008 ns             -0.001 ns
=====================================  ====================  ====================

The earlier top sign-off failed ``levels``, because the partition's report was missing, and
``record``. Both pass now.

The flat run still failed hold at the fast corner in every mode, on one path:

.. code-block:: text

   Startpoint: u_gather.tone_out_data[202]$_DFF_PP0_
   Endpoint: tone_out_data[202] (output port clocked by clk)
      1.442 ^ u_gather.tone_out_data[202]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      1.665   data arrival time
      1.649 ^ u_part0/u_lane0.term_im[17]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
      1.666   data required time
     -0.001   slack (VIOLATED)

The output budget counts from the register whose clock arrival is nearest the mean. The top's own
sign-off takes the mean over the top's registers and reads 0.076 ns of slack on this path; flat, the
mean is over the partitions' registers too, and the reference is a partition register about 0.08 ns
later. The clock report also failed our own inside budget of each partition: mean 2.16 ns against
2.0 ns and spread 0.33 ns against 0.3 ns. Both are taken up in run r11.

Not checked in this build: the IR drop under BIST.
