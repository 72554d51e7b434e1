# Scan chains by place, scan enable tree and detailed placement

source flow/vce_partition/setup.tcl
source flow/common/scan.tcl
read_db $build/5_global.odb
load_timing

# Chains
# Eight chains of one clock domain, none over 600 flops.
set chains [stitch_scan_chains 3 600 sg13g2_buf_2 $build/scan_chains.txt]
puts "scan chains: $chains"

# Port buffers
# Every port that switches gets a buffer of its own at the pin, which the
# later repairs keep. The scan enable and test mode, constant in this mode,
# are left out.
buffer_ports -inputs -outputs

# Electrical repair
# The scan enable is a case-analysis constant in this mode, so it is named
# here to get its buffer tree like any other wide net.
estimate_parasitics -placement
repair_design -case_ports

# Supplies of the chain-end buffers and repair cells
global_connect

detailed_placement
check_placement

save_stage 6_place
write_verilog $build/6_place.v

# Timing at placement
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/6_place_timing.rpt
tee -file $report {report_tns -digits 3}
tee -file $report -append {report_wns -digits 3}
tee -file $report -append {report_design_area}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance}}
report_worst_paths $build/reports/6_place_paths.rpt 10 clk
