# Clock report of the flat design at one corner, sourced by flat_timing.tcl once the design is timed

set spec_insertion 5.1
set spec_window 0.6
set budget_entry 1.8
set budget_entry_spread 0.1
set budget_inside 2.0
set budget_inside_spread 0.32
set budget_top_share 0.23

# Rising arrival of a clock at a pin: early, late and midway between them
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]:\n$text"
  }
  list $early $late [expr {($early + $late) / 2}]
}

# Sinks
# A sink is a flop's clock pin or an SRAM's A_CLK or A_BIST_CLK. Clock gates
# belong to the tree and are left out. Each sink goes to a group by level and
# kind, and is found again through its instance.
set sinks [dict create]
set sink_of [dict create]
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    set group [expr {$owner in $partitions ? "$owner flops" : "top flops"}]
    if {$clock eq "axi_clk"} { set group "top flops on axi_clk" }
    dict lappend sinks $group [list $name {*}[clock_arrival $pin $clock]]
    dict lappend sink_of [get_full_name $cell] $name
  }
}
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [get_pins -of_objects $macro_cells -filter "name == A_CLK || name == A_BIST_CLK"] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  set group [expr {$owner in $partitions ? "$owner SRAM pins" : "top SRAM pins"}]
  dict lappend sinks $group [list $name {*}[clock_arrival $pin clk]]
  dict lappend sink_of [get_full_name [get_cells -of_objects $pin]] $name
}
set mid_of [dict create]
dict for {group rows} $sinks {
  foreach row $rows { dict set mid_of [lindex $row 0] [lindex $row 3] }
}

set core_groups {"top flops" "top SRAM pins"}
foreach partition $partitions { lappend core_groups "$partition flops" "$partition SRAM pins" }
foreach group [concat $core_groups {"top flops on axi_clk"}] {
  if {![dict exists $sinks $group]} { error "no sinks in the group $group" }
}

proc group_line {label rows} {
  set earlies [lmap row $rows { lindex $row 1 }]
  set lates [lmap row $rows { lindex $row 2 }]
  set mids [lmap row $rows { lindex $row 3 }]
  format "%-22s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $label [llength $rows] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
}

# Run and commit
# A run is named by its sign-off folder, with the verdict and the date of its
# report.json.
proc run_line {folder} {
  set report $folder/report.json
  set verdict missing
  if {[file exists $report]} {
    set in [open $report]
    set text [read $in]
    close $in
    if {![regexp -line {^\s*"verdict": "(\w+)",?$} $text -> verdict]} { set verdict unreadable }
    set verdict "$verdict of [clock format [file mtime $report] -format {%Y-%m-%d %H:%M UTC} -gmt 1]"
  }
  format "%s (report.json %s)" [file join [file tail [file dirname $folder]] [file tail $folder]] $verdict
}
if {[catch {
  set commit [exec git -C $root rev-parse HEAD]
  set changes [exec git -C $root status --porcelain]
  append commit [expr {$changes eq "" ? " clean" : " with local changes"}]
}]} {
  set commit "unknown, no git checkout at $root"
}

puts $out "Clock report of housefly_vce, flat, corner $corner (mode $mode)"
puts $out "Partition: sign-off run [run_line $part_out]"
puts $out "Top: sign-off run [run_line $top_out]"
puts $out "Commit: $commit"
puts $out ""
puts $out "Times in ns from the clock's port. The 5% derates pull the early and late"
puts $out "arrivals apart, and mid is midway between them."
puts $out ""

# Insertion by group
set header [format "%-22s %6s %9s %9s %9s %9s %9s" sinks count earliest latest "mid min" "mid max" "mid mean"]
puts $out "Core clock (clk)"
puts $out $header
set core_rows {}
foreach group $core_groups {
  puts $out [group_line $group [dict get $sinks $group]]
  lappend core_rows {*}[dict get $sinks $group]
}
puts $out [group_line "all core sinks" $core_rows]
puts $out ""

# Insertion and window
# Insertion is held to the latest late arrival. The window is the spread of
# the midway arrivals over every core-clock sink of both levels, which is
# the skew that the specification limits.
set latest [lindex [lsort -real -decreasing -index 2 $core_rows] 0]
set by_mid [lsort -real -index 3 $core_rows]
set first [lindex $by_mid 0]
set last [lindex $by_mid end]
set window [expr {[lindex $last 3] - [lindex $first 3]}]
puts $out [format "Insertion: latest late arrival %.3f at %s" [lindex $latest 2] [lindex $latest 0]]
puts $out [format "Window over all core sinks: %.3f, from %.3f at %s to %.3f at %s" \
  $window [lindex $first 3] [lindex $first 0] [lindex $last 3] [lindex $last 0]]
puts $out ""

# Insertion by level
# Every flop and SRAM clock pin, the AXI clock's flops too, with the latest
# late arrival of each level. The full list goes to a file of its own.
set level_groups [list "top, clk" {"top flops" "top SRAM pins"} "top, axi_clk" {"top flops on axi_clk"} \
  "partitions, clk" [lmap group $core_groups { if {[string match "top *" $group]} continue; set group }]]
puts $out "Insertion by level, every flop and SRAM clock pin"
puts $out [format "%-16s %6s %9s %9s %9s %9s  %s" level count earliest latest "mid min" "mid max" "latest sink"]
set every_row {}
foreach {level groups} $level_groups {
  set rows [concat {*}[lmap group $groups { dict get $sinks $group }]]
  lappend every_row {*}$rows
  set level_latest [lindex [lsort -real -decreasing -index 2 $rows] 0]
  puts $out [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f  %s" $level [llength $rows] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] [lindex $level_latest 2] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]] \
    [lindex $level_latest 0]]
}
set every_latest [lindex [lsort -real -decreasing -index 2 $every_row] 0]
puts $out [format "Insertion to every flop and SRAM clock pin: latest late arrival %.3f at %s, over %d sinks" \
  [lindex $every_latest 2] [lindex $every_latest 0] [llength $every_row]]
set sink_list [file rootname $report]_sinks.tsv
set list_out [open $sink_list w]
puts $list_out "# Clock sinks of housefly_vce, flat, corner $corner (mode $mode), arrivals in ns from the clock's port"
puts $list_out "# Partition: sign-off run [run_line $part_out]"
puts $list_out "# Top: sign-off run [run_line $top_out]"
puts $list_out "# Commit: $commit"
puts $list_out [join {sink clock group early late mid} \t]
dict for {group rows} $sinks {
  set clock [expr {$group eq "top flops on axi_clk" ? "axi_clk" : "clk"}]
  foreach row [lsort -index 0 $rows] {
    lassign $row name early late mid
    puts $list_out [join [list $name $clock $group [format %.4f $early] [format %.4f $late] [format %.4f $mid]] \t]
  }
}
close $list_out
puts $out "Every sink with its arrivals: [file tail $sink_list]"
puts $out ""

# Skew on timed paths
# For the worst setup path into every endpoint between two registers, the
# capture register's midway arrival less the launch register's. Paths from or
# to a port or a clock gate have no such pair. An SRAM read may come from
# A_CLK or A_BIST_CLK, and we take the later of the two, as setup does.
proc path_skews {from_clock to_clock} {
  set skews {}
  foreach end [find_timing_paths -path_delay max -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} continue
    set launch_cell [get_full_name [get_cells -of_objects $start]]
    set capture [get_full_name [get_property $end endpoint_clock_pin]]
    if {![dict exists $::sink_of $launch_cell] || ![dict exists $::mid_of $capture]} continue
    set launch ""
    foreach pin [dict get $::sink_of $launch_cell] {
      if {$launch eq "" || [dict get $::mid_of $pin] > [dict get $::mid_of $launch]} { set launch $pin }
    }
    lappend skews [list [expr {[dict get $::mid_of $capture] - [dict get $::mid_of $launch]}] $launch $capture]
  }
  return $skews
}

proc skew_lines {skews} {
  set sorted [lsort -real -index 0 $skews]
  set lines {}
  foreach {label row} [list "capture earliest" [lindex $sorted 0] "capture latest" [lindex $sorted end]] {
    lassign $row skew launch capture
    lappend lines [format "  %-17s %7.3f  %s -> %s" $label $skew $launch $capture]
  }
  return $lines
}

set core_skews [path_skews clk clk]
if {![llength $core_skews]} { error "no register-to-register paths on clk" }
puts $out "Skew on timed paths of clk, capture less launch, over [llength $core_skews] register pairs"
foreach line [skew_lines $core_skews] { puts $out $line }
puts $out ""
puts $out "The timer's own skew report, which adds uncertainty and CRPR and counts"
puts $out "the clock pins of clock gates as captures:"
with_output_to_variable text { report_clock_skew -clock clk -digits 3 }
puts $out [string trim $text]
with_output_to_variable text { report_clock_skew -clock clk -hold -digits 3 }
puts $out [string trim $text]
puts $out ""

# Partitions
# The arrival at a partition pin is read at the top's driver, so the wire
# from the driver to the pin counts inside the partition. The timer finds no
# single arrival at the pin itself once the net inside reaches several cells.
puts $out "Partition entry and insertion inside, midway arrivals"
puts $out [format "%-10s %7s %7s %7s %7s %12s %11s %11s %7s %6s" placement entry late budget margin \
  "inside mean" "inside min" "inside max" spread sinks]
set entries {}
set inside [dict create]
foreach partition $partitions {
  set entry_net [get_nets -of_objects [get_pins $partition/clk]]
  set entry_driver [get_pins -of_objects $entry_net -filter "direction == output"]
  if {[llength $entry_driver] != 1} { error "[get_full_name $entry_net] has [llength $entry_driver] drivers" }
  lassign [clock_arrival $entry_driver clk] early late entry
  lappend entries $entry
  set values [lmap row [concat [dict get $sinks "$partition flops"] [dict get $sinks "$partition SRAM pins"]] {
    expr {[lindex $row 3] - $entry}
  }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set inside $partition [list $mean [expr {$high - $low}]]
  set budget_columns [expr {$corner eq "slow" ? [format "%7.1f %7.3f" $budget_entry [expr {$budget_entry - $entry}]] \
    : [format "%7s %7s" - -]}]
  puts $out [format "%-10s %7.3f %7.3f %s %12.3f %11.3f %11.3f %7.3f %6d" $partition $entry $late $budget_columns \
    $mean $low $high [expr {$high - $low}] [llength $values]]
}
set entry_spread [expr {[tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries]}]
puts $out [format "Entry from %.3f to %.3f, spread over the four placements %.3f" \
  [tcl::mathfunc::min {*}$entries] [tcl::mathfunc::max {*}$entries] $entry_spread]
puts $out [format "Budgets at the slow corner: entry %.1f, the four within %.1f; inside %.1f (mean), spread %.2f; top share of the window %.2f" \
  $budget_entry $budget_entry_spread $budget_inside $budget_inside_spread $budget_top_share]
if {$corner ne "slow"} { puts $out "The budgets hold at the slow corner, and the $corner corner is shown for reference." }
puts $out ""

# AXI clock
# axi_aclk is balanced to clk where the two domains meet, and we hold those
# pairs to the core clock's window, for which the specification gives no
# figure of its own.
puts $out "AXI clock (axi_clk)"
puts $out $header
puts $out [group_line "top flops on axi_clk" [dict get $sinks "top flops on axi_clk"]]
set crossing_skews [concat [path_skews clk axi_clk] [path_skews axi_clk clk]]
if {[llength $crossing_skews]} {
  puts $out "Where the domains meet, capture less launch, over [llength $crossing_skews] register pairs"
  foreach line [skew_lines $crossing_skews] { puts $out $line }
  set crossing_worst [tcl::mathfunc::max {*}[lmap row $crossing_skews { expr {abs([lindex $row 0])} }]]
}
puts $out ""

# Verdict
result "insertion $corner" [expr {[lindex $latest 2] <= $spec_insertion}] \
  [format "latest late arrival %.3f ns at %s, limit %.1f ns" [lindex $latest 2] [lindex $latest 0] $spec_insertion]
result "core clock window $corner" [expr {$window <= $spec_window}] \
  [format "%.3f ns over %d sinks of both levels, limit %.1f ns" $window [llength $core_rows] $spec_window]
if {[info exists crossing_worst]} {
  result "axi_clk against clk $corner" [expr {$crossing_worst <= $spec_window}] \
    [format "largest difference %.3f ns over %d pairs, held to %.1f ns" $crossing_worst [llength $crossing_skews] $spec_window]
} else {
  result "axi_clk against clk $corner" 0 "no register pair between the two clocks was found"
}
if {$corner eq "slow"} {
  foreach partition $partitions entry $entries {
    result "entry $partition" [expr {$entry <= $budget_entry}] [format "%.3f ns, budget %.1f ns" $entry $budget_entry]
  }
  result "entry spread" [expr {$entry_spread <= $budget_entry_spread}] \
    [format "%.3f ns over the four placements, budget %.1f ns" $entry_spread $budget_entry_spread]
  foreach partition $partitions {
    lassign [dict get $inside $partition] mean spread
    result "inside $partition" [expr {$mean <= $budget_inside}] [format "mean %.3f ns, budget %.1f ns" $mean $budget_inside]
    result "inside spread $partition" [expr {$spread <= $budget_inside_spread}] \
      [format "%.3f ns, budget %.2f ns" $spread $budget_inside_spread]
  }

  # The top's share of the window is what remains once the widest partition's
  # own spread is taken out: the entry spread, and the top's sinks beyond the
  # partitions' range on either side.
  set widest [tcl::mathfunc::max {*}[lmap partition $partitions { lindex [dict get $inside $partition] 1 }]]
  set top_share [expr {$window - $widest}]
  result "top share of the window" [expr {$top_share <= $budget_top_share}] \
    [format "%.3f ns (window %.3f less the partition's spread %.3f), budget %.2f ns" $top_share $window $widest $budget_top_share]
}
