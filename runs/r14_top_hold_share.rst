Top hold buffers by class
=========================

The clean build of run r13 signed off, but the top's own hold buffers took 10.83% of its cell area
by the count of the repair's ``hold<N>`` cells, over our reading of the 10% limit for each level. The
repair also turns port buffers into delay cells, which serve hold alone, so the area check now
counts every delay cell off the clock nets as well. By that count r13's top stood at 17.31% (2,083
cells) and the whole design at 4.57%.

We sorted every such cell on r13's routed top by the data path it sits on (from the driver behind
it to the loads in front of it, through buffers):

================================  ===============  ===============
Class                             r13, cells/um2   r14, cells/um2
================================  ===============  ===============
tone inputs to their registers    668 / 6,895      431 / 3,128
output registers to tone          563 / 5,989      0 / 0
outputs
into the staging SRAMs            270 / 3,843      247 / 3,620
partitions to the gather          146 / 1,911      42 / 610
top registers into partitions     0 / 0            0 / 0
update port                       81 / 1,002       113 / 1,780
AXI port                          53 / 648         79 / 758
scan                              89 / 800         12 / 140
top register to register          67 / 847         65 / 751
total                             1,937 / 21,934   989 / 10,787
================================  ===============  ===============

(The class count takes the ``hold<N>`` cells and the port buffers made delay cells; the area check,
which takes every delay cell off the clock nets, gives 17.31% before and 8.44% after.)

Causes. The flat run on r13 read about 0.2 ns of hold slack left on the tone ports (+0.226 ns at the
fast corner on the inputs, +0.247 ns on the outputs) and every path out of a partition better than
the top's own timing with the views (by 7 ps fast, 77 ps slow). So most of the padding was not
needed by the design, and three things in the flow asked for it:

* The ports' minimum delays of 0.0 ns count from the mean clock arrival. With the 5% derates a port
  register at the mean needs about 0.1 ns of delay in every data bit at the fast corner, and the
  repair met that with a delay cell (0.24 ns) where a buffer would have done.
* The router's timer reports the SRAMs as no macros (``is_macro`` 0), so the port-delay procedure
  could take a staging SRAM clock pin, which sits early by design, as the reference of the port
  delays. In the repair session of r13 it did: the inputs looked 0.1 ns worse and the outputs
  0.1 ns better than sign-off reads them.
* The boundary margin of 0.16 ns (0.21 ns with the clock's uncertainty) counted 5% on the partition's
  internal clock. Flat timing showed that paths out of a partition need none of it and paths into
  one only 0.03 ns (view error) plus 0.05 ns (global-route estimate against extraction).

Fixes, one run each at the top on the frozen partition, judged by ``signoff --only slack,clocks``,
the flat run and the area check:

* The tone input registers hang early and the gather's output registers late of the target in the
  clock tree. A first try with the fast offsets larger than the slow ones could not be padded (the
  mix of cells keeps roughly its slow-to-fast ratio) and left the tone inputs 0.1 ns short. The
  kept offsets are 0.30/0.15 ns early and 0.12/0.07 ns late (slow/fast). Clocking the update input
  registers early as well was tried and taken back: it moved the padding onto their paths into the
  staging SRAMs.
* The repairs time the ports from the flop nearest the mean arrival, picked among the flops alone.
* The margin into the partitions is 0.08 ns, and paths out of them have none.
* Global route reads the constraints again once its wires are estimated.

After (top on the partition of run r15, flow and sign-off of this build):

==================================  ============  ============
Figure                              r13           r14
==================================  ============  ============
top's hold buffers (area check)     17.31%        8.44%
whole design                        4.57%         3.66%
top sign-off hold, fast             +0.003 ns     +0.044 ns
top sign-off setup, slow            +1.537 ns     +1.512 ns
flat hold, worst mode and corner    +0.027 ns     +0.038 ns
window over all core sinks, slow    0.495 ns      0.524 ns
==================================  ============  ============

The window grew by the offsets of the port registers and stays inside the split of run r15. Not
done: the staging SRAMs still take a quarter of the padding, because their input hold is about
1 ns after their clock pin and their clock cannot move earlier without widening the window.
