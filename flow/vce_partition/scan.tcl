# Scan flops in place of plain ones, after the floorplan

source flow/vce_partition/setup.tcl
source flow/common/scan.tcl
read_db $build/3_pdn.odb

# Synthesis maps every register to sg13g2_dfrbp_1, as the other flops are barred.
set swapped [swap_scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1} scan_en]
global_connect
puts "scan flops: $swapped"

set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && ![string match sg13g2_sdf* $master]} { lappend plain [get_full_name $cell] }
}
if {[llength $plain]} { error "[llength $plain] flops without scan, first [lrange $plain 0 4]" }

save_stage 4_scan
