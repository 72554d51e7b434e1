# Scan flops of housefly_vce, swapped after the floorplan

source flow/housefly_vce/setup.tcl
source flow/housefly_vce/scan.tcl
read_db $build/3_pdn.odb

# Every flop becomes a scan flop but the first stages of the reset
# synchronizers, which sample the raw reset ports and must stay plain flops so
# that no chain starts or ends on them.
set plain [synchronizer_first_stages {rst_n axi_aresetn}]
set swapped [swap_scan_flops $scan_pairs scan_en $plain]
global_connect

set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $scan_pairs [[$inst getMaster] getName]]} { incr total }
}
if {$total != [llength $plain]} { error "$total plain flops left, expected [llength $plain]" }
puts "scan flops $swapped, plain flops $total ([join $plain {, }])"

save_stage 4_scan
