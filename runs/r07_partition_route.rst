Partition routing: layer adjustments, antennas and fill
========================================================

Build: ``make part-route`` (flow/vce_partition/global_route.tcl, route.tcl, gds.tcl, views.tcl), four
threads. The whole flow from synthesis to the routed views takes about a minute and a half.

Global route
------------

The placed partition is sparse overall (51% with the macros) but its logic is packed into the band
south of ``u_delta0`` and the bands under each macro. We route signals on Metal2 to Metal5 and keep
back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5 for the detailed router, in place of
the flat 0.3 that placement uses. The first routes overflow heavily in the logic band, and the rip-up
rounds clear it:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 22563 tracks on 18306 gcell edges, 17784 edges short of tracks.
   Metal2          146877         34804           23.70%             0 /  0 /  0
   Metal3          263133         44737           17.00%             0 /  0 /  0
   Metal4          352861         58705           16.64%             0 /  0 /  0
   Metal5          666922         60448            9.06%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (576.0, 230.4) (604.8, 259.2) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies in the logic band near the clk pin. The congestion picture
(build/vce_partition/8_congestion.png) comes from OpenROAD's own global route of the DEF with the same
layer settings. It shows the same band, and the channels under the macros at about 80%.

Repair, antennas and detailed route
-----------------------------------

Setup and hold are repaired again on the global routes in all six scenes (hold margin 0.1 ns), which
adds 104 hold cells. The global routes show no antenna violation after that. The detailed router then
bridged 131 nets (143 jumpers) and added 2 diodes. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap)
are placed before the detailed route, which ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 167.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9903] check_drc: 0 violations.

========================================  =================  ==============  ==============
worst slack (ns), six scenes              global route       routed (flow)   sign-off
========================================  =================  ==============  ==============
setup, func, slow                         +0.929 / +0.890    +1.005          +1.001
hold, fast                                +0.052 / +0.061    +0.062          +0.049
========================================  =================  ==============  ==============

Global route before and after its repair. The flow's routed figures use the nominal extraction, and
sign-off takes minimum RC for hold at the fast corner.

======================================  ==================
layout figure                           value
======================================  ==================
overflow after global route (tracks)    0
router violations, DRC markers          0, 0
antenna violations                      0
wire length (um), vias                  1,417,432, 134,608
standard cells, fill left out           16,289 (313,479 um2)
utilization (cells and macros)          50.8%
======================================  ==================

The utilization is below the plan's 54% because the outline was sized for 400,000 um2 of cells and the
partition needs 313,479 um2.

GDS and views
-------------

``write_gds`` merges the kit's cell and macro layouts into build/vce_partition/final.gds from the routed
database, with the macro's empty bit-cell placeholders allowed. Sign-off holds the GDS to the DEF, and
its DRC and LVS pass on it. No metal density fill is added, because the sign-off configuration does
not ask for the density rules. The LEF and the three Liberty views are written from the routed
database, each Liberty view in its own session with one corner loaded.

Not checked here: the density rules, and the fast view against a flat run at the top.
