# Power grid of housefly_vce: TopMetal2 over the die, joined to the partitions and the strip

source flow/housefly_vce/setup.tcl
read_db $build/2_floorplan.odb

# Supply nets
# The staging macros' array and periphery supplies both join the core VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps run east to west over the whole die and are the top's supply
# pins. In the strip, TopMetal1 straps join them to the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.0 -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Channels
# TopMetal2 runs east to west only, and the partitions keep TopMetal1 to
# themselves, so the grid over the partitions and the grid of the strip meet
# only through TopMetal1 straps in the channels. Each channel gets one pair, on
# its centre line and from the die's south edge to its north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set edges [lsort -real -index 0 $edges]
define_pdn_grid -name channels -voltage_domains CORE
for {set i 1} {$i < [llength $edges]} {incr i} {
  set centre [expr {([lindex $edges $i-1 1] + [lindex $edges $i 0]) / 2}]
  add_pdn_stripe -grid channels -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 \
    -offset [expr {$centre - 4.0 - $core_x}] -number_of_straps 1 -allow_out_of_core -extend_to_boundary
}
add_pdn_connect -grid channels -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its own TopMetal1 straps, which the top's
# TopMetal2 straps cross every 37.8 um.
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Staging macros
# Metal5 straps cross the macros' upright Metal4 supply pins. At a pitch of 25 um
# each array supply pin gets at least two crossings of its net, and each
# periphery supply pin (the 38 um on the flipped macro's pin side) at least one.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

# TopMetal1 over the partitions holds their supply straps. Once the grid has
# its vias on them, a routing blockage keeps the top's signals off that layer
# there. It must come after pdngen, which would otherwise place no via on the
# partitions' pins.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

save_stage 3_pdn
