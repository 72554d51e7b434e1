# Hand-off views of housefly_vce timed against the top's sign-off figures in one mode at one corner

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set corner_name $::env(VIEWS_CORNER_NAME)
set report $::env(VIEWS_REPORT)
set label "$mode $corner"

set passed 0
set failed 0
set verdicts {}
proc result {name ok detail} {
  incr ::[expr {$ok ? "passed" : "failed"}]
  lappend ::verdicts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# The verdicts close the report, and its last line tells that the run ended.
proc finish {{row {}}} {
  set out [open $::report w]
  if {$row ne ""} { puts $out "row $row" }
  lappend ::verdicts "$::passed passed, $::failed failed"
  puts $out [join $::verdicts \n]
  close $out
  puts [join $::verdicts \n]
  exit [expr {$::failed ? 1 : 0}]
}

# Handed files
set partition_lef $views/vce_partition/vce_partition.lef
set partition_lib $views/vce_partition/vce_partition_$corner.lib
set netlist $views/housefly_vce/final.v
set parasitics $views/housefly_vce/$corner_name.spef
set constraints $views/housefly_vce/${mode}_$corner.sdc
set missing [lmap file [list $partition_lef $partition_lib $netlist $parasitics $constraints] {
  if {[file exists $file] && [file size $file] > 0} continue
  set file
}]
if {[llength $missing]} {
  result "files $label" 0 "missing or empty: [join $missing {, }]"
  finish
}
result "files $label" 1 "partition LEF and Liberty, top netlist, SPEF and SDC"

# Sign-off figures
set figures [dict create]
set in [open $::env(VIEWS_FIGURES)]
foreach line [split [read -nonewline $in] \n] {
  lassign [split $line \t] name value
  dict set figures $name $value
}
close $in

# Design
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_lef $partition_lef
foreach liberty $::env(VIEWS_LIBS) { read_liberty $liberty }
read_liberty $partition_lib
read_verilog $netlist
link_design housefly_vce
read_sdc $constraints
read_spef $parasitics

# Abstract against timing view
set master [[ord::get_db] findMaster vce_partition]
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]]
# The timer lists a bus as well as its bits, and the abstract has the bits.
set lib_pins [lsort [lmap pin [get_lib_pins vce_partition_$corner/vce_partition/*] {
  set pin_name [get_property $pin name]
  if {[llength [lsearch -all -glob $lef_pins "$pin_name\\\[*"]]} continue
  set pin_name
}]]
set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
result "abstract and Liberty $label" [expr {[llength $lef_pins] && ![llength $only_lef] && ![llength $only_lib]}] \
  [format "%d signal pins in the LEF, %d in the Liberty, %d only in the LEF, %d only in the Liberty" \
    [llength $lef_pins] [llength $lib_pins] [llength $only_lef] [llength $only_lib]]

# Clocks
set partitions [get_cells -filter "ref_name == vce_partition" *]
set unclocked [lmap pin [get_pins -of_objects $partitions -filter "name == clk"] {
  if {[llength [get_property $pin clocks]]} continue
  get_full_name $pin
}]
result "clocks $label" [expr {[llength [all_clocks]] && [llength $partitions] == 4 && ![llength $unclocked]}] \
  [format "%d clocks (%s), %d partitions, unclocked partition pins: %s" [llength [all_clocks]] \
    [join [lmap clock [all_clocks] { get_property $clock name }] ", "] [llength $partitions] \
    [expr {[llength $unclocked] ? [join $unclocked ", "] : "none"}]]

# Slack
# Sign-off times the top on the partition's Liberty too, in this timer, so
# the abstraction costs nothing here. What remains is the reference register
# of the port delays, which the hand-off SDC takes from the router's timer:
# at the slow corner it names a flop 0.24 ps off the one sign-off's session
# picks, which moves the worst hold by that much. One picosecond is four times
# that, and under the 2.6 ps of the top's worst hold at the fast corner. The
# slow corner's SDC read at the fast corner moves that hold by 7.9 ps.
set tolerance 0.001
set row [format "%-6s %-6s" $mode $corner]
foreach {check delay} {setup max hold min} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  set slack [worst_slack -$delay]
  set signoff [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
  if {![string is double -strict $signoff]} {
    result "$check $label" 0 "sign-off figure $key is $signoff in report.json"
    append row [format " %14s %14s %10s" $signoff - -]
  } elseif {![string is double -strict $slack] || abs($slack) > 1e6} {
    result "$check $label" 0 "no constrained path in the views, sign-off [format %.6f $signoff] ns"
    append row [format " %14.6f %14s %10s" $signoff none -]
  } else {
    set difference [expr {$slack - $signoff}]
    result "$check $label" [expr {abs($difference) <= $tolerance}] \
      [format "views %.6f ns, sign-off %.6f ns, difference %+.6f ns, tolerance %.3f ns" $slack $signoff $difference $tolerance]
    append row [format " %14.6f %14.6f %+10.6f" $signoff $slack $difference]
  }
}
finish $row
