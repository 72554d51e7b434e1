# Repair and detailed placement of housefly_vce, with the timing at placement

source flow/housefly_vce/setup.tcl
read_db $build/6_chains.odb
load_timing

source flow/housefly_vce/routing.tcl

# Electrical repair
# The repair leaves the loads of a port under case analysis alone, so the scan
# enable and the test mode lose their mission-mode value while their buffer
# trees are built, and get it back afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose

save_stage 7_placed

# Timing at placement
# Slow corner, ideal clocks, the SDC's derates and uncertainty, scan flops in.
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/7_placed_wns.txt
tee -file $report {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -max -digits 3}
tee -file $report -append {report_design_area}
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $build/reports/7_placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $build/reports/7_placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_placed_drv.txt
report_worst_paths $build/reports/7_placed_worst.txt 20 {clk axi_clk asynchronous}
