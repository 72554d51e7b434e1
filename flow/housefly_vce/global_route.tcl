# Global route of housefly_vce, repair on its wires and antenna protection

source flow/housefly_vce/setup.tcl
read_db $build/8_cts.odb
set clock_tree_built 1
load_timing
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  read_sdc -mode $mode $sdc_dir/hold_margins.sdc
}
set_mode [lindex $modes 0]
source flow/housefly_vce/routing.tcl
source flow/housefly_vce/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Antenna cells at the partitions
# The partition's abstract gives its pins' gate areas but not its own wires,
# so the router's check does not see the whole antenna of a net that crosses
# the partition's edge. A diode cell goes beside each partition input and
# beside each top cell that a partition drives. The clock leaves are held and
# short, and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set strip_top [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $strip_top
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "diode cells at the partitions: $diodes"
global_connect
detailed_placement
check_placement

# Global route
global_route -congestion_report_file $build/reports/9_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port delays count from the register closest to the mean clock arrival,
# which the constraints pick when they are read. Read at the start, they
# picked it with no wires at all, so they are read again on the global routes.
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  read_sdc -mode $mode $sdc_dir/hold_margins.sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -global_routing
set report $build/reports/9_grt_timing.rpt
file delete $report
report_scene_slacks $report

# Repair on global routes
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup
set after_setup [lmap inst [$block getInsts] { $inst getName }]
report_new_cells $build/reports/9_grt_setup_cells.rpt $before
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 50
report_new_cells $build/reports/9_grt_hold_cells.rpt $after_setup
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/9_grt_congestion.rpt -verbose

# Antennas
# Diodes go on the nets that the global routes show over the ratio, with a
# margin of 30% for what the detailed router adds.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas -report_file $build/reports/9_grt_antennas.rpt

estimate_parasitics -global_routing
save_stage 9_grt

# Reports
report_scene_slacks $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_worst_paths $build/reports/9_grt_paths.rpt 10 {clk axi_clk}
file delete $build/reports/9_grt_clock.rpt
foreach scene [lsearch -all -inline $scenes [lindex $modes 0]_*] {
  set corner [lindex [split $scene _] end]
  set inside [partition_register_latency $::env(PARTITION_CLOCK) $scene]
  report_top_latency $build/reports/9_grt_clock.rpt $scene $inside
}
