# Clock trees of housefly_vce, then repair in every mode at the slow and fast corners

source flow/housefly_vce/setup.tcl
read_db $build/7_placed.odb
load_timing
source flow/housefly_vce/routing.tcl
source flow/housefly_vce/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $modes 0]_slow

proc microns {value} { expr {$value / double($::dbu)} }

proc centre_of {object} {
  set box [$object getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  place_at $inst $x $y
  return $output_net
}

# The point at a distance along a path of upright and level segments
proc point_along {points distance} {
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    lassign $point x0 y0
  }
  list $x0 $y0
}

# Buffers the path from its first point on, at even steps of at most
# trunk_spacing, and returns the net that runs on to its last point.
proc trunk_chain {net points name} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
  for {set step 0} {$step < $count} {incr step} {
    lassign [point_along $points [expr {$step * $length / $count}]] x y
    set net [new_buffer $::trunk_cell ${name}_$step $net $x $y]
  }
  return $net
}

# Takes every pin off a clock port's net and returns them
proc sinks_of_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [$net getITerms]
  foreach iterm $sinks { $iterm disconnect }
  return $sinks
}

# Strip
# The trunk runs level along the strip, trunk_drop under its top row, and
# every leaf ends in the top row under its partition's clock pin.
set strip [$block getCoreArea]
set strip_bottom [expr {[microns [$strip yMin]] + 2.0}]
set strip_top [expr {[microns [$strip yMax]] - 4.0}]
set trunk_drop 30.0
set trunk_y [expr {$strip_top - $trunk_drop}]

# Clock gates
# Each gate moves to the middle of the registers that it gates, so that the
# gated tree stays local.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend gates $inst
}
detailed_placement

# Core clock trunk
# The trunk is a binary tree from the clock port to the four partition clock
# pins: the port's chain reaches the middle between u_part1 and u_part2, and
# each half then splits at the middle of its pair. Every path from the port is
# as long as the path to the farthest partition, and the branches of one level
# are alike, so the four pins get the same delay. Buffers stand at most
# trunk_spacing apart, which gives about 1.2 ns at the slow corner against the
# entry budget of 1.8 ns.
set trunk_cell sg13g2_buf_16
set trunk_spacing 800.0

set core_sinks [sinks_of_port clk]
set partition_pins {}
set partition_x {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_part$index] findITerm clk]
  if {[lsearch -exact $core_sinks $iterm] < 0} { error "u_part$index/clk is not on the clock port" }
  lappend partition_pins $iterm
  lappend partition_x [lindex [centre_of $iterm] 0]
}
lassign [centre_of [$block findBTerm clk]] port_x
set middle [expr {([lindex $partition_x 1] + [lindex $partition_x 2]) / 2}]
set splits [list [expr {([lindex $partition_x 0] + [lindex $partition_x 1]) / 2}] \
  [expr {([lindex $partition_x 2] + [lindex $partition_x 3]) / 2}]]

set root [trunk_chain [[$block findBTerm clk] getNet] \
  [list [list $port_x $strip_bottom] [list $port_x $trunk_y] [list $middle $trunk_y]] clk_trunk_root]
set halves {}
foreach side {west east} split $splits {
  lappend halves [trunk_chain $root [list [list $middle $trunk_y] [list $split $trunk_y]] clk_trunk_$side]
}
# Each leaf ends in a buffer of its own under the partition's pin. The leaf
# net is then short, and the branches on it see a sharp edge, which the
# placement estimate reads as extraction does.
set leaves {}
foreach index {0 1 2 3} pin $partition_pins x $partition_x {
  set split [lindex $splits [expr {$index / 2}]]
  set leaf [trunk_chain [lindex $halves [expr {$index / 2}]] \
    [list [list $split $trunk_y] [list $x $trunk_y] [list $x $strip_top]] clk_trunk_part$index]
  set leaf [new_buffer $trunk_cell clk_trunk_leaf$index $leaf $x $strip_top]
  $pin connect $leaf
  lappend leaves $leaf
}

# Branches of the top's own registers
# Each register, macro clock pin and clock gate on the core clock hangs from
# the leaf of the partition nearest to it. The registers of a leaf share one
# branch, the staging macros' clock pins another, and each clock gate has a
# branch of its own, so that every branch can be padded on its own. The
# macro branch drives its clock pins without a tree.
proc nearest_leaf {iterm} {
  set x [lindex [centre_of [$iterm getInst]] 0]
  set best 0
  foreach index {1 2 3} {
    if {abs($x - [lindex $::partition_x $index]) < abs($x - [lindex $::partition_x $best])} { set best $index }
  }
  return $best
}

set branch_cell sg13g2_buf_4
set branches {}
set registers {}
foreach iterm $core_sinks {
  if {[lsearch -exact $partition_pins $iterm] >= 0} continue
  set index [nearest_leaf $iterm]
  if {[$iterm getInst] in $gates} {
    dict set branches [[$iterm getInst] getName] [list $index [list $iterm]]
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_pins $index $iterm
  } else {
    dict lappend registers $index $iterm
  }
}
dict for {index iterms} $registers { dict set branches clk_top_$index [list $index $iterms] }
dict for {index iterms} $macro_pins { dict set branches clk_macros_$index [list $index $iterms] }

set tree_nets {}
set branch_buffers {}
dict for {name branch} $branches {
  lassign $branch index iterms
  set x [lindex $partition_x $index]
  set net [new_buffer $branch_cell clk_branch_[string map {. _} $name] [lindex $leaves $index] $x [expr {$strip_top - 8.0}]]
  foreach iterm $iterms { $iterm connect $net }
  if {[llength $iterms] > 1 && ![string match clk_macros_* $name]} { lappend tree_nets [$net getName] }
  dict set branch_buffers $name clk_branch_[string map {. _} $name]
  dict set branch_clocks $name clk
}

# AXI clock
# The AXI clock's port stands beside the core clock's, and its registers lie
# near u_part1. Its trunk is a copy of the core trunk's path to the leaf of
# u_part1, a little lower in the strip, so that both clocks reach the middle
# of the strip through the same cells and wire at every corner. Its branches
# then start where the leaf of u_part1 does.
set axi_sinks [sinks_of_port axi_aclk]
set axi_y [expr {$trunk_y - 20.0}]
set axi_x [lindex $partition_x 1]
lassign [centre_of [$block findBTerm axi_aclk]] axi_port_x
set axi_end [trunk_chain [[$block findBTerm axi_aclk] getNet] \
  [list [list $axi_port_x $strip_bottom] [list $axi_port_x $axi_y] [list $middle $axi_y]] axi_clk_trunk_root]
set axi_end [trunk_chain $axi_end [list [list $middle $axi_y] [list [lindex $splits 0] $axi_y]] axi_clk_trunk_west]
set axi_end [trunk_chain $axi_end [list [list [lindex $splits 0] $axi_y] [list $axi_x $axi_y] [list $axi_x [expr {$axi_y - $trunk_drop}]]] \
  axi_clk_trunk_part1]
set axi_end [new_buffer $trunk_cell axi_clk_trunk_leaf $axi_end $axi_x [expr {$axi_y - $trunk_drop}]]
set axi_branches {}
foreach iterm $axi_sinks {
  if {[$iterm getInst] in $gates} {
    dict set axi_branches [[$iterm getInst] getName] [list $iterm]
  } else {
    dict lappend axi_branches axi_clk_top $iterm
  }
}
dict for {name iterms} $axi_branches {
  set net [new_buffer $branch_cell clk_branch_[string map {. _} $name] $axi_end $axi_x [expr {$axi_y - $trunk_drop - 8.0}]]
  foreach iterm $iterms { $iterm connect $net }
  if {[llength $iterms] > 1} { lappend tree_nets [$net getName] }
  dict set branch_buffers $name clk_branch_[string map {. _} $name]
  dict set branch_clocks $name axi_clk
}
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }

# Registers of each branch, by name, for the padding below. A gate's branch
# is measured at the registers behind the gate, and a macro branch at its
# macro clock pins alone.
set branch_registers {}
dict for {name buffer_name} $branch_buffers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set iterms [[[$inst findITerm GCLK] getNet] getITerms]
  } else {
    set iterms [[[[$block findInst $buffer_name] findITerm X] getNet] getITerms]
  }
  set pins {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $gates} continue
    if {[[[$iterm getInst] getMaster] isBlock] != [string match clk_macros_* $name]} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set branch_registers $name $pins
}

global_connect
detailed_placement

# Trees
# Only the branch nets and the gated nets get trees, so the trunk stays as it
# was placed. The IHP Liberty limits every output to a fanout of 8, clock
# buffers too, so no leaf cluster holds more than 8 sinks.
set trunk [get_cells {clk_trunk_* axi_clk_trunk_*}]
set_dont_touch $trunk
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Target latency
# The partitions' registers lie behind their clock pins by the mean latency
# that the routed partition's clock report gives, and every branch of the top
# is padded to the same latency at the slow and the fast corner. The mean of
# the Liberty's min and max clock tree paths would put the top's registers
# about 0.1 ns early at the slow corner, and the flat run's port budgets,
# which count from the mean over both levels, would then differ from the
# top's own. The
# staging macros' clock pins go to the partitions' earliest sinks instead
# (their min clock tree path), which helps the macros' long read and stays
# inside the window.
set pin_names {u_part0/clk u_part1/clk u_part2/clk u_part3/clk}
set pin_slew [get_property [get_pins u_part0/clk] slew_max]
set pad_scenes [list $slow [lindex $modes 0]_fast]
set targets {}
set macro_targets {}
foreach scene $pad_scenes corner {slow fast} {
  set latencies [lmap pin $pin_names { mean_latency [get_pins $pin] $scene clk }]
  set pin_latency [expr {[tcl::mathop::+ {*}$latencies] / 4}]
  set partition_liberty [lindex [dict get $liberty $corner] 1]
  set inside [partition_register_latency $::env(PARTITION_CLOCK) $scene]
  dict set inside_latency $corner $inside
  lappend targets [expr {$pin_latency + $inside}]
  lappend macro_targets [expr {$pin_latency + [block_clock_latency $partition_liberty clk $pin_slew min]}]
  puts [format "%s: partition clock pins %s ns, spread %.3f ns, registers %.3f ns behind the pin, target %.3f ns" \
    $scene [join [lmap value $latencies { format %.3f $value }] {, }] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] $inside [lindex $targets end]]
}

# Padding
# A chain of cells goes between a branch's leaf and its buffer. Delay cells
# and buffers slow down unlike from the fast to the slow corner, so the chain
# mixes them to meet the target at both corners: the mix of at most max_pads
# cells that leaves the smaller of the larger misses at the two corners. A
# branch is measured at a sample of at most 32 of its registers, which its
# own tree keeps within a few picoseconds.
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set max_pads 14

proc branch_miss {pins clock targets} {
  set misses [lmap scene $::pad_scenes target $targets { expr {[mean_latency $pins $scene $clock] - $target} }]
  list [tcl::mathfunc::max {*}[lmap miss $misses { expr {abs($miss)} }]] {*}$misses
}

proc insert_pad {input cell name} {
  set block [ord::get_db_block]
  set leaf [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set padded [odb::dbNet_create $block ${name}_out]
  $padded setSigType CLOCK
  [$pad findITerm A] connect $leaf
  $input disconnect
  [$pad findITerm X] connect $padded
  $input connect $padded
  place_at $pad {*}[centre_of [$input getInst]]
  estimate_parasitics -placement
  return $pad
}

proc remove_pad {pad} {
  set leaf [[$pad findITerm A] getNet]
  set padded [[$pad findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$padded getITerms] [$pad findITerm X]]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $padded
  foreach iterm $loads { $iterm connect $leaf }
  estimate_parasitics -placement
}

# The larger miss of the best mix of the cells from index on, and their counts
proc best_mix {steps index slow fast left} {
  set best [list [expr {max(abs($slow), abs($fast))}] {}]
  if {$index >= [llength $steps]} { return $best }
  lassign [lindex $steps $index] step_slow step_fast
  for {set count 0} {$count <= $left} {incr count} {
    set found [best_mix $steps [expr {$index + 1}] [expr {$slow + $count * $step_slow}] \
      [expr {$fast + $count * $step_fast}] [expr {$left - $count}]]
    if {[lindex $found 0] < [lindex $best 0]} { set best [list [lindex $found 0] [concat [list $count] [lindex $found 1]]] }
    if {$slow + $count * $step_slow > 0 && $fast + $count * $step_fast > 0} break
  }
  return $best
}

# Each round measures the steps at the end of the chain as it stands, solves
# for the best mix of what is still missing, and adds the first cell of that
# mix. The chain's cells do not add up exactly, since each one's edge changes
# the next one's delay, so the rounds correct as they go.
proc pad_branch {buffer_name pins clock targets} {
  set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
  set miss [branch_miss $pins $clock $targets]
  set count 0
  while {$count < $::max_pads} {
    lassign $miss worst slow fast
    set steps {}
    foreach cell $::pad_cells {
      set pad [insert_pad $input $cell ${buffer_name}_trial]
      lassign [branch_miss $pins $clock $targets] trial_worst trial_slow trial_fast
      remove_pad $pad
      lappend steps [list [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]]
    }
    set counts [lindex [best_mix $steps 0 $slow $fast [expr {$::max_pads - $count}]] 1]
    set next [lsearch -not -exact $counts 0]
    if {$next < 0} break
    insert_pad $input [lindex $::pad_cells $next] ${buffer_name}_pad$count
    set miss [branch_miss $pins $clock $targets]
    incr count
  }
  list $count {*}$miss
}

# Port registers
# The registers behind this gate drive the precoded outputs. They hang late of
# the target by the offsets below (slow, fast), so that the port's minimum
# delay of 0.0 ns from the mean clock arrival needs no delay cells in each
# data bit, as the 5% derates on a clock at the mean would otherwise ask. The
# fast corner sets the offsets, and the slow ones follow the padding cells'
# ratio of slow to fast delay, which a mix cannot change by much. Sign-off
# allows port registers 0.5 ns from the mean, and the gather gives up the same
# time from its hold slack out of the partitions. The tone input registers
# need no offset, since they stand 2 mm from their pins, and the update inputs
# stay at the target, since their registers feed the staging macros, whose
# hold an early launch would cost more than the ports gain.
set branch_offsets {
  u_gather.u_output_gate.u_cell {0.08 0.05}
}

set pads 0
dict for {name buffer_name} $branch_buffers {
  set all_pins [dict get $branch_registers $name]
  set step [expr {max(1, [llength $all_pins] / 32)}]
  set pins {}
  for {set index 0} {$index < [llength $all_pins]} {incr index $step} { lappend pins [lindex $all_pins $index] }
  set pins [get_pins $pins]
  set branch_targets [expr {[string match clk_macros_* $name] ? $macro_targets : $targets}]
  if {[dict exists $branch_offsets $name]} {
    set branch_targets [lmap target $branch_targets offset [dict get $branch_offsets $name] { expr {$target + $offset} }]
  }
  lassign [pad_branch $buffer_name $pins [dict get $branch_clocks $name] $branch_targets] count worst slow_miss fast_miss
  puts [format "branch %-34s %4d registers %2d cells, off by %+.3f ns at slow and %+.3f ns at fast" \
    $name [llength $all_pins] $count $slow_miss $fast_miss]
  incr pads $count
}
puts "cells on the branches: $pads"

# The trunk, the branch buffers and their delay cells are held from here on,
# since the repairs would otherwise size or remove them, and the later
# legalizations move them aside for hold cells (the trunk's root by 0.16 ns).
set held [get_cells {clk_trunk_* axi_clk_trunk_* clk_branch_*}]
set_dont_touch $held
set_dont_touch [get_nets -of_objects [get_pins -of_objects $held -filter "direction == output"]]
global_connect
detailed_placement
foreach cell $held { [$block findInst [get_full_name $cell]] setPlacementStatus FIRM }
estimate_parasitics -placement
file mkdir $build/reports
set main_scenes [lsearch -all -inline $scenes [lindex $modes 0]_*]
file delete $build/reports/8_cts_tree.rpt
foreach scene $main_scenes {
  set corner [lindex [split $scene _] end]
  report_top_latency $build/reports/8_cts_tree.rpt $scene [dict get $inside_latency $corner]
}
puts [exec cat $build/reports/8_cts_tree.rpt]

# The tree before repair, for comparison
save_stage 8_tree

# Port budgets and boundary hold
# The budgets count from the mean clock arrival at the registers, which the
# constraints measure once the tree is built.
set clock_tree_built 1
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  read_sdc -mode $mode $sdc_dir/hold_margins.sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# Repair
# Hold is repaired in every mode at both corners, with the margins of the
# boundary and the staging macros on top of a small one for the wires.
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup
set after_setup [lmap inst [$block getInsts] { $inst getName }]
report_new_cells $build/reports/8_cts_setup_cells.rpt $before
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 50
report_new_cells $build/reports/8_cts_hold_cells.rpt $after_setup

detailed_placement
check_placement
estimate_parasitics -placement

save_stage 8_cts

# Reports
file delete $build/reports/8_cts_clock.rpt
foreach scene $main_scenes {
  set corner [lindex [split $scene _] end]
  report_top_latency $build/reports/8_cts_clock.rpt $scene [dict get $inside_latency $corner]
}
set report $build/reports/8_cts_timing.rpt
file delete $report
report_scene_slacks $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew}}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew}}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_cts_drv.txt
report_worst_paths $build/reports/8_cts_paths.rpt 10 {clk axi_clk}
