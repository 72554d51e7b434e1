# Clock latency of housefly_vce against its partitions

# Mean latency of clock pins in one scene, midway between early and late
proc mean_latency {pins scene clock} {
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $scene] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# Clock latency at one scene, midway between early and late: each partition's
# clock pin and its registers behind it, the staging macros' clock pins, and
# the top's registers of each clock
proc report_top_latency {file scene inside} {
  set out [open $file a]
  puts $out "Clock latency in $scene, midway between early and late (ns)"
  puts $out [format "%-28s %6s %8s %8s %8s" sinks count least largest mean]
  set rows {}
  foreach index {0 1 2 3} {
    set pin [get_pins u_part$index/clk]
    lassign [clock_arrival $pin clk $scene] early late
    set mid [expr {($early + $late) / 2}]
    lappend rows [list "u_part$index/clk" [list $mid]]
    lappend rows [list "u_part$index registers" [list [expr {$mid + $inside}]]]
  }
  set macro_pins [get_pins {u_update.u_stage_*.u_macro/A_CLK u_update.u_stage_*.u_macro/A_BIST_CLK}]
  lappend rows [list "staging macro pins" [lmap pin $macro_pins { mean_latency $pin $scene clk }]]
  foreach clock {clk axi_clk} {
    set pins [get_pins -of_objects [get_cells -of_objects [all_registers -clock $clock -edge_triggered -clock_pins]] -filter "name == CLK"]
    set mids {}
    foreach pin $pins {
      if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend mids [mean_latency $pin $scene $clock]
    }
    lappend rows [list "top registers on $clock" $mids]
  }
  foreach row $rows {
    lassign $row name values
    puts $out [format "%-28s %6d %8.3f %8.3f %8.3f" $name [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  puts $out ""
  close $out
}

# Mean clock latency of the partition's registers behind its clock pin, in one
# scene, from the routed partition's own clock report
proc partition_register_latency {report scene} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$scene +registers +\\d+ +\\S+ +\\S+ +\\S+ +\\S+ +(\\S+)\$" $text -> mean]} {
    error "no register latency of $scene in $report"
  }
  return $mean
}

# Clock latency inside a hardened block, from the min and max clock tree paths
# of its clock pin in its Liberty, at the slew that the pin sees: their mean,
# or with "min" the earliest sink's
proc block_clock_latency {liberty pin slew {which mean}} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "no pin $pin in $liberty" }
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp -start $start $pattern $text -> template table]} {
      error "no $kind clock tree path on $pin in $liberty"
    }
    set table [split [string map {" " ""} $table] ,]
    if {$template eq "scalar"} {
      lappend values [lindex $table 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} { error "no template $template in $liberty" }
    set index [split [string map {" " ""} $index] ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set share [expr {($slew - $x0) / ($x1 - $x0)}]
    lappend values [expr {[lindex $table $i-1] + $share * ([lindex $table $i] - [lindex $table $i-1])}]
  }
  if {$which eq "min"} { return [lindex $values 0] }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}
