Partition ports without a buffer
================================

A sign-off run of the first routed partition (``--only`` the timing and layout checks) failed one item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 63 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: coef_wr_ready, coef_wr_valid, mbist_fail[0], scan_in[7], tone_in_index[10] and 3 more

Every partition port goes straight to a register of ``vce_part_io``, and the repairs had put buffers on
most of them for slew or hold, but not on these eight. The placement stage (flow/vce_partition/
stitch.tcl) now runs ``buffer_ports -inputs -outputs`` after the chains are stitched and before the
electrical repair, so every port that switches gets a buffer at its pin. The scan enable and test mode,
held constant in the functional mode, keep their own buffer tree from ``repair_design -case_ports``.

================================  ===================  ==================
figure                            before               after
================================  ===================  ==================
electrical items passed           27 of 28             28 of 28
setup, func, slow, routed (ns)    +1.007               +0.989
hold, fast, routed (ns)           +0.058               +0.057
================================  ===================  ==================

The ports' paths had slack to spare, so the buffers cost nothing that matters.
