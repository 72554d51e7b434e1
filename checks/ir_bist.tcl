# Static IR drop of vce_partition while BIST tests each macro in turn

set database $::env(IR_BIST_DB)
set parasitics $::env(IR_BIST_SPEF)
set limit $::env(IR_BIST_LIMIT)
set folder $::env(IR_BIST_OUT)
set out [open $folder/ir_bist.rpt w]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib]
set technology $platform/lef/sg13g2_tech.lef
set macros {u_delta0 u_delta1 u_delta2 u_base}
set rails {VDD VSS}
set supply 1.20
set frequency 105.984
set logic_activity 0.05

set passed 0
set failed 0
set verdicts {}

proc say {line} {
  puts $::out $line
  puts $line
}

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
  foreach line $::verdicts { say $line }
  close $::out
  exit [expr {$::failed ? 1 : 0}]
}

proc fail_all {reason} {
  result "SPEF annotation" 0 "not run, $reason"
  foreach rail $::rails { result "grid $rail" 0 "not run, $reason" }
  foreach macro $::macros {
    foreach rail $::rails { result "$macro $rail" 0 "not run, $reason" }
  }
  finish
}

proc milliwatts {watts} { format "%.2f mW" [expr {$watts * 1e3}] }
proc millivolts {volts} { format "%.2f mV" [expr {$volts * 1e3}] }

say "BIST IR drop of vce_partition at the typical corner ($supply V, 25 C), clk at $frequency MHz"
say "These figures are estimates: power and drop rest on the typical Liberty views alone."
say "Logic and gated clocks: $logic_activity transitions per cycle, duty 0.5. The clock tree before the gates: the clock's rate."
say ""

# Inputs
foreach file [concat $libraries [list $technology $database $parasitics]] {
  if {![file readable $file]} { fail_all "$file is missing" }
}
if {[catch {
  foreach library $libraries { read_liberty $library }
  read_db $database
  create_clock -name clk -period [expr {1e3 / $frequency}] [get_ports clk]
  read_spef $parasitics
} message]} {
  fail_all "the inputs did not load ($message)"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Nets of the SPEF
# Each line must have a form that the SPEF standard gives for its section, so
# a damaged or cut file fails here rather than leaving nets bare.
proc spef_nets {file} {
  set follows {
    *NAME_MAP {header}
    *PORTS {header *NAME_MAP}
    *POWER_NETS {header *NAME_MAP *PORTS}
    *GROUND_NETS {header *NAME_MAP *PORTS *POWER_NETS}
    *D_NET {header *NAME_MAP *PORTS *POWER_NETS *GROUND_NETS *END}
    *CONN {*D_NET}
    *CAP {*D_NET *CONN}
    *RES {*CAP}
    *END {*CONN *CAP *RES}
  }
  set forms {
    header {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)( |$)}
    *NAME_MAP {^\*[0-9]+ \S+$}
    *PORTS {^\S+ [IOB]( |$)}
    *POWER_NETS {^\S+$}
    *GROUND_NETS {^\S+$}
    *CONN {^\*[PI] \S+ [IOB]( |$)}
    *CAP {^[0-9]+ \S+( \S+)? [-+0-9.eE]+$}
    *RES {^[0-9]+ \S+ \S+ [-+0-9.eE]+$}
  }
  set names [dict create]
  set nets [dict create]
  set section header
  set number 0
  set channel [open $file]
  try {
    while {[gets $channel line] >= 0} {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match //* $line]} { continue }
      set words [split $line]
      set key [lindex $words 0]
      if {[dict exists $follows $key]} {
        set known [expr {$section in [dict get $follows $key]}]
        set section $key
      } else {
        set known [expr {[dict exists $forms $section] && [regexp [dict get $forms $section] $line]}]
      }
      if {$known && $key eq "*D_NET"} {
        set known [regexp {^\*D_NET (\S+) [-+0-9.eE]+$} $line -> name]
        if {[string index $name 0] eq "*"} {
          set known [dict exists $names $name]
          if {$known} { set name [dict get $names $name] }
        }
        dict set nets [string map {\\ {}} $name] 1
      } elseif {$known && $section eq "*NAME_MAP" && $key ne "*NAME_MAP"} {
        dict set names $key [lindex $words 1]
      }
      if {!$known} { error "line $number of the SPEF has no known form ([string range $line 0 59])" }
    }
    if {$section ne "*END"} { error "the SPEF ends inside a net or holds none" }
  } finally {
    close $channel
  }
  return $nets
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { return 1 }
  }
  return 0
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

# The timer's own count adds the nets whose sections miss a pin.
proc partly_annotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {^Found [0-9]+ unannotated drivers\.\nFound ([0-9]+) partially unannotated drivers\.$} [string trim $text] -> count]} {
    error "unexpected annotation report: [string range [string trim $text] 0 99]"
  }
  return $count
}

if {[catch {
  set annotated [spef_nets $parasitics]
  set loaded 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![has_load $net]} { continue }
    incr loaded
    set name [$net getName]
    if {![dict exists $annotated [string map {\\ {}} $name]]} { lappend missing $name }
    dict unset annotated [string map {\\ {}} $name]
  }
  set partial [partly_annotated]
} message]} {
  result "SPEF annotation" 0 $message
} else {
  set foreign [dict keys $annotated]
  set detail "[expr {$loaded - [llength $missing]}] of $loaded signal nets with a load in the SPEF, $partial drivers annotated in part"
  if {[llength $missing]} { append detail ", missing [first_names $missing]" }
  if {[llength $foreign]} { append detail ", [llength $foreign] nets of the SPEF are not in the layout ([first_names $foreign])" }
  result "SPEF annotation" [expr {$loaded > 0 && [llength $missing] == 0 && $partial == 0 && [llength $foreign] == 0}] $detail
}

# Grid resistances
# The routed database keeps the wire values that the flow's set_layer_rc wrote
# into its technology (Metal1 at ten times its sheet resistance, the cuts at a
# tenth of theirs). The grid takes the technology LEF's values instead.
proc lef_resistances {file} {
  set values [dict create]
  set layer ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [lindex [split $line #] 0]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([-+0-9.eE]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $channel
  return $values
}

if {[catch { set resistances [lef_resistances $technology] } message]} {
  fail_all "the technology LEF did not load ($message)"
}
dict for {name ohms} $resistances {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} { $layer setResistance $ohms }
}

# Grid wires
# The analysis gives every pin of a rail a voltage, also one that no grid wire
# reaches, so each pin must touch a shape of its net on its own layer.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]

proc grid_shapes {net} {
  set shapes [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        set layer [[$part getTechLayer] getName]
        set rect [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        for {set x [expr {[$part xMin] / $::tile}]} {$x <= [$part xMax] / $::tile} {incr x} {
          for {set y [expr {[$part yMin] / $::tile}]} {$y <= [$part yMax] / $::tile} {incr y} {
            dict lappend shapes "$layer $x $y" $rect
          }
        }
      }
    }
  }
  return $shapes
}

proc touches {shapes layer rect} {
  lassign $rect left bottom right top
  for {set x [expr {$left / $::tile}]} {$x <= $right / $::tile} {incr x} {
    for {set y [expr {$bottom / $::tile}]} {$y <= $top / $::tile} {incr y} {
      if {![dict exists $shapes "$layer $x $y"]} { continue }
      foreach shape [dict get $shapes "$layer $x $y"] {
        lassign $shape x0 y0 x1 y1
        if {$x0 <= $right && $left <= $x1 && $y0 <= $top && $bottom <= $y1} { return 1 }
      }
    }
  }
  return 0
}

proc pins_off_grid {net shapes} {
  set off {}
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    set transform [$instance getTransform]
    set reached 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} { continue }
        set rect [$box getBox]
        $transform apply $rect
        if {[touches $shapes [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
          set reached 1
          break
        }
      }
      if {$reached} { break }
    }
    if {!$reached} { lappend off "[$instance getName]/[[$iterm getMTerm] getName]" }
  }
  return $off
}

set used {}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    result "grid $rail" 0 "the layout has no grid wires for $rail"
    continue
  }
  if {[catch {
    set shapes [grid_shapes $net]
    set off [pins_off_grid $net $shapes]
  } message]} {
    result "grid $rail" 0 "the wires did not load ($message)"
    continue
  }
  set layers [lsort -unique [lmap key [dict keys $shapes] { lindex $key 0 }]]
  lappend used {*}$layers
  set bare {}
  foreach layer $layers {
    if {![dict exists $resistances $layer] || [dict get $resistances $layer] <= 0} { lappend bare $layer }
  }
  set pins [llength [$net getITerms]]
  set detail "[expr {$pins - [llength $off]}] of $pins pins on the grid's wires, [llength $layers] layers with resistances from [file tail $technology]"
  if {[llength $bare]} { append detail ", no resistance for [join $bare {, }]" }
  if {[llength $off]} { append detail ", off the grid [first_names $off]" }
  result "grid $rail" [expr {$pins > 0 && [llength $off] == 0 && [llength $bare] == 0}] $detail
}
set values {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name in $used && [dict exists $resistances $name]} { lappend values "$name [dict get $resistances $name]" }
}
say "Grid resistances from [file tail $technology], ohms per square or per cut: [join $values {, }]"
say ""

# Sources
# Each rail is held at the TopMetal1 pins of the partition, tiled with squares
# as wide as a strap.
proc write_sources {rail file} {
  set micron [expr {double([$::block getDbUnitsPerMicron])}]
  set volts [expr {$rail eq "VDD" ? $::supply : 0.0}]
  set count 0
  set channel [open $file w]
  foreach terminal [[$::block findNet $rail] getBTerms] {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
        set width [expr {min([$box getDX], [$box getDY]) / $micron}]
        set upright [expr {[$box getDY] > [$box getDX]}]
        set start [expr {($upright ? [$box yMin] : [$box xMin]) / $micron + $width / 2}]
        set end [expr {($upright ? [$box yMax] : [$box xMax]) / $micron - $width / 2}]
        set across [expr {($upright ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / (2 * $micron)}]
        for {set along $start} {$along <= $end} {set along [expr {$along + $width}]} {
          set point [expr {$upright ? [list $across $along] : [list $along $across]}]
          puts $channel [format "%.3f, %.3f, %.3f, %.2f" {*}$point $width $volts]
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

foreach rail $rails {
  if {[$block findNet $rail] eq "NULL" || [write_sources $rail $folder/$rail.vsrc] == 0} {
    fail_all "$rail has no TopMetal1 pin"
  }
}

# Logic activity
# The timer keeps the clock tree up to the clock gates at the clock's rate,
# whatever is set there. The gated branches take the logic's rate, because
# every gate serves the tone or update path, which BIST holds still.
set logic [get_cells -filter "ref_name != $sram" *]
set_power_activity -input -activity $logic_activity -duty 0.5
set_power_activity -pins [get_pins -of_objects $logic -filter "direction == output"] -activity $logic_activity -duty 0.5

# Macro activity
# March C- makes ten accesses per word, five of them writes. The two-access
# elements (eight cycles of ten) alternate read and write, and the collar sends
# the expected data on reads, so A_BIST_WEN and every A_BIST_DIN bit change in
# those cycles. The count advances six times per word, so address bit k changes
# 0.6 / 2^k times per cycle. A_DOUT changes only between elements.
set write_activity 0.8
set data_activity 0.8
set read_data_activity [expr {5.0 / 10240}]

proc pins {pattern activity duty} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} { error "no pin $pattern" }
  set_power_activity -pins $found -activity $activity -duty $duty
}

proc set_macro_activity {macro tested} {
  set name $macro.u_macro

  # functional port, shut while BIST runs
  foreach port {A_MEN A_WEN A_ADDR* A_DIN*} { pins $name/$port 0 0 }
  foreach port {A_REN A_DLY A_BM* A_BIST_BM*} { pins $name/$port 0 1 }

  # shared BIST bus
  for {set bit 0} {$bit < 10} {incr bit} {
    pins "$name/A_BIST_ADDR\[$bit\]" [expr {0.6 / (1 << $bit)}] 0.5
  }
  pins $name/A_BIST_DIN* $::data_activity 0.5

  if {$tested} {
    pins $name/A_BIST_EN 0 1
    pins $name/A_BIST_MEN 0 1
    pins $name/A_BIST_WEN $::write_activity 0.5
    # The timer takes the pins of a power condition as independent, while
    # A_BIST_REN is the inverse of A_BIST_WEN. With REN held high, half the
    # cycles cost a read and half the datasheet's read-and-write access, 3.5%
    # above March C-'s mix of reads and writes.
    pins $name/A_BIST_REN $::write_activity 1
    pins $name/A_DOUT* $::read_data_activity 0.5
  } else {
    foreach port {A_BIST_EN A_BIST_MEN A_BIST_WEN} { pins $name/$port 0 0 }
    pins $name/A_BIST_REN 0 1
    pins $name/A_DOUT* 0 0.5
  }
}

# Power by instance and in total, in watts
proc macro_powers {} {
  sta::redirect_string_begin
  report_power -instances [get_cells [lmap macro $::macros { string cat $macro .u_macro }]] -digits 6 -format json
  set text [sta::redirect_string_end]
  set powers [dict create]
  foreach line [split $text \n] {
    regexp {"name": "([^".]+)} $line -> macro
    if {[regexp {"total": ([-+0-9.eE]+)} $line -> total]} { dict set powers $macro $total }
  }
  if {[dict size $powers] != [llength $::macros]} { error "report_power gave [dict size $powers] macros" }
  return $powers
}

proc design_power {} {
  sta::redirect_string_begin
  report_power -digits 6 -format json
  set text [sta::redirect_string_end]
  if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.eE]+)} $text -> total]} { error "no total in report_power" }
  return $total
}

# Worst drop of a rail in volts, as the analysis reports it
proc worst_drop {rail voltages} {
  utl::teeStringBegin
  set status [catch { analyze_power_grid -net $rail -vsrc $::folder/$rail.vsrc -voltage_file $voltages } message]
  set text [utl::teeStringEnd]
  if {$status} { error $message }
  if {![regexp {Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V} $text -> drop]} { error "no worst drop in the report" }
  return $drop
}

# Worst pin of the rail and worst drop at the macro's pins, from the voltage file
proc worst_places {rail voltages macro} {
  set reference [expr {$rail eq "VDD" ? $::supply : 0.0}]
  set worst {- 0 0 -1}
  set at_macro -1
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance - - x y volts
    set drop [expr {abs($reference - $volts)}]
    if {$drop > [lindex $worst 3]} { set worst [list $instance $x $y $drop] }
    if {$instance eq "$macro.u_macro" && $drop > $at_macro} { set at_macro $drop }
  }
  close $channel
  if {$at_macro < 0} { error "$macro.u_macro is not in $voltages" }
  return [list {*}$worst $at_macro]
}

# Cases
set rows {}
foreach tested $macros {
  if {[catch {
    foreach macro $macros { set_macro_activity $macro [expr {$macro eq $tested}] }
    set powers [macro_powers]
    set total [design_power]
  } message]} {
    foreach rail $rails { result "$tested $rail" 0 "no power figures ($message)" }
    continue
  }
  set macro_total [tcl::mathop::+ {*}[dict values $powers]]
  set row [list $tested [milliwatts [dict get $powers $tested]] [milliwatts $macro_total] [milliwatts $total]]

  foreach rail $rails {
    set voltages $folder/${tested}_$rail.csv
    if {[catch {
      set drop [worst_drop $rail $voltages]
      lassign [worst_places $rail $voltages $tested] instance x y - at_macro
    } message]} {
      result "$tested $rail" 0 "the analysis failed ($message)"
      lappend row - -
      continue
    }
    set percent [expr {100.0 * $drop / $supply}]
    result "$tested $rail" [expr {$percent <= $limit}] [format "worst drop %.3f%% (%s) at %s (%s, %s), limit %s%%" \
      $percent [millivolts $drop] $instance $x $y $limit]
    lappend row [format "%.3f%%" $percent] [millivolts $at_macro]
  }
  lappend rows $row
}

set layout "%-9s %10s %10s %10s %8s %10s %8s %10s"
say [format $layout "" "macro" "four" "" "VDD" "VDD at" "VSS" "VSS at"]
say [format $layout "tested" "power" "macros" "partition" "drop" "the macro" "drop" "the macro"]
foreach row $rows { say [format $layout {*}$row] }
say ""
finish
