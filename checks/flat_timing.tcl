# Flat checks of housefly_vce with its four partitions, from the sign-off outputs of both levels

set root [file normalize [file join [file dirname [info script]] ..]]
set check $::env(FLAT_CHECK)
set report $::env(FLAT_REPORT)
set out [open $report w]

set passed 0
set failed 0
set verdicts {}

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    lappend ::verdicts "PASS $name: $detail"
  } else {
    incr ::failed
    lappend ::verdicts "FAIL $name: $detail"
  }
}

# The verdicts close the report, and its last line tells that the run ended.
proc finish {} {
  lappend ::verdicts "$::passed passed, $::failed failed"
  foreach line $::verdicts {
    puts $::out $line
    puts $line
  }
  close $::out
  exit [expr {$::failed ? 1 : 0}]
}

proc ns {value} { format %.3f $value }

# Cell area of one level
# Hold repair names the buffers that it adds hold<N> in the flows of both
# levels. It also turns port and repair buffers into delay cells, which serve
# hold alone, so every delay cell off the clock nets counts as a hold buffer
# too.
# Fill cells do not count as cell area. The blocks of a level (SRAMs, and the
# partitions at the top) count as macros.
if {$check eq "area"} {
  set spec_hold_share 0.10
  set spec_utilization 0.54

  foreach lef $::env(FLAT_LEFS) { read_lef $lef }
  read_def $::env(FLAT_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level [$block getName]

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set macro_area 0.0
  set partitions 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      if {[$master getName] eq "vce_partition"} { incr partitions }
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      set output [$inst findITerm X]
      set delay_cell [expr {[string match sg13g2_dlygate* [$master getName]] && $output ne "NULL"
        && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"}]
      if {[regexp {^hold[0-9]+$} [$inst getName]] || $delay_cell} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters [$master getName]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  if {$cell_area <= 0} { error "no standard cells in $::env(FLAT_DEF)" }

  puts $out "Cell area of $level, routed ($::env(FLAT_DEF))"
  puts $out ""
  puts $out [format "%-28s %12s" item "um2 or share"]
  puts $out [format "%-28s %12.1f" "standard cells" $cell_area]
  puts $out [format "%-28s %12.1f" "hold buffers ($hold_count)" $hold_area]
  puts $out [format "%-28s %12.1f" "macros and blocks" $macro_area]
  puts $out [format "%-28s %11.2f%%" "hold buffer share" [expr {100 * $hold_area / $cell_area}]]
  if {$level eq "vce_partition"} {
    puts $out [format "%-28s %12.1f" core $core_area]
    puts $out [format "%-28s %11.2f%%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  }
  puts $out ""
  puts $out "Hold buffers by cell"
  dict for {master count} $masters { puts $out [format "  %-26s %6d" $master $count] }
  puts $out ""

  # A level without hold buffers is more likely named otherwise than
  # repaired without them, so none found is not a pass.
  set share [expr {$hold_area / $cell_area}]
  result "$level hold buffer share" [expr {$hold_count > 0 && $share < $spec_hold_share}] \
    [format "%.2f%% of %.0f um2 of standard cells in %d buffers, limit under %.0f%%" \
      [expr {100 * $share}] $cell_area $hold_count [expr {100 * $spec_hold_share}]]

  if {$level eq "vce_partition"} {
    # Utilization must come to the specification's 54%, which we read as
    # rounding to it.
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    result "vce_partition utilization" [expr {round(100 * $utilization) == round(100 * $spec_utilization)}] \
      [format "%.2f%% (cells %.0f um2 and SRAMs %.0f um2 over a core of %.0f um2), target %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $spec_utilization}]]
  } else {
    # The whole chip adds the partition's figures, from its own area report,
    # once for each placement.
    set partition_report [open $::env(FLAT_PART_AREA)]
    set text [read $partition_report]
    close $partition_report
    if {![regexp -line {^standard cells +([0-9.]+)$} $text -> partition_cells] ||
        ![regexp -line {^hold buffers \(([0-9]+)\) +([0-9.]+)$} $text -> partition_count partition_hold]} {
      error "no cell or hold buffer area in $::env(FLAT_PART_AREA)"
    }
    result "partition placements" [expr {$partitions == 4}] "$partitions instances of vce_partition"
    set chip_cells [expr {$cell_area + $partitions * $partition_cells}]
    set chip_hold [expr {$hold_area + $partitions * $partition_hold}]
    set share [expr {$chip_hold / $chip_cells}]
    puts $out [format "Whole chip: %.1f um2 of hold buffers in %.1f um2 of standard cells, %.2f%%" $chip_hold $chip_cells [expr {100 * $share}]]
    puts $out ""
    result "whole chip hold buffer share" [expr {$hold_count > 0 && $partition_count > 0 && $share < $spec_hold_share}] \
      [format "%.2f%% of %.0f um2, limit under %.0f%%" [expr {100 * $share}] $chip_cells [expr {100 * $spec_hold_share}]]
  }
  finish
}

# Design
set part_out $::env(FLAT_PART_OUT)
set top_out $::env(FLAT_TOP_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)

foreach liberty $::env(FLAT_LIBS) { read_liberty $liberty }
read_verilog $part_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design housefly_vce

set partitions [lsort [lmap inst [get_cells -filter "ref_name == vce_partition" *] { get_full_name $inst }]]
if {[llength $partitions] != 4} { error "housefly_vce holds [llength $partitions] partitions, 4 expected: $partitions" }

# Parasitics
# The partition's file describes each of the four placements. They are read
# again after the constraints, because a load that the constraints set after
# a file was read is timed wrongly until it is read once more.
proc read_parasitics {} {
  read_spef $::top_out/parasitics/$::parasitics.spef
  foreach partition $::partitions { read_spef -path $partition $::part_out/parasitics/$::parasitics.spef }
}
read_parasitics

# Constraints
# The top's constraints set the mode at its own pins only. The partition's
# mode files hold the select registers of its SRAM wrappers at 0 in func
# and at 1 in bist, which we repeat for every placement.
cd $root
set ::clock_tree_built 1
read_sdc constraints/housefly_vce/$mode.sdc
set selects [dict get {func 0 bist 1 shift {}} $mode]
if {$selects ne ""} {
  foreach partition $partitions {
    set pins [get_pins [lmap wrapper {u_delta0 u_delta1 u_delta2 u_base} { format %s/%s.bist_sel_q*/Q $partition $wrapper }]]
    if {[llength $pins] != 4} { error "$partition has [llength $pins] SRAM select registers, 4 expected" }
    set_case_analysis $selects $pins
  }
}

# Port references, as the top's sign-off run timed them
source $root/flow/common/port_references.tcl
set reference_note [use_signoff_references $top_out/timing/$mode/$parasitics/effective.sdc]

set_propagated_clock [all_clocks]
read_parasitics

# Annotation
# Every driver whose net has a load must have parasitics. An unconnected
# output (such as Q_N) or an unused input port is listed by the timer too.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers\.(.*)Found ([0-9]+) partially unannotated drivers\.(.*)$} $text \
      -> unannotated unannotated_list partial partial_list]} {
  error "the annotation report could not be read:\n$text"
}
set drivers [regexp -all -inline {\S+} $unannotated_list]
if {[llength $drivers] != $unannotated} { error "the annotation report lists [llength $drivers] drivers, not $unannotated" }
set loaded {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend loaded $name }
}
set annotation_note [format "%d loaded nets without parasitics, %d partly annotated (%d unannotated drivers on no load)" \
  [llength $loaded] $partial [expr {$unannotated - [llength $loaded]}]]

# Derates
# The constraints set 5% early and late on cells and nets. Every delay from
# the clock port to a partition pin is a cell or a wire, so its late arrival
# is 1.05 / 0.95 times its early one. We read it at the top's driver of the
# pin, because the timer finds no single arrival at a block pin whose net
# inside reaches several cells.
set entry_net [get_nets -of_objects [get_pins [lindex $partitions 0]/clk]]
set entry_driver [get_pins -of_objects $entry_net -filter "direction == output"]
if {[llength $entry_driver] != 1} { error "[get_full_name $entry_net] has [llength $entry_driver] drivers" }
with_output_to_variable text { report_arrival -digits 5 $entry_driver }
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [lindex $partitions 0]/clk:\n$text" }
set derate_ratio [expr {$late / $early}]

set label "$mode $corner"
result "parasitics $label" [expr {![llength $loaded] && $partial == 0}] $annotation_note
result "derates $label" [expr {abs($derate_ratio - 1.05 / 0.95) < 0.002}] \
  [format "late over early arrival at %s/clk %.4f, 1.05 / 0.95 expected" [lindex $partitions 0] $derate_ratio]
result "port references $label" 1 $reference_note

if {$check eq "clock"} {
  source $root/checks/clock_report.tcl
  source $root/checks/budgets.tcl
  finish
}

# Slack
puts $out "Flat timing of housefly_vce, mode $mode, corner $corner"
puts $out "Partition: $part_out"
puts $out "Top: $top_out"
puts $out ""
puts $out "Slack (ns)"
puts $out [format "%-6s %9s %10s %9s" check worst TNS failing]
set worst [dict create]
foreach {check_name delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  dict set worst $check_name $slack
  puts $out [format "%-6s %9.3f %10.3f %9d" $check_name $slack [total_negative_slack -$delay] $failing]
}
puts $out ""

# Boundary paths
# A register is an SRAM as well as a flop. Paths between a top port and a
# partition (the scan chains, for one) are listed apart from those between
# registers.
set top_registers {}
set registers_of [dict create]
foreach partition $partitions { dict set registers_of $partition {} }
foreach register [all_registers] {
  set name [get_full_name $register]
  set slash [string first / $name]
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {$slash > 0 && [dict exists $registers_of $owner]} {
    dict lappend registers_of $owner $register
  } else {
    lappend top_registers $register
  }
}

proc worst_paths {delay from to count} {
  lrange [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]
}

proc path_line {end} {
  format "%9.3f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set directions {"top register in" "top register out" "top port in" "top port out" "other partitions"}
set listed {}
set boundary [dict create]
puts $out "Boundary paths, worst slack (ns)"
puts $out [format "%-10s %-18s %9s %9s" placement direction setup hold]
foreach partition $partitions {
  set own [dict get $registers_of $partition]
  set others {}
  foreach other $partitions { if {$other ne $partition} { lappend others {*}[dict get $registers_of $other] } }
  set ends_of [dict create \
    "top register in" [list $top_registers $own] "top register out" [list $own $top_registers] \
    "top port in" [list [all_inputs -no_clocks] $own] "top port out" [list $own [all_outputs]] \
    "other partitions" [list $others $own]]
  foreach direction $directions {
    lassign [dict get $ends_of $direction] from to
    set row {}
    foreach delay {max min} {
      set ends [worst_paths $delay $from $to 5]
      if {[llength $ends]} {
        set slack [get_property [lindex $ends 0] slack]
        dict set boundary $partition $direction $delay $slack
        lappend row [format %9.3f $slack]
        lappend listed [list $partition $direction [expr {$delay eq "max" ? "setup" : "hold"}] [lmap end $ends { path_line $end }]]
      } else {
        lappend row [format %9s none]
      }
    }
    puts $out [format "%-10s %-18s %s" $partition $direction [join $row " "]]
  }
}
puts $out ""

puts $out "Worst boundary paths (slack in ns, startpoint -> endpoint)"
foreach item $listed {
  lassign $item partition direction check_name lines
  puts $out "$partition, $direction, $check_name"
  foreach line $lines { puts $out "  $line" }
}
puts $out ""

# Worst paths
set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths
puts $out "Worst paths of each group in full: $paths"
puts $out ""

# Verdict
foreach check_name {setup hold} {
  set slack [dict get $worst $check_name]
  # An unconstrained design reports an infinite slack.
  result "$check_name $label" [expr {$slack >= 0 && $slack < 1e6}] "worst slack [ns $slack] ns"
}

# Every placement has register paths both ways in every mode.
foreach partition $partitions {
  foreach {check_name delay} {setup max hold min} {
    set slacks {}
    set missing {}
    foreach direction $directions {
      if {[dict exists $boundary $partition $direction $delay]} {
        lappend slacks [dict get $boundary $partition $direction $delay]
      } elseif {[string match "top register*" $direction]} {
        lappend missing $direction
      }
    }
    if {[llength $missing]} {
      result "boundary $check_name $partition $label" 0 "no [join $missing { or }] path found"
    } else {
      set slack [tcl::mathfunc::min {*}$slacks]
      result "boundary $check_name $partition $label" [expr {$slack >= 0}] "worst slack [ns $slack] ns"
    }
  }
}

# Scan enable in shift
# The tester switches scan_en in shift, so every scan enable pin of both
# levels, the flops' and the clock gates', must be timed from the port.
if {$mode eq "shift"} {
  set enables [lsort -unique [lmap pin [get_pins -hierarchical */SCE] { get_full_name $pin }]]
  foreach {check_name delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from [get_ports scan_en] \
      -group_path_count [expr {2 * [llength $enables]}] -endpoint_path_count 1 -sort_by_slack]
    set reached [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    set untimed [llength [lmap pin $enables { if {$pin in $reached} continue; set pin }]]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $out "scan_en $check_name: [llength $enables] enable pins, [llength $reached] endpoints timed, $untimed enable pins untimed, worst slack $slack"
    result "scan_en $check_name $label" [expr {[llength $enables] > 0 && $untimed == 0 && [string is double -strict $slack] && $slack >= 0}] \
      "[llength $enables] enable pins, $untimed untimed, worst slack [expr {[string is double -strict $slack] ? [ns $slack] : $slack}] ns"
  }
}
finish
