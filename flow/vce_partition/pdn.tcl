# Power grid of vce_partition, without a ring: its TopMetal1 straps are the partition's supply pins

source flow/vce_partition/setup.tcl
read_db $build/2_floorplan.odb

# Supply nets
# The macros' array and periphery supplies both join the core VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Metal5 straps cross the macros' upright Metal4 supply pins. A strap pitch of
# 25 um puts at least one VDD strap over the periphery supply (the lowest 38 um
# of each macro) and gives every pin about thirteen crossings.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

save_stage 3_pdn
