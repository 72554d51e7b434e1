# Floorplan and scan targets of vce_partition or housefly_vce, placed or routed

# Targets
# Housefly-VCE specification, sections Floorplan (Macros, Partition outline,
# Die and strip) and Scan, and the hold buffer limit of Clock distribution.
set spec_utilization 0.54
set spec_halo 20.0
set spec_channel 40.0
set spec_aspect 2.0
set spec_aspect_tolerance 0.01
set spec_chain_length 600
set spec_partition_chains 8
set spec_top_chains 4
set spec_hold_buffer_share 0.10

# The specification puts the partition clock pin "at the middle" and the top
# clock ports "at the south-west corner" without a distance. We allow 2% of
# the partition width and 100 um.
set middle_reach_share 0.02
set corner_reach 100.0

# Utilization floor at placement
# Cells added after placement come from hold repair (at most the
# specification's share of the final cell area) and from the clock tree and
# the repair after it, for which we allow as much again. So the placed cells
# must be at least 80% of the cell area that meets the target in this core.
set growth_after_placement [expr {2 * $spec_hold_buffer_share}]

set level $::env(CHECK_LEVEL)
set flow $::env(CHECK_FLOW)

# A placed layout, or a routed one whose wires are read as well
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed routed}} { error "CHECK_STAGE must be placed or routed, not $stage" }

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc clean {name} { string map {\\ {}} $name }

# A count, with the first few names
proc listing {items} {
  if {![llength $items]} { return 0 }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} { lappend shown ... }
  return "[llength $items] ([join $shown {, }])"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A numeric "set NAME VALUE" line of a flow script
proc flow_setting {file name} {
  if {![regexp -line "^\\s*set\\s+$name\\s+(\[-+0-9.eE\]+)\\s*$" [read_text $file] -> value] \
      || ![string is double -strict $value]} {
    error "$file has no numeric setting $name"
  }
  return $value
}

# Upper ends of every set_routing_layers range and -top_routing_layer option
# in the level's flow scripts, as {file kind layer}
proc routing_layer_ends {folder} {
  set ends {}
  foreach file [lsort [glob -directory $folder *.tcl]] {
    set text [read_text $file]
    foreach {line options} [regexp -all -line -inline {^\s*set_routing_layers\s+(.*)$} $text] {
      foreach {option range} $options {
        if {![regexp {^-(signal|clock)$} $option -> kind] || ![regexp {^\S+-(\S+)$} $range -> top]} {
          error "$file: cannot parse '$line'"
        }
        lappend ends [list [file tail $file] $kind $top]
      }
    }
    foreach {line top} [regexp -all -line -inline {^[^#]*-top_routing_layer\s+(\S+)} $text] {
      lappend ends [list [file tail $file] signal $top]
    }
  }
  if {![llength $ends]} { error "no set_routing_layers in $folder" }
  return $ends
}

proc routing_level {layer} {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} { error "no layer $layer in the technology" }
  $found getRoutingLevel
}

# Cell kinds
proc is_flop {master} {
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

proc signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

# A buffer or inverter: one input, one output, no clock
proc is_repeater {master} {
  expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL"
        && [llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}
}

proc output_net {inst} {
  [$inst findITerm [[lindex [signal_mterms [$inst getMaster] OUTPUT] 0] getName]] getNet
}

# What a net reaches through repeaters: {instance pin} of the pins named
# in pins, and {port NAME} of scan output ports
proc reached {net pins {depth 0}} {
  if {$net eq "NULL" || $depth > 64} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in $pins} {
      lappend found [list [clean [$inst getName]] $pin]
    } elseif {[is_repeater [$inst getMaster]]} {
      lappend found {*}[reached [output_net $inst] $pins [expr {$depth + 1}]]
    }
  }
  return $found
}

# The clock port behind a clock pin, back through repeaters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm [[lindex [signal_mterms $master INPUT] 0] getName]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain list rows "chain position instance", as chain -> instances in order
proc read_chains {file} {
  set channel [open $file]
  set chains {}
  set row 0
  while {[gets $channel line] >= 0} {
    incr row
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields chain position name
    if {[llength $fields] != 3 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
      close $channel
      error "$file:$row: cannot parse '$line'"
    }
    set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $length} {
      close $channel
      error "$file:$row: chain $chain has position $position where $length comes next"
    }
    dict lappend chains $chain $name
  }
  close $channel
  if {![dict size $chains]} { error "$file lists no chain" }
  return $chains
}

# Chains against the netlist
# Each chain must run from scan_in[c] through its listed flops, SCD to Q,
# to scan_out[c], on flops of one clock port, and every flop but those in
# exempt must be on exactly one chain.
proc check_chains {chains count exempt} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} { dict set flops [clean [$inst getName]] $inst }
  }

  set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
  result "chain count" [expr {[dict size $chains] == $count}] \
    "[dict size $chains] chains, $count expected"
  set long {}
  dict for {chain names} $chains {
    if {[llength $names] > $::spec_chain_length} { lappend long $chain }
  }
  result "chain length" [expr {![llength $long]}] \
    "lengths [join $lengths { }], at most $::spec_chain_length[expr {[llength $long] ? ", over on [join $long { }]" : ""}]"

  set seen {}
  set unknown {}
  set twice {}
  dict for {chain names} $chains {
    foreach name $names {
      if {![dict exists $flops $name]} { lappend unknown $name }
      if {[dict exists $seen $name]} { lappend twice $name }
      dict set seen $name $chain
    }
  }
  set missing {}
  set listed_exempt {}
  foreach name [dict keys $flops] {
    if {$name in $exempt} {
      if {[dict exists $seen $name]} { lappend listed_exempt $name }
    } elseif {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  result "chain coverage" [expr {![llength $unknown] && ![llength $twice] && ![llength $missing]}] \
    "[dict size $flops] flops, [dict size $seen] on chains, [llength $exempt] exempt; not flops: [listing $unknown], twice: [listing $twice], on none: [listing $missing]"
  if {[llength $exempt]} {
    result "synchronizer first stages" [expr {![llength $listed_exempt]}] \
      "[join $exempt {, }], on chains: [listing $listed_exempt]"
  }

  set broken {}
  set mixed {}
  set domains {}
  dict for {chain names} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      lappend broken "$chain: no scan port"
      continue
    }
    set net [$in_port getNet]
    set whole 1
    foreach name $names {
      set sinks [reached $net SCD]
      if {$sinks ne [list [list $name SCD]]} {
        set what [expr {[llength $sinks] ? [join [lmap sink $sinks { join $sink / }] { and }] : "nothing"}]
        lappend broken "$chain: [expr {$net eq "NULL" ? "open" : [clean [$net getName]]}] reaches $what, not $name/SCD"
        set whole 0
        break
      }
      set net [[[dict get $flops $name] findITerm Q] getNet]
    }
    set end [reached $net SCD]
    if {$whole && $end ne [list [list port "scan_out\[$chain\]"]]} {
      set what [expr {[llength $end] ? [join [lmap sink $end { join $sink / }] { and }] : "nothing"}]
      lappend broken "$chain: last flop reaches $what, not scan_out\[$chain\]"
    }

    set clocks {}
    foreach name $names {
      if {![dict exists $flops $name]} continue
      set source [clock_source [[dict get $flops $name] findITerm CLK]]
      dict incr clocks [expr {$source eq "" ? "no port" : $source}]
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks "no port"]} { lappend mixed "$chain: $clocks" }
    lappend domains {*}[dict keys $clocks]
  }
  result "chain wiring" [expr {![llength $broken]}] \
    "[dict size $chains] chains traced from scan_in to scan_out[expr {[llength $broken] ? ", broken: [listing $broken]" : ""}]"
  result "chain clocks" [expr {![llength $mixed]}] \
    "one clock port a chain ([join [lsort -unique $domains] {, }])[expr {[llength $mixed] ? ", mixed: [listing $mixed]" : ""}]"
}

proc check_routing_layers {folder expected} {
  set wrong {}
  set signal_ends {}
  set files {}
  foreach end [routing_layer_ends $folder] {
    lassign $end file kind top
    lappend files $file
    if {$kind eq "signal"} {
      lappend signal_ends $top
      if {$top ne $expected} { lappend wrong "$file -signal to $top" }
    } elseif {[routing_level $top] > [routing_level $expected]} {
      lappend wrong "$file -clock to $top"
    }
  }
  if {![llength $signal_ends]} { lappend wrong "no -signal range" }
  result "routing layers" [expr {![llength $wrong]}] \
    "signal layers end at [join [lsort -unique $signal_ends] {, }] in [join [lsort -unique $files] {, }], $expected expected[expr {[llength $wrong] ? ", wrong: [listing $wrong]" : ""}]"
}

# Layers of the routed signal wires, read from the NETS section of a DEF
proc check_routed_layers {def expected} {
  set channel [open $def]
  set layers [dict create]
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(\S+)} $line] { dict incr layers $layer }
    }
  }
  close $channel
  set wrong {}
  foreach layer [dict keys $layers] {
    if {[routing_level $layer] > [routing_level $expected]} { lappend wrong $layer }
  }
  set used [lsort -command {apply {{a b} { expr {[routing_level $a] - [routing_level $b]} }}} [dict keys $layers]]
  result "routed layers" [expr {$in_nets && [dict size $layers] && ![llength $wrong]}] \
    "signal wires on [join $used {, }], up to $expected[expr {[llength $wrong] ? ", above it: [join $wrong {, }]" : ""}]"
}

# Keep-outs
# No cell and no row may come within keep_out um of a block, given as a dict
# of name -> instance.
proc check_keep_outs {blocks keep_out} {
  set block [ord::get_db_block]
  set reach [expr {round($keep_out * $::dbu)}]
  set inside {}
  set rows_inside {}
  dict for {name macro} $blocks {
    set box [$macro getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x_max && [$cell xMax] > $x_min && [$cell yMin] < $y_max && [$cell yMax] > $y_min} {
        lappend inside [clean [$inst getName]]
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x_max && [$row_box xMax] > $x_min && [$row_box yMin] < $y_max && [$row_box yMax] > $y_min} {
        lappend rows_inside [$row getName]
      }
    }
  }
  result "halo keep-out" [expr {[dict size $blocks] && ![llength $inside] && ![llength $rows_inside]}] \
    "[dict size $blocks] blocks, cells within $keep_out um of one: [listing $inside], rows: [listing $rows_inside]"
}

# Pins
proc pin_box {bterm} {
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend bterms $bterm }
  }
  return $bterms
}

proc on_edge {bterm edge} {
  lassign [pin_box $bterm] x_min y_min x_max y_max
  lassign $::die die_x_min die_y_min die_x_max die_y_max
  switch $edge {
    south { expr {$y_min == $die_y_min} }
    west { expr {$x_min == $die_x_min} }
    east { expr {$x_max == $die_x_max} }
  }
}

proc centre_x {bterm} {
  lassign [pin_box $bterm] x_min y_min x_max y_max
  microns [expr {($x_min + $x_max) / 2.0}]
}

proc centre_y {bterm} {
  lassign [pin_box $bterm] x_min y_min x_max y_max
  microns [expr {($y_min + $y_max) / 2.0}]
}

# Layout
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set die_width [microns [$die_box dx]]
set die_height [microns [$die_box dy]]
set chains [read_chains $::env(CHECK_CHAINS)]

puts [format "%s, die %.2f x %.2f um" [$block getName] $die_width $die_height]

if {$level eq "partition"} {

  # Utilization
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  # Fill and decap cells, if any, are not counted as cell area.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set final_cells [expr {$spec_utilization * $core_area - $macro_area}]
  set floor [expr {($final_cells * (1 - $growth_after_placement) + $macro_area) / $core_area}]
  result utilization [expr {$utilization > $floor && $utilization < $spec_utilization}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.2f%% to %.2f%%" \
      [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $floor}] [expr {100 * $spec_utilization}]]
  set flow_utilization [flow_setting $flow/floorplan.tcl utilization]
  result "utilization setting" [expr {abs($flow_utilization - $spec_utilization) < 1e-9}] \
    "floorplan.tcl sizes the core for $flow_utilization, $spec_utilization expected"

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [clean [$inst getName]] $inst }
  }
  set names [lsort [dict keys $macros]]
  set expected {u_base.u_macro u_delta0.u_macro u_delta1.u_macro u_delta2.u_macro}
  result macros [expr {$names eq $expected}] "[join $names {, }]"
  set turned {}
  dict for {name inst} $macros {
    if {[$inst getOrient] ne "R0"} { lappend turned "$name [$inst getOrient]" }
  }
  result "macro orientation" [expr {![llength $turned]}] \
    "[dict size $macros] macros, not R0: [listing $turned]"
  set stack [lsort -command {apply {{a b} {
    expr {[[[dict get $::macros $a] getBBox] yMin] - [[[dict get $::macros $b] getBBox] yMin]}
  }}} $names]
  set shared {}
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    if {[[[dict get $macros $lower] getBBox] yMax] > [[[dict get $macros $upper] getBBox] yMin]} {
      lappend shared "$lower and $upper"
    }
  }
  result "macro stack" [expr {![llength $shared] && [lindex $stack 0] eq "u_delta0.u_macro" && [lindex $stack end] eq "u_base.u_macro"}] \
    "south to north [join $stack {, }][expr {[llength $shared] ? "; sharing rows: [join $shared {, }]" : ""}]"

  # Keep-outs
  set halo [flow_setting $flow/floorplan.tcl halo]
  result "halo setting" [expr {$halo >= $spec_halo}] "floorplan.tcl halo $halo um, at least $spec_halo um"
  check_keep_outs $macros [expr {max($halo, $spec_halo)}]

  # Pins
  set middle [expr {$die_width / 2}]
  set off_south {}
  set tone_in_east {}
  set tone_out_west {}
  set pins 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    incr pins
    if {![on_edge $bterm south]} { lappend off_south $name }
    if {[string match tone_in_* $name] && [centre_x $bterm] >= $middle} { lappend tone_in_east $name }
    if {[string match tone_out_* $name] && [centre_x $bterm] <= $middle} { lappend tone_out_west $name }
  }
  result "pins south" [expr {![llength $off_south]}] "$pins signal pins, off the south edge: [listing $off_south]"
  result "tone pin sides" [expr {![llength $tone_in_east] && ![llength $tone_out_west]}] \
    "tone inputs east of the middle: [listing $tone_in_east], tone outputs west of it: [listing $tone_out_west]"
  set clock [$block findBTerm clk]
  if {$clock eq "NULL"} { error "no clk port" }
  set offset [expr {[centre_x $clock] - $middle}]
  result "clock pin" [expr {abs($offset) <= $middle_reach_share * $die_width}] \
    [format "clk %.2f um from the middle, at most %.2f um" $offset [expr {$middle_reach_share * $die_width}]]

  # Supply pins
  set supply_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict incr supply_layers "[$bterm getName] [[$box getTechLayer] getName]" }
    }
  }
  set supply_ok [expr {[dict size $supply_layers] > 0}]
  foreach key [dict keys $supply_layers] {
    if {[lindex $key 1] ne "TopMetal1"} { set supply_ok 0 }
  }
  result "supply pins" $supply_ok "shapes by net and layer: $supply_layers"

  check_routing_layers $flow Metal5
  if {$stage eq "routed"} { check_routed_layers $::env(CHECK_DEF) Metal5 }
  check_chains $chains $spec_partition_chains {}

} elseif {$level eq "top"} {

  # Partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vce_partition"} { lappend partitions $inst }
  }
  set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
  set names [lmap inst $partitions { clean [$inst getName] }]
  set orients [lsort -unique [lmap inst $partitions { $inst getOrient }]]
  set rows [lsort -unique [lmap inst $partitions { [$inst getBBox] yMin }]]
  result partitions [expr {[llength $partitions] == 4 && $orients eq "R0" && [llength $rows] == 1}] \
    "west to east [join $names {, }], orientations $orients, [llength $rows] row(s)"
  set channels {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  set channel_ok [expr {[llength $channels] == 3}]
  foreach channel $channels {
    if {$channel <= 0 || $channel > $spec_channel} { set channel_ok 0 }
  }
  result channels $channel_ok "[join [lmap channel $channels { format %.2f $channel }] {, }] um, at most $spec_channel um"

  # Outline
  set aspect [expr {$die_width / $die_height}]
  result "die aspect" [expr {abs($aspect / $spec_aspect - 1) <= $spec_aspect_tolerance}] \
    [format "%.4f, %.1f within %.0f%%" $aspect $spec_aspect [expr {100 * $spec_aspect_tolerance}]]

  # Keep-outs
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set blocks [clean [$inst getName]] $inst }
  }
  check_keep_outs $blocks [flow_setting $flow/floorplan.tcl halo]

  # Pins
  set wrong_edge {}
  set pins 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    incr pins
    if {[string match tone_in_* $name]} {
      set edge west
    } elseif {[string match tone_out_* $name]} {
      set edge east
    } else {
      set edge south
    }
    if {![on_edge $bterm $edge]} { lappend wrong_edge "$name off $edge" }
  }
  result "pin edges" [expr {![llength $wrong_edge]}] \
    "$pins signal pins, tone_in west, tone_out east, the rest south, wrong: [listing $wrong_edge]"
  set far {}
  set positions {}
  foreach name {clk axi_aclk} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no $name port" }
    set x [centre_x $bterm]
    set y [centre_y $bterm]
    lappend positions [format "%s at (%.2f, %.2f)" $name $x $y]
    if {$x > [microns [lindex $die 0]] + $corner_reach || $y > [microns [lindex $die 1]] + $corner_reach} { lappend far $name }
  }
  result "clock ports" [expr {![llength $far]}] "[join $positions {, }] um, within $corner_reach um of the south-west corner"

  # Synchronizer first stages, the flops whose D pin a raw reset port reaches
  set first_stages {}
  foreach port {rst_n axi_aresetn} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no $port port" }
    set stages [lmap sink [reached [$bterm getNet] D] { lindex $sink 0 }]
    if {[llength $stages] != 1} { error "$port reaches [llength $stages] flop D pins, one expected: $stages" }
    lappend first_stages {*}$stages
  }

  check_routing_layers $flow TopMetal2
  if {$stage eq "routed"} { check_routed_layers $::env(CHECK_DEF) TopMetal2 }
  check_chains $chains $spec_top_chains $first_stages

} else {
  error "CHECK_LEVEL must be partition or top, not $level"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
