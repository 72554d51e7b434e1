# Global route of vce_partition, repair on its wires and antenna diodes

source flow/vce_partition/setup.tcl
read_db $build/7_cts.odb
set clock_tree_built 1
load_timing

source flow/vce_partition/routing_layers.tcl
global_route -verbose -congestion_report_file $build/reports/8_grt_congestion.rpt
estimate_parasitics -global_routing
file delete $build/reports/8_grt_unrepaired.rpt $build/reports/8_grt_timing.rpt
report_scene_slacks $build/reports/8_grt_unrepaired.rpt

# Repair on global routes
set block [ord::get_db_block]
repair_timing -setup
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin 0.1
report_new_cells $build/reports/8_grt_hold_cells.rpt $before
detailed_placement
global_route -verbose -congestion_report_file $build/reports/8_grt_congestion.rpt
check_routability -report_file $build/reports/8_grt_crowded.rpt

# Antennas
# Diodes go on the nets that the global routes show over the ratio, with a
# margin of 30% for what the detailed router adds.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas

estimate_parasitics -global_routing
save_stage 8_grt

# Reports
set main_scenes [lsearch -all -inline $scenes [lindex $modes 0]_*]
report_clock_insertion $build/reports/8_grt_clock.rpt clk $main_scenes
set report $build/reports/8_grt_timing.rpt
report_scene_slacks $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_worst_paths $build/reports/8_grt_paths.rpt 10 clk
