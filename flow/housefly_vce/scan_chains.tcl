# Scan chains of housefly_vce, stitched by place after global placement

source flow/housefly_vce/setup.tcl
source flow/housefly_vce/scan.tcl
read_db $build/5_global.odb

# The top's own flops form three chains on the core clock (scan ports 32 to 34,
# west to east along the strip) and one on the AXI clock (port 35). The
# partitions' chains 0 to 31 pass through their own pins and are left alone.
set max_length 600
set domains [scan_flops_by_clock]
if {[lsort [dict keys $domains]] ne {axi_aclk clk}} { error "scan flops on clocks [dict keys $domains]" }

set core [lsort -integer -index 1 [lsort -index 0 [dict get $domains clk]]]
set third [expr {([llength $core] + 2) / 3}]
set chains [list \
  32 [lrange $core 0 [expr {$third - 1}]] \
  33 [lrange $core $third [expr {2 * $third - 1}]] \
  34 [lrange $core [expr {2 * $third}] end] \
  35 [dict get $domains axi_aclk]]

set block [ord::get_db_block]
set list [open $build/scan_chains.tsv w]
puts $list "# chain\tposition\tinstance"
foreach {index flops} $chains {
  if {[llength $flops] > $max_length} { error "chain $index would hold [llength $flops] flops, over $max_length" }
  set start [centre [$block findBTerm "scan_in\[$index\]"]]
  set length [stitch_chain [walk_order $flops $start] $index sg13g2_buf_2 $list]
  puts "chain $index: $length flops"
}
close $list
global_connect

save_stage 6_chains
