# GDS of the routed vce_partition, with the layouts of its cells and macros

source flow/vce_partition/setup.tcl
read_db $build/9_route.odb

# The macro's GDS holds empty placeholder cells of its bit-cell kit.
write_gds -tech $platform/sg13g2.lyt \
  -cells [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram.gds] \
  -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
  $::env(GDS_OUT)
