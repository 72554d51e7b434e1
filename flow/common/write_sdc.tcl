# Hand-off SDC of one level in one mode at one corner, and its readback

set root [file normalize [file join [file dirname [info script]] ../..]]
set step $::env(SDC_STEP)
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set handed $::env(SDC_OUT)
set work $::env(SDC_WORK)
set name ${mode}_$corner

# Design
foreach liberty $::env(SDC_LIBS) { read_liberty $liberty }
read_verilog $::env(SDC_NETLIST)
link_design $level

# Constraint records
# Every constraint command that the SDC runs is noted as one line for each
# object that it names, so that the file read back can be compared with the
# original command by command. Values take write_sdc's four decimals, and a
# reference pin counts only as present.
set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_input_delay set_output_delay
  set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_load set_driving_cell set_input_transition set_max_fanout set_max_capacitance set_max_transition
}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set value_options {
  -clock -reference_pin -name -period -waveform -from -to -through -rise_from -rise_to -fall_from -fall_to
  -rise_through -fall_through -lib_cell -library -pin -from_pin -comment -corner -source -master_clock
  -divide_by -multiply_by -edges -edge_shift -group -input_transition_rise -input_transition_fall
}
set records {}
set recording 0

proc object_names {objects} {
  set names {}
  foreach item $objects {
    foreach object $item {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
        lappend names [expr {$type eq "Clock" ? [get_property $object name] : [get_full_name $object]}]
      } elseif {[string is double -strict $object]} {
        lappend names [format %.4f $object]
      } else {
        lappend names $object
      }
    }
  }
  lsort -unique $names
}

proc note_command {command arguments} {
  set flags {}
  set options {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $::value_options} {
      set value [lindex $arguments [incr index]]
      if {$word eq "-reference_pin"} { set value pin }
      lappend options [list [string range $word 1 end] [object_names $value]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      if {$word ne "-add_delay"} { lappend flags [string range $word 1 end] }
    } else {
      lappend values $word
    }
  }

  # write_sdc spells out defaults that the mode files leave out: the waveform
  # of a clock at half its period and a driving cell's zero input transition.
  set period [lsearch -inline -index 0 $options period]
  set waveform [lsearch -inline -index 0 $options waveform]
  if {[llength $period] && [llength $waveform] &&
      [lindex $waveform 1] eq [list [format %.4f 0] [format %.4f [expr {[lindex $period 1 0] / 2}]]]} {
    set options [lsearch -all -inline -not -index 0 $options waveform]
  }
  foreach option {input_transition_rise input_transition_fall} {
    set options [lsearch -all -inline -not -exact $options [list $option [format %.4f 0]]]
  }
  set flags [lsearch -all -inline -not -exact $flags pin_load]

  # The last word names the objects, but for exceptions, which name theirs by
  # option. Without -min or -max a port delay sets both, and a derate without
  # a kind derates cells and nets.
  set objects {{}}
  if {$command in $::exceptions} {
    foreach option {from to through} {
      set names [lsearch -inline -index 0 $options $option]
      if {![llength $names]} continue
      set options [lsearch -all -inline -not -index 0 $options $option]
      set objects [concat {*}[lmap object $objects { lmap item [lindex $names 1] { concat $object [list $option=$item] } }]]
    }
  } elseif {[llength $values] > ($command in {set_case_analysis set_timing_derate set_load set_max_fanout
      set_max_capacitance set_max_transition set_clock_uncertainty set_input_delay set_output_delay
      set_input_transition set_clock_latency set_clock_transition} ? 1 : 0)} {
    set objects [lmap item [object_names [lindex $values end]] { list $item }]
    set values [lrange $values 0 end-1]
  }
  set variants [list $flags]
  if {$command in {set_input_delay set_output_delay} && "min" ni $flags && "max" ni $flags} {
    set variants [list [concat $flags min] [concat $flags max]]
  }
  if {$command eq "set_timing_derate" && ![llength [lsearch -all -inline -regexp $flags {^(cell_delay|net_delay|cell_check)$}]]} {
    set variants [list [concat $flags cell_delay] [concat $flags net_delay]]
  }
  set values [object_names $values]
  foreach variant $variants {
    foreach object $objects {
      lappend ::records [join [list $command [lsort $variant] [lsort $options] $values $object] " | "]
    }
  }
}

foreach command $recorded {
  rename ::sta::$command ::sta::recorded_$command
  proc ::sta::$command {args} [format {
    if {$::recording} { note_command %1$s $args }
    uplevel 1 [list ::sta::recorded_%1$s {*}$args]
  } $command]
  namespace eval :: [list namespace import -force ::sta::$command]
}

proc read_parasitics {} { read_spef $::env(SDC_SPEF) }

proc worst {delay} {
  set slack [worst_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return none }
  format %.6f $slack
}

proc write_lines {file lines} {
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
}

proc read_lines {file} {
  set in [open $file]
  set text [read -nonewline $in]
  close $in
  split $text \n
}

# Writing
# The mode's files are read as sign-off reads them, from the project's root
# on the extracted layout with the clock tree built, and the timer writes the
# constraints it holds. Port delays count from the mean clock arrival at the
# registers, which the sign-off procedures give as a reference register pin
# chosen at the session's corner, so each corner gets a file of its own. The
# pins are set again to those of the sign-off run, since this session can
# choose others.
if {$step eq "write"} {
  read_parasitics
  cd $root
  set ::clock_tree_built 1
  set recording 1
  foreach file $::env(SDC_FILES) { read_sdc $file }
  set_propagated_clock [all_clocks]
  set recording 0
  source $root/flow/common/port_references.tcl
  puts [use_signoff_references $::env(SDC_REFERENCES)]
  read_parasitics

  write_lines $work/$name.original.records [lsort -unique $records]
  write_lines $work/$name.original.slack [list [worst max] [worst min]]

  # The writer's own lines (SDC_DROP) give way to the project's header.
  write_sdc $handed.tmp
  set lines [concat [list "# $::env(SDC_HEADER)" \
    "# Port delays count from the clock arrival at the register pin that -reference_pin names, the register that sign-off timed as nearest the mean arrival at this corner."] \
    [lsearch -all -inline -not -regexp [read_lines $handed.tmp] $::env(SDC_DROP)]]
  write_lines $handed $lines
  file delete $handed.tmp
  exit
}

# Readback
# A fresh session reads the handed file alone.
set passed 0
set failed 0
set verdicts {}
proc result {label ok detail} {
  incr ::[expr {$ok ? "passed" : "failed"}]
  lappend ::verdicts "[expr {$ok ? "PASS" : "FAIL"}] $label: $detail"
}

set text [join [read_lines $handed] \n]
set recording 1
read_sdc $handed
set recording 0
read_parasitics
set label "$level $name"

# Text
set header [lindex [split $text \n] 0]
result "$label header" [expr {[string match "# *sign-off run*commit *" $header]}] $header
set strays {}
if {[regexp -line {^\s*source\M} $text]} { lappend strays "a source command" }
if {[regexp -line -- $::env(SDC_DROP) $text]} { lappend strays "a line of the writer's own" }
foreach pattern [list /opt/signoff $root [file normalize $::env(SDC_BUILD)] {(^|[\s\{\["])/[A-Za-z]}] {
  if {[regexp -line -- [expr {[string match /* $pattern] ? "***=$pattern" : $pattern}] $text]} { lappend strays "'$pattern'" }
}
result "$label stands alone" [expr {![llength $strays]}] [expr {[llength $strays] ? "found [join $strays {, }]" : "no source, no writer's line, no installation or build path"}]

# Constraints
set original [read_lines $work/$name.original.records]
set records [lsort -unique $records]
set missing {}
set extra {}
foreach record $original { if {[lsearch -exact -sorted $records $record] < 0} { lappend missing $record } }
foreach record $records { if {[lsearch -exact -sorted $original $record] < 0} { lappend extra $record } }
proc count {records pattern} { llength [lsearch -all -regexp $records $pattern] }
set summary [format "%d clocks, %d port delays, %d case analysis, %d exceptions, %d in all" \
  [count $records {^create(_generated)?_clock }] [count $records {^set_(input|output)_delay }] \
  [count $records {^set_case_analysis }] [count $records "^([join $exceptions |]) "] [llength $records]]
set kinds [list clocks {^create(_generated)?_clock } "port delays" {^set_(input|output)_delay } \
  "case analysis" {^set_case_analysis } exceptions "^([join $exceptions |]) "]
lappend kinds other "^(?!create_clock |create_generated_clock |set_input_delay |set_output_delay |set_case_analysis |[join $exceptions { |}] )"
foreach {kind pattern} $kinds {
  set lost [lsearch -all -inline -regexp $missing $pattern]
  set added [lsearch -all -inline -regexp $extra $pattern]
  set missing [lsearch -all -inline -not -regexp $missing $pattern]
  set extra [lsearch -all -inline -not -regexp $extra $pattern]
  set found [count $records $pattern]
  set detail "[count $original $pattern] in the original, $found read back"
  if {[llength $lost]} { append detail ", missing: [join [lrange $lost 0 4] {; }]" }
  if {[llength $added]} { append detail ", not in the original: [join [lrange $added 0 4] {; }]" }
  result "$label $kind" [expr {![llength $lost] && ![llength $added] && ($found > 0 || $kind ni {clocks "port delays"})}] $detail
}

# Slack
# The file is written with four decimals, which hold every value of the mode
# files exactly, so the readback must give the same slack to a picosecond's
# hundredth.
set tolerance 0.00001
lassign [read_lines $work/$name.original.slack] original_setup original_hold
foreach {check delay original_slack} [list setup max $original_setup hold min $original_hold] {
  set slack [worst $delay]
  set ok [expr {[string is double -strict $slack] && [string is double -strict $original_slack] &&
    abs($slack - $original_slack) <= $tolerance}]
  result "$label $check" $ok "read back $slack ns, original $original_slack ns"
}

lappend verdicts $summary "$passed passed, $failed failed"
write_lines $work/$name.check.rpt $verdicts
puts [join $verdicts \n]
exit [expr {$failed ? 1 : 0}]
