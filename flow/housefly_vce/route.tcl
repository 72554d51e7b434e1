# Fill and detailed route of housefly_vce

source flow/housefly_vce/setup.tcl
read_db $build/9_grt.odb
set clock_tree_built 1
load_timing
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source flow/housefly_vce/routing.tcl
source flow/housefly_vce/clock_report.tcl
file mkdir $build/reports

# Fill
# Fill cells go in before the router, which then sees their rails. Decap
# cells are left out because they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
# Signals and clocks route on Metal2 to TopMetal2, with Metal1 for the pins
# alone.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
  -output_drc $build/reports/10_route_drc.rpt
check_antennas -report_file $build/reports/10_route_antennas.rpt
check_placement
drt::check_drc -output_file $build/reports/10_route_check_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches. The ECO stage writes final.def, which sign-off reads.
save_stage 10_route

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_route.spef
read_spef $build/10_route.spef
set report $build/reports/10_route_timing.rpt
file delete $report
report_scene_slacks $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew}}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew}}
report_worst_paths $build/reports/10_route_paths.rpt 10 {clk axi_clk}
file delete $build/reports/10_route_clock.rpt
foreach scene [lsearch -all -inline $scenes [lindex $modes 0]_*] {
  set corner [lindex [split $scene _] end]
  set inside [partition_register_latency $::env(PARTITION_CLOCK) $scene]
  report_top_latency $build/reports/10_route_clock.rpt $scene $inside
}
