# Procedures shared by the layout stages

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# The constraints of the stage's mode, or of each of its modes where the
# stage defines scenes
proc read_constraints {} {
  if {[info exists ::scenes] && [llength $::scenes]} {
    foreach mode $::modes { read_sdc -mode $mode $::sdc_dir/$mode.sdc }
  } else {
    read_sdc $::mode_sdc
  }
}

proc load_timing {} {
  read_constraints
  source $::platform/setRC.tcl
}

# The unit of a pin or port: the first unit instance in its path, past
# generate blocks, or the block instance itself for a pin of a hardened block
proc unit_of {name} {
  set slash [string last / $name]
  if {$slash < 0} { return port }
  set instance [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {(?:^|[.\\])(u_[A-Za-z0-9_]+)(?:\.|$)} $instance -> unit]} { return $unit }
  return top
}

# The worst setup paths with their units, for the RTL engineers: over all
# path groups, then within each group named
proc report_worst_paths {file count groups} {
  set out [open $file w]
  foreach group [concat all $groups] {
    set options [expr {$group eq "all" ? {} : [list -path_group $group]}]
    # With several scenes the same path comes once for each; the worst stays.
    set worst [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack {*}$options] {
      set key [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      set slack [get_property $end slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    set rows [lmap {key slack} $worst { list $slack {*}$key }]
    puts $out [expr {$group eq "all" ? "Every path group" : "Path group $group"}]
    puts $out [format "%8s  %-10s %-10s  %s" slack from to "startpoint -> endpoint"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
      lassign $row slack start finish
      puts $out [format "%8.3f  %-10s %-10s  %s -> %s" $slack [unit_of $start] [unit_of $finish] $start $finish]
    }
    puts $out ""
  }
  close $out
}

# Early and late clock arrival at a pin in one scene, from the timer's own
# report
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Clock pins of the flops, without macros and clock gates
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    lappend pins $pin
  }
  return $pins
}

# Mean midpoint of early and late clock arrival at the flops in one scene
proc mean_register_latency {clock scene} {
  set sum 0.0
  set pins [register_clock_pins]
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $scene] early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Clock insertion in each scene (all by default), for the registers and for
# the macros' clock pins apart: earliest early and latest late arrival, and
# the least, largest and mean midpoint of the two
proc report_clock_insertion {file clock {scenes {}}} {
  if {![llength $scenes]} { set scenes [lmap scene [sta::scenes] { $scene name }] }
  set registers [register_clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin is_clock]} { lappend macro_pins $pin }
    }
  }

  set out [open $file w]
  puts $out [format "%-10s %-11s %6s %8s %8s %8s %8s %8s" scene sinks count earliest latest "mid min" "mid max" "mid mean"]
  foreach scene $scenes {
    foreach {group pins} [list registers $registers "macro pins" $macro_pins] {
      if {![llength $pins]} continue
      set earlies {}
      set lates {}
      set mids {}
      foreach pin $pins {
        lassign [clock_arrival $pin $clock $scene] early late
        lappend earlies $early
        lappend lates $late
        lappend mids [expr {($early + $late) / 2}]
      }
      puts $out [format "%-10s %-11s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $scene $group [llength $pins] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
        [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
        [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Cells that a step added, by master, against the instance names from before
# it; returns their count
proc report_new_cells {file before} {
  set known [dict create]
  foreach name $before { dict set known $name 1 }
  set counts [dict create]
  set total 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    dict incr counts [$master getName]
    incr total
    set area [expr {$area + $cell_area}]
  }
  set out [open $file w]
  dict for {master count} $counts { puts $out [format "%-24s %6d" $master $count] }
  puts $out [format "%-24s %6d  %.1f um2" total $total $area]
  close $out
  puts [exec cat $file]
  return $total
}

# Worst setup and hold slack and the count of failing endpoints in each
# scene, appended to file
proc report_scene_slacks {file} {
  set out [open $file a]
  puts $out [format "%-10s %-6s %9s %8s" scene check worst failing]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      puts $out [format "%-10s %-6s %9.3f %8d" $scene $check [get_property $worst slack] [llength $failing]]
    }
  }
  close $out
}
