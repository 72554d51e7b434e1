# ECO of the routed housefly_vce: slew on the test nets and antennas at the partition pins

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

# Slew on the test nets
# The placement estimate gave some nets of the scan enable tree no wire at all,
# so their repair left a small buffer driving up to 2.7 mm, which only the
# extracted wires show. With the test ports' case analysis lifted, every net
# with a pin over its slew limit gets two buffers, at a third and two thirds
# of the way from its driver to the middle of its loads.
read_spef $build/10_route.spef
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode [lindex $modes 0]
set slew_nets {}
with_output_to_variable text { report_check_types -max_slew -violators }
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {[llength $net] && [get_full_name $net] ni $slew_nets} { lappend slew_nets [get_full_name $net] }
}

# Capacitance on long nets
# A scan connection between two far retiming registers in the strip's top row
# drove 1.3 mm unbuffered, which sign-off's extraction read as 334 fF against
# the flop's 300 fF and ours as less. Register outputs are held here to 0.27 pF,
# and a net over it gets the same two buffers. The macros' output pins are left
# to their own listed limits.
foreach mode $modes {
  set_mode $mode
  set_max_capacitance 0.27 [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"]
}
set_mode [lindex $modes 0]
with_output_to_variable text { report_check_types -max_capacitance -violators }
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [get_full_name $net] ni $slew_nets} { lappend slew_nets [get_full_name $net] }
}
puts "slew and capacitance ECO: [llength $slew_nets] nets"
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set_mode [lindex $modes 0]

# Buffers at the partition pins
# Each listed pin gets a buffer just below it in the strip's top row, so that
# the wire from the buffer to the pin stays short and the long wire ends on
# the buffer's input, which the diode protects. The old net's wires are taken
# out, since their end moved, and the two nets are routed again.
if {[llength $pins] || [llength $slew_nets]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_top [expr {[[$block getCoreArea] yMax] / double($dbu) - 6.0}]
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach net_name $slew_nets {
    set net [$block findNet $net_name]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$iterm isOutputSignal]} {
        set driver [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        continue
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend xs [expr {[$box xCenter] / double($dbu)}]
      lappend ys [expr {[$box yCenter] / double($dbu)}]
    }
    lassign $driver driver_x driver_y
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set far_pins [get_pins $loads]
    foreach share {0.667 0.333} {
      set x [expr {$driver_x + $share * ($load_x - $driver_x)}]
      set y [expr {$driver_y + $share * ($load_y - $driver_y)}]
      insert_buffer -load_pins $far_pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
      set far_pins [get_pins slew_buffer_$index/A]
      incr index
    }
  }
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

# Slew with the test ports free, as sign-off judges it
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode [lindex $modes 0]
report_check_types -max_slew -violators > $build/reports/11_eco_slew.rpt
