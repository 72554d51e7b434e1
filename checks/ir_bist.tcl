# Static IR drop of vce_partition while BIST tests each macro in turn

set database $::env(IR_BIST_DB)
set parasitics $::env(IR_BIST_SPEF)
set limit $::env(IR_BIST_LIMIT)
set folder $::env(IR_BIST_OUT)
set out [open $folder/ir_bist.rpt w]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib]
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
foreach file [concat $libraries [list $database $parasitics]] {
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
