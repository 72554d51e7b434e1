# Partition port budgets in every placement, sourced by flat_timing.tcl after the clock report

# Each budget counts from the mean clock arrival at the partition's own flops,
# as its constraints do. For a partition input the top's share is the latest
# arrival at the pin after that mean, and its hold figure the earliest. For a
# partition output the top's share is the period less the time from that mean
# to the latest required arrival at the pin, and its hold figure the latest
# time from the mean at which the top still needs the old value. An input's
# hold figure must not fall below its minimum delay, and an output's must not
# rise above it.
set period 9.435
set port_groups {
  broadcast in  5.19 0.0 {tone_in_valid tone_in_index* tone_in_data*}
  gather    out 5.19 0.05 {tone_out_valid tone_out_data*}
  write     in  4.72 0.0 {coef_wr_valid coef_wr_addr* coef_wr_data* mbist_start rst_n}
  status    out 4.72 0.0 {coef_wr_ready mbist_done mbist_fail*}
}

# The arrival and required time where the worst path through a partition pin
# crosses the boundary. A module pin is no point of a flat path, so an input
# is taken at the first cell pin inside the partition and an output at the
# first cell pin outside it, the wire between counting for the top.
proc boundary_times {pin delay partition direction} {
  set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
  if {![llength $ends]} { return {} }
  set inside 0
  foreach point [get_property [lindex $ends 0] points] {
    set now [string match $partition/* [get_full_name [get_property $point pin]]]
    if {($direction eq "in" && $now) || ($direction eq "out" && $inside && !$now)} {
      return [list [get_property $point arrival] [get_property $point required]]
    }
    set inside $now
  }
  error "the path through [get_full_name $pin] does not cross the boundary of $partition"
}

puts $out "Partition port budgets, from the mean clock arrival at the partition's flops"
puts $out [format "%-10s %-10s %4s %7s %8s %11s %8s %6s" placement group dir mean budget "top share" hold pins]
set budget_rows {}
foreach partition $partitions {
  set flop_mids [lmap row [dict get $sinks "$partition flops"] { lindex $row 3 }]
  set mean [expr {[tcl::mathop::+ {*}$flop_mids] / [llength $flop_mids]}]
  foreach {group direction budget hold_budget patterns} $port_groups {
    set pins [get_pins [lmap pattern $patterns { format %s/%s $partition $pattern }]]
    set shares {}
    set holds {}
    foreach pin $pins {
      set late [boundary_times $pin max $partition $direction]
      set early [boundary_times $pin min $partition $direction]
      if {![llength $late] || ![llength $early]} continue
      if {$direction eq "in"} {
        lappend shares [expr {[lindex $late 0] - $mean}]
        lappend holds [expr {[lindex $early 0] - $mean}]
      } else {
        lappend shares [expr {$period + $mean - [lindex $late 1]}]
        lappend holds [expr {[lindex $early 1] - $mean}]
      }
    }
    if {![llength $shares]} {
      result "budget $group $partition $corner" 0 "no timed path through its pins"
      continue
    }
    set share [tcl::mathfunc::max {*}$shares]
    set hold [expr {$direction eq "in" ? [tcl::mathfunc::min {*}$holds] : [tcl::mathfunc::max {*}$holds]}]
    puts $out [format "%-10s %-10s %4s %7.3f %8.2f %11.3f %8.3f %6d" $partition $group $direction $mean $budget \
      $share $hold [llength $shares]]
    set hold_met [expr {$direction eq "in" ? $hold >= $hold_budget : $hold <= $hold_budget}]
    result "budget $group $partition $corner" [expr {$share <= $budget && $hold_met}] \
      [format "top share %.3f ns of %.2f ns, hold figure %+.3f ns against %+.2f ns, over %d pins" \
        $share $budget $hold $hold_budget [llength $shares]]
  }
}
puts $out ""
