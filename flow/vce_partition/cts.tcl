# Clock tree of vce_partition, then repair in every mode at the slow and fast corners

source flow/vce_partition/setup.tcl
read_db $build/6_place.odb
load_timing
estimate_parasitics -placement

# Tree
# The tree grows from the clk pin at the middle of the south edge. The IHP
# Liberty limits every output to a fanout of 8, clock buffers too, so no leaf
# cluster holds more than 8 sinks. The entry budget allows a spread of 0.3 ns
# at the flops and macros together, and the macros sit about 0.2 ns early. The
# tree builder keeps back a reserve for routing within its skew limit, and
# with 38 clock gates that reserve alone took the old limit of 0.1 ns, so the
# routed flops spread over 0.28 ns. A limit of 0.05 ns builds a tree of
# 0.05 ns that routes to about 0.17 ns.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.05
estimate_parasitics -placement

# Macro clock pins
# The tree gives each macro's clock pins leaf buffers of their own, which land
# them in the middle of the window. We take those buffers out and hang the
# pins on the net above, about 0.2 ns earlier at the slow corner. An early
# macro clock helps both the 7.27 ns read into the wrapper's register and the
# 1.05 ns hold at the macro's inputs.
set block [ord::get_db_block]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $sram]
foreach inst [lmap pair $macros { lindex $pair 0 }] {
  set leaf_nets [lsort -unique [lmap pin_name {A_CLK A_BIST_CLK} { [$inst findITerm $pin_name] getNet }]]
  foreach leaf_net $leaf_nets {
    set buffer ""
    set pins {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } elseif {[$iterm getInst] eq $inst} {
        lappend pins $iterm
      } else {
        error "[$inst getName]: its clock leaf [$leaf_net getName] also drives [[$iterm getInst] getName]"
      }
    }
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "[$inst getName]: no leaf buffer on [$leaf_net getName]"
    }
    set upper_net [[$buffer findITerm A] getNet]
    foreach pin $pins { $pin disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    foreach pin $pins { $pin connect $upper_net }
  }
}
estimate_parasitics -placement
set main_scenes [lsearch -all -inline $scenes [lindex $modes 0]_*]
report_clock_insertion $build/reports/7_cts_tree.rpt clk $main_scenes

# Entry delay
# The budget gives the partition 2.0 ns from its clk pin to the flops at the
# slow corner, and the top balances its own registers to what the partition's
# timing view gives. Buffers just inside the pin make up what the tree leaves
# short. Each adds about 0.12 ns, and one goes in only while the estimate with
# it stays within the budget. The routed tree comes out up to 0.15 ns earlier
# than this estimate. The buffers are held, since the repairs would take them
# out again.
set entry_scene [lindex $modes 0]_slow
set entry_budget 2.0
set clk_port [$block findBTerm clk]
lassign [lmap value [[$clk_port getBBox] xCenter] { expr {$value / double([$block getDbUnitsPerMicron])} }] pin_x
set entry 0
set latency [mean_register_latency clk $entry_scene]
set step 0.12
while {$entry < 4 && $latency + $step <= $entry_budget} {
  set buffer [insert_buffer -net [[$clk_port getNet] getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name clk_entry_$entry -net_name clk_entry_$entry -location [list $pin_x 15.0]]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set step [expr {[mean_register_latency clk $entry_scene] - $latency}]
  set latency [expr {$latency + $step}]
  incr entry
}
puts "clock entry buffers: $entry"
report_clock_insertion $build/reports/7_cts_entry.rpt clk $main_scenes

# Port budgets
# The budgets count from the mean clock arrival at the registers, which the
# constraints measure once the tree is built.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
# The SRAMs need about 1.05 ns of hold at their inputs, functional and BIST
# alike, and the hold margin of 0.1 ns is meant for them.
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup
report_new_cells $build/reports/7_cts_setup_cells.rpt $before
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin 0.1
report_new_cells $build/reports/7_cts_hold_cells.rpt $before

detailed_placement
check_placement
estimate_parasitics -placement

save_stage 7_cts

# Reports
report_clock_insertion $build/reports/7_cts_clock.rpt clk $main_scenes
set report $build/reports/7_cts_timing.rpt
tee -file $report {report_design_area}
tee -file $report -append {report_cell_usage}
report_scene_slacks $report
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_clock_skew -clock clk}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance}}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance}}
report_worst_paths $build/reports/7_cts_paths.rpt 10 clk
