r25: function ECO of release 1.3 on the routed top
==================================================

The FULL_SCALE register of release 1.3 is added to the routed and signed-off top of release 1.2
by the function ECO stage (``make eco-synth eco-function eco-route eco-views``, 4 threads). The
base was rebuilt first with ``make part-route part-views top-route`` in the same build folder,
and its ``build/housefly_vce/final.def`` has the same SHA-256 as the release 1.2 build
(``75f16030...f2b5b0``). The partition's sign-off report and export are those of the release 1.2
build, whose routed DEF is the same file (``4013ef4d...5b89b``).

How the stage works
-------------------

The nine new registers and their cone of logic (223 gates) are taken from the synthesized netlist
of release 1.3 and given new instance names, while the registers keep the names that synthesis
gives them. The cone ends at the gather's output register and the write data register, which
are found in the base by their names, and at ``full_scale_write``. We build that command, the
two word decodes, the read data OR and the two response bits by hand next to the register file
(22 gates), each in front of the register of release 1.2 that it changes. The detectors are
placed between the gather's output registers that they read, nets that now cross the strip get
a ``sg13g2_buf_4`` every 500 um (91 repeaters), and hold repair added 5 cells on new nets. Every
cell of release 1.2 is locked while the new ones are legalized and held while repair runs.

The new flops hang on the ungated core clock's leaves with fewer than 8 sinks. In a first try
each flop stood beside its detectors, up to 620 um of wire from its leaf, and sign-off's clock
check failed on 7 of them (162.6 ps against the 150 ps limit at the typical corner). Each flop
now stands among the sinks of its leaf, and the repeaters carry its data. They join chain 34
after ``u_reset_part2.retimed``, which gives that chain 339 flops.

Fillers were lifted while the new cells were placed, and those that no new cell covers went back
under their own names. 546 fillers gave way. Sign-off's frozen check counts no filler (0 cells
removed and 0 moved with those 546 gone), so ``[frozen]`` needs no ``except``.

Results
-------

.. code-block:: text

   SIGNOFF PARTIAL housefly_vce_eco: 14 passed (build/s_eco_3)
     frozen, equiv, rtl, structure, placement, routing, antenna, slack, electrical, clocks,
     grid, ir, lvs, drc (101 min; note: density was not checked)
   frozen: cells_added 350, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 706
   scan shift: 36 passed, 0 failed (chain 34: 339 flops, 2036 bits compared, 0 errors)
   stage: release 1.2 cells resized 0, nets touched 561 (312 of release 1.2), router violations 0

==========================================  ============  =============
Figure                                      r23 (1.2)     r25 (1.3 ECO)
==========================================  ============  =============
Worst setup slack, every mode and corner    +0.433 ns     +0.432 ns
Worst hold slack, every mode and corner     +0.086 ns     +0.050 ns
Worst clock slew at a register, typical     under 150 ps  131.0 ps
Static IR drop, VDD                         0.088%        0.09%
DRC, LVS, antennas                          clean         clean
==========================================  ============  =============

Setup slack is +0.432 ns at the slow corner and +2.349 ns at the fast one in ``func`` and
``bist``, and +5.145 and +11.677 ns in ``shift``. Hold slack is +0.246 ns at the slow corner and
+0.050 ns at the fast one in every mode. The worst hold path is new: ``s_axi_arvalid`` through
the read response glue into ``u_regs.s_axi_rresp[1]``, which no longer passes the hold buffer
that stands on the old path.

The scan shift ran as ``make check-scan-top`` with ``SIGNOFF_DIR`` pointing at a folder that
links this sign-off run and the partition's, and ``CHECK_TOP_CHAINS`` at the stage's chain list.
A second run of the stage in a scratch folder wrote the same DEF and chain list, byte for byte.

Not run: the function, power and crossing checks of sign-off (lock, design, bench, coverage,
mutants, gatesim, crossings, power and the rest), the flat timing and clock reports, the port
traces, the four-state reset check and the hand-off.

The flat clock report, run afterwards on this layout, failed:

.. code-block:: text

   FAIL core clock window slow: 0.917 ns over 11576 sinks of both levels, limit 0.6 ns
   FAIL axi_clk against clk slow: largest difference 0.811 ns over 224 pairs, held to 0.6 ns
   FAIL top share of the window: 0.619 ns (window 0.917 less the partition's spread 0.298), budget 0.23 ns

Seven of the nine new flops reached their clock at 2.46 ns, where every other core-clock sink
of both levels lies between 2.90 and 3.36 ns. The stage had taken its candidate leaves from the
clock pins of every register with a scan enable, and the gather's output clock gate has one. Its
clock net comes ahead of the gate and of the gated leaves behind it, about 0.8 ns early, and it
was the nearest net with room. Sign-off's own clock check passed, because it judges the sinks at
ports, not the window over both levels. The stage now takes leaves only from flops (commit
ef1d94b). Run again (``s_eco_4``, the same checks without the decks):

==========================================  ============  =============
Figure                                      first try     fixed
==========================================  ============  =============
cells_added / removed / resized / moved     350/0/0/0     363/0/0/0
nets_rerouted                               706           724
Core clock window, slow (flat)              0.917 ns      0.460 ns
axi_clk against clk, slow                   0.811 ns      0.377 ns
Top share of the window, slow               0.619 ns      0.162 ns
Worst setup, slow                           +0.432 ns     +0.432 ns
Worst hold, fast                            +0.050 ns     +0.049 ns
==========================================  ============  =============

The window, the AXI difference and the top's share are again those of release 1.2 (run r24).
The nine flops now hang on the ungated leaves of the east end's flops, and 14 more repeaters (105 in all)
carry their data. The decks were not run on the fixed layout here; the release run does.

On the fixed layout we also ran, before the release run, sign-off's function, gate, crossing,
structure, equivalence and power checks (all passed) and our own checks, with the partition's
sign-off folder of run r24:

.. code-block:: text

   flat timing: 72 passed, 0 failed (setup +0.432 ns, hold +0.049 ns at the fast corner)
   clock report: 56 passed, 0 failed (window 0.460 ns slow, 0.223 ns fast; insertion 3.527 ns)
   area: 5 passed (hold buffers 6.38% of 144,566 um2 at the top, 2.96% whole design)
   power check 61.793 mW whole design; counted: 69.90 mW, goal 74.0 mW (macro power: PASS
     with the mended tolerance, see run r26)
   mutants 96.7% (29 of 30), coverage 99.857% of lines and 98.246% of branches
   scan shift 36 passed, four-state reset 20 and 20 passed (RTL and routed netlist)
