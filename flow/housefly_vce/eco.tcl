# Antenna ECO of the routed housefly_vce

source flow/housefly_vce/setup.tcl
read_db $build/10_route.odb
set clock_tree_built 1
load_timing
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source flow/housefly_vce/routing.tcl
file mkdir $build/reports

set channel [open $::env(ECO_PINS)]
set pins [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
puts "antenna ECO: [llength $pins] partition pins"

# Buffers at the partition pins
# Each listed pin gets a buffer just below it in the strip's top row, so that
# the wire from the buffer to the pin stays short and the long wire ends on
# the buffer's input, which the diode protects. The old net's wires are taken
# out, since their end moved, and the two nets are routed again.
if {[llength $pins]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_top [expr {[[$block getCoreArea] yMax] / double($dbu) - 6.0}]
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set old_net [$iterm getNet]
    set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_2 -location [list $x $strip_top] \
      -buffer_name antenna_buffer_$index -net_name antenna_net_$index
    set_dont_touch [get_cells antenna_buffer_$index]
    if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
    incr index
  }
  detailed_placement
  check_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -output_drc $build/reports/11_eco_drc.rpt
  check_antennas -report_file $build/reports/11_eco_antennas.rpt
  check_placement
  drt::check_drc -output_file $build/reports/11_eco_check_drc.rpt
}

save_stage 11_eco
write_def $build/final.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
set report $build/reports/11_eco_timing.rpt
file delete $report
report_scene_slacks $report
tee -file $report -append {report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew}}
