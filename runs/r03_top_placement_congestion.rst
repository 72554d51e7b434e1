Top level: strip congestion at first placement
==============================================

Build: ``make top-place top-congestion`` with the partition views overridden to an
extraction of build/vce_partition/6_place.odb (placed, not routed), so every partition figure here is
an estimate.

The review finding on the strip (R8) asked whether the broadcast and gather buses fit past the middle of
the strip once the staging macros are in. The strip is 448.98 um high (the die follows the partitions'
row at 2:1), and the staging macros sit flipped on its floor between x = 220 and 1809 um, west of the
middle.

After detailed placement the router's global route of the top ends with 17 gcell edges one track over
the adjusted capacity, every one of them within the third of Metal2 to Metal5 that is kept back for the
detailed router. They lie in the band under the partitions' pin rows (y = 331 to 432 um, x = 403 to
3953 um), where the broadcast fans into the tone pins and the write bus into the write ports. The
tightest area is 89% of what detailed routing can fill, at (1267, 418) um, beside the channel between
u_part0 and u_part1. The middle of the strip itself is not congested.

.. code-block:: text

   Layer      Resource   Demand   Usage (%)   Max H / Max V / Total
   Metal3       528827   124072     23.46%        1 / 0 / 8
   Metal4       435732    38968      8.94%        0 / 1 / 2
   Metal5       541906   165136     30.47%        1 / 0 / 7
   TopMetal2    353565     5331      1.51%        0 / 0 / 0
   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1267.2, 417.6) (1296.0, 446.4) um: 89% of what detailed routing can fill

Nets that cross an upright line through the strip, per horizontal layer, against that layer's tracks
over the strip (1018 on Metal3 and Metal5, 107 on TopMetal2, before the 30% kept back), from
build/housefly_vce/reports/congestion_cuts.txt:

===========  ======  ======  =========
x (um)       Metal3  Metal5  TopMetal2
===========  ======  ======  =========
1250         239     264     13
2000         286     238     9
2629 (mid)   193     245     8
4000         218     268     11
5000         96      125     0
===========  ======  ======  =========

About 450 wires pass the middle, against the review's estimate of 600, which is about a third of the
usable Metal3 and Metal5 tracks there. The picture build/housefly_vce/8_congestion.png comes from
OpenROAD's own global route of the same DEF (the viewer cannot draw another router's guides) and shows
the same band under the partitions.

Not checked here: detailed routing. The top's own logic is 2,233 cells against the
plan's estimate of 11,000 (see the first synthesis record), so the strip's local wiring is light.
