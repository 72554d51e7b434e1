# Floorplan of vce_partition: outline, rows, macro stack and pins

source flow/vce_partition/setup.tcl

foreach lef $lefs { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Macros, by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} { lappend macros [$inst getName] $inst }
}
if {[dict size $macros] != 4} { error "expected four $sram instances, found [dict keys $macros]" }
set master [[dict get $macros [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macro_area [expr {[dict size $macros] * $macro_width * $macro_height}]

# Outline
# Frozen at RTL freeze. The width makes cells and macros fill 54% of the core,
# with the standard-cell area of the routed partition (scan, clock tree and
# repair included). The height is the one at which four partitions side by
# side over the top's strip make a 2:1 die (derived in the specification,
# section Floorplan).
set die_height 2090.34
set cell_area 313479.0
set utilization 0.54
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macro stack
# The four macros stand one above the other in the middle of the core, all R0,
# so that each pin edge faces the band of read and write registers below it.
# The delta banks come first above the lanes and the base table last.
# Between two macros, 60 um of rows hold the upper macro's read register and
# port logic, so with both halos the macros stand 100 um apart.
set halo 20.0
set band 60.0
set core_top [expr {$margin_y + $core_height}]
set macro_x [snap [expr {($die_width - $macro_width) / 2}] $site_width]
set macro_top [expr {$core_top - $halo}]
set macro_y {}
foreach name {u_base.u_macro u_delta2.u_macro u_delta1.u_macro u_delta0.u_macro} {
  if {![dict exists $macros $name]} { error "no macro instance $name" }
  set y [expr {$margin_y + [snap [expr {$macro_top - $macro_height - $margin_y}] $row_height]}]
  place_macro -macro_name $name -location [list $macro_x $y] -orientation R0 -exact
  dict set macro_y $name $y
  set macro_top [expr {$y - 2 * $halo - $band}]
}

# Read registers
# Each bit of a wrapper's read register sits under its own A_DOUT pin, just
# below the macro's halo, and the select register under A_MEN. The macro's
# data come 7.27 ns after the clock, so the wire to the register must stay
# short. Left to the placer, some bits were drawn up to 900 um towards the
# collar and the decompressor. Even bits take the upper row and odd bits the
# one below, as the pins are 11.24 um apart and the scan flop is 18.24 um wide.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z0-9]+)\.read_data_q\[([0-9]+)\]} $name -> wrapper bit]} {
    dict set registers $wrapper A_DOUT\[$bit\] [list $inst [expr {$bit % 2}]]
  } elseif {[regexp {^(u_[a-z0-9]+)\.bist_sel_q} $name -> wrapper]} {
    dict set registers $wrapper A_MEN [list $inst 2]
  }
}
foreach name [dict keys $macro_y] {
  set wrapper [lindex [split $name .] 0]
  if {![dict exists $registers $wrapper] || [dict size [dict get $registers $wrapper]] != 65} {
    error "$wrapper: expected 64 read register bits and a select register"
  }
  set macro [$block findInst $name]
  set first_row [expr {int(([dict get $macro_y $name] - $halo - $margin_y) / $row_height) - 1}]
  dict for {pin placement} [dict get $registers $wrapper] {
    lassign $placement inst row_down
    set box [[$macro findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set row [expr {$first_row - $row_down}]
    set x [expr {$margin_x + [snap [expr {$pin_x - $width / 2 - $margin_x}] $site_width]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($margin_y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# Rows are cut to leave the halo free of cells on every side of each macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Every pin is on the south edge. Tone inputs fill the west part, outputs the
# east part, and the clock sits at the middle with the test and BIST pins on
# its west and the write port on its east. Neighbouring pins alternate
# between Metal2 and Metal4.
proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    lappend ports {*}[lsort -dictionary $found]
  }
  return $ports
}

proc place_pin_span {ports from to} {
  set pitch [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {round(($from + ($index + 0.5) * $pitch) / 0.48) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $port -layer $layer -location [list $x 0.5] -pin_size {0.2 1.0}
    incr index
  }
}

set middle [expr {$die_width / 2}]
place_pin_span [ports_matching {tone_in_data* tone_in_index* tone_in_valid}] \
  $margin_x [expr {0.41 * $die_width}]
place_pin_span [ports_matching {rst_n mbist_* test_mode scan_en scan_in* scan_out*}] \
  [expr {0.42 * $die_width}] [expr {$middle - 4}]
place_pin -pin_name clk -layer Metal4 -location [list [expr {round($middle / 0.48) * 0.48}] 0.5] -pin_size {0.2 1.0}
place_pin_span [ports_matching {coef_wr_*}] [expr {$middle + 4}] [expr {0.78 * $die_width}]
place_pin_span [ports_matching {tone_out_valid tone_out_data*}] \
  [expr {0.79 * $die_width}] [expr {$die_width - $margin_x}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { error "port [$bterm getName] has no pin" }
}

puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]

save_stage 2_floorplan
