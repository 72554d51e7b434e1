CI gate: chain-end buffers without supplies
===========================================

The first run of the CI placement gate (``make check-gate``) on the placed
partition failed in every mode:

::

  GATE-ERROR supply pin scan_out_buffer_0/VDD is not connected
  GATE-ERROR supply pin scan_out_buffer_0/VSS is not connected
  ...
  Error: flow_gate.tcl, 44 GATE-ERROR 16 supply pins are not connected

The chain stitching script creates one buffer at the end of each of the
eight chains, after the power grid stage has run ``global_connect``, so the
eight buffers had no supply nets. ``check_power_grid`` passed because it
looks at the grid's wires, not at every cell's pins.

The fix is a ``global_connect`` in ``flow/vce_partition/stitch.tcl`` after the
chains and the electrical repair, before detailed placement. The gate then
passed in all three modes (``check-gate: 1 passed, 0 failed``), with no
endpoint left untimed in every mode and a legal placement.

The gate was also seen to fail on a constraint that matches nothing: a copy
of the functional SDC with one extra exception on a port that does not
exist gave ``[WARNING STA-0366] port 'no_such_port' not found.``, which the
gate counts as a failure.

==========================  ========  =====
Item                        Before    After
==========================  ========  =====
Unconnected supply pins     16        0
Gate result                 fail      pass
==========================  ========  =====
