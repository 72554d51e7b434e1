# Synthesis of one level of Housefly-VCE (words as in tools/README.rst)

array set option {parameters {} blackboxes {} dont_use {} keep_cells {} sdc_dirs {}}
foreach word $argv {
  set at [string first = $word]
  if {$at < 1} { error "synth.tcl: expected key=value, got '$word'" }
  set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach key {top files sdc libs lefs netlist reports stages threads} {
  if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}

set_thread_count $option(threads)

# Libraries
# The first Liberty file sets the units, so the standard cells come first.
foreach lib $option(libs) { read_liberty $lib }
if {[llength $option(dont_use)]} { set_dont_use $option(dont_use) }
foreach lef $option(lefs) { read_lef $lef }

# Registers keep their names, their polarity and their count, so that the
# sign-off equivalence check pairs them with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
set rtl_options {}
foreach parameter $option(parameters) { lappend rtl_options -parameter $parameter }
foreach box $option(blackboxes) { lappend rtl_options -blackbox $box }
read_rtl -top $option(top) {*}$rtl_options {*}$sources
link_design $option(top)

# Constraints
# An instantiated cell that must survive even where its enable is constant
# (clock gates) is held by name.
foreach cell $option(keep_cells) {
  set kept [get_cells -hierarchical -filter "ref_name == $cell" *]
  if {[llength $kept]} { set_dont_touch $kept }
}
set sdc_options {}
foreach dir $option(sdc_dirs) { lappend sdc_options -read_dir $dir }
read_sdc {*}$sdc_options $option(sdc)

synthesize -stages $option(stages)

report_results
write_netlist $option(netlist)
write_register_record $option(reports)/registers.tsv
write_cell_counts -netlist $option(netlist) -top $option(top) $option(reports)/cell_counts.txt

# Cell count without buffers and ties, as the sign-off size check counts it
set total 0
set logic 0
set counts [open $option(reports)/cell_counts.txt]
foreach line [split [read $counts] \n] {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} continue
  lassign $line number area cell
  if {$cell eq "cells"} continue
  incr total $number
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} { incr logic $number }
}
close $counts
set summary [open $option(reports)/cells.txt w]
puts $summary "cells $total"
puts $summary "cells_without_buffers_and_ties $logic"
close $summary
puts "cells $total, without buffers and ties $logic"
