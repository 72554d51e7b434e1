Flat output hold, partition clock entry and the top's register target
======================================================================

Three builds followed run r10, each judged by flat timing, the clock report and the area check on
the sign-off command's export and parasitics of both levels (``signoff run ... --only parasitics``,
then ``make check-flat check-clock check-area``). They differ as follows.

A. Output hold margin. The top's repair pads the core clock outputs (``tone_out_*``,
   ``tone_in_ready``, ``upd_ready``) for a hold requirement 0.1 ns above the specification's, to cover
   the 0.08 ns by which the flat run's mean arrival lies after the top's own.

B. Partition clock entry. The partition's clock script filled its entry with buffers to an estimate of
   2.05 ns. At the frozen outline sign-off read the routed tree within 0.01 ns of the estimate, so the
   three buffers gave 2.16 ns. It now adds a buffer only while the estimate stays within the 2.0 ns
   budget, which gives one buffer (commit e00678c).

C. Top register target. The top padded its branches to the partition pin's latency plus the mean of
   the minimum and maximum clock tree paths in the partition's Liberty. That mean includes the early
   macro pins and put the top's registers about 0.1 ns before the partitions' at the slow corner, which
   is what moved the flat mean. The top now pads to the mean register latency of the routed
   partition's own clock report, and the output margin is cut to 0.03 ns (commit a4e7836).

=========================================  ===========  ===========  ===========
Figure                                     A            A + B        A + B + C
=========================================  ===========  ===========  ===========
flat hold, fast (worst of three modes)     +0.048 ns    +0.015 ns    +0.027 ns
flat setup, slow                           +1.069 ns    +1.061 ns    +1.061 ns
flat checks passed                         72 of 72     72 of 72     72 of 72
inside mean, each partition                2.16 ns      1.92 ns      1.92 ns
inside spread                              0.33 ns      0.315 ns     0.315 ns
window over all core sinks, slow           0.515 ns     0.528 ns     0.495 ns
top hold buffers (share of top area)       738 (7.09%)  1,253        1,523
                                                        (10.49%)     (10.83%)
hold buffers, whole design                 2.08%        2.68%        2.72%
=========================================  ===========  ===========  ===========

Every build met flat timing and the specification's clock limits, and build C is the one kept. The
top's hold buffers moved more than the changes explain. Repair starts from a different set of
failing ends in each build: in r10 the global route began with 139 ends failing by up to 0.309 ns
(``u_update.input_data[1]``), in A with 81 failing by up to 0.202 ns. In C most of the top's buffers
sit on its ports:

.. code-block:: text

   D u_tone_in                  253     tone inputs to the broadcast register
   port tone_out_data           208
   D u_gather                   113     partition outputs to the gather register
   RM_IHPSG13_1P_256x64 A_DIN    67

The port budgets give a minimum delay of 0.0 ns from the mean clock arrival, and 5% of variation on
about 1.5 ns of clock at the fast corner, with the 0.05 ns of hold uncertainty, leaves each port bit
about 0.05 to 0.15 ns short. The whole design's share is well under the 10% limit, but the top's alone
is not, so it stands in signoff/pending. So does the inside spread of 0.315 ns: the macro clock pins
sit about 0.2 ns before the flops by design, for the macros' long read.

We did not try to clock the port registers apart from the rest of the top, which would trade the
port padding against the boundary paths of the same registers.
