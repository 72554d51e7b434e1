# Fill and detailed route of vce_partition

source flow/vce_partition/setup.tcl
read_db $build/8_grt.odb
set clock_tree_built 1
load_timing
source flow/vce_partition/routing_layers.tcl

# Fill
# Fill cells go in before the router, which then sees their rails. Decap
# cells are left out because they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
# Signal wires stay on Metal2 to Metal5, with Metal1 for the pins alone.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $build/reports/9_route_drc.rpt
check_antennas -report_file $build/reports/9_route_antennas.rpt
check_placement
drt::check_drc -output_file $build/reports/9_route_check_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_route

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set main_scenes [lsearch -all -inline $scenes [lindex $modes 0]_*]
report_clock_insertion $build/reports/9_route_clock.rpt clk $main_scenes
set report $build/reports/9_route_timing.rpt
file delete $report
report_scene_slacks $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_clock_skew -clock clk}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance}}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance}}
report_worst_paths $build/reports/9_route_paths.rpt 10 clk
