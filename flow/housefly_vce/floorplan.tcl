# Floorplan of housefly_vce: outline, partitions, staging macros, rows and pins

source flow/housefly_vce/setup.tcl

foreach lef $lefs { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set track_y 0.42

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc microns {value} { expr {$value / double($::dbu)} }

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
  }
  lsort -dictionary $names
}

# Blocks by master
set partitions [instances_of $partition]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "expected u_part0 .. u_part3 of $partition, found $partitions"
}
set stage_macros [instances_of $sram]
foreach name {u_update.u_stage_addr.u_macro u_update.u_stage_data.u_macro} {
  if {$name ni $stage_macros} { error "no $sram instance $name, found $stage_macros" }
}
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [microns [$sram_master getWidth]]

# Outline
# The partitions stand side by side over the strip that holds the top's own
# logic. The die is a 2:1 rectangle. Its width follows from the row of
# partitions and its height from the width, unless the strip would then be
# lower than strip_min, in which case the strip sets the height (with one track
# to spare for the partitions' snap to the track grid).
set channel 30.0
set edge_margin 20.0
set strip_min 400.0
set row_width [expr {4 * $partition_width + 3 * $channel}]
set die_height [snap_up [expr {max(($row_width + 2 * $edge_margin) / 2, $partition_height + $edge_margin + $strip_min + $track_y)}] 1.0]
set die_width [expr {2 * $die_height}]
set side_margin [expr {($die_width - $row_width) / 2}]

set partition_y [snap [expr {$die_height - $edge_margin - $partition_height}] $track_y]
set strip_height $partition_y
if {$strip_height < $strip_min} { error "strip of $strip_height um is lower than $strip_min um" }

# Core
# The floorplan starts with a core over the whole die, so that the partitions
# can be placed. Once they are, the core shrinks to the strip, so that rows,
# the core grid's lower layers and every top cell stay below the partitions and
# the channels between them stay plain.
set halo 10.0
set core_x [expr {20 * $site_width}]
set core_y [expr {3 * $row_height}]
set core_right [expr {$core_x + [snap [expr {$die_width - 2 * $core_x}] $site_width]}]
set core_top [expr {$core_y + [snap [expr {$die_height - 2 * $core_y}] $row_height]}]
set strip_top [expr {$core_y + [snap [expr {$partition_y - $halo - $core_y}] $row_height]}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# All four are R0, west to east, with their tops edge_margin below the die's
# north edge and their south edges, which carry every pin, on the strip. The
# offsets sit on the site and track grid, so the partitions' pins line up with
# the top's Metal2 and Metal4 tracks.
set index 0
foreach name $partitions {
  set x [snap [expr {$side_margin + $index * ($partition_width + $channel)}] $site_width]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Staging macros
# Both stand on the strip's floor in the west part of the die, away from the
# middle, where the broadcast to the east and the gather from the west run
# side by side. They are flipped (MX) so that their pin edges face up into the
# register band. The address queue is the western one, and the data queue
# lies nearer the update logic and its pins.
set west_band 220.0
set stage_gap 20.0
set stage_x [snap $west_band $site_width]
foreach name {u_update.u_stage_addr.u_macro u_update.u_stage_data.u_macro} {
  place_macro -macro_name $name -location [list $stage_x $core_y] -orientation MX -exact
  [$block findInst $name] setPlacementStatus FIRM
  set stage_x [snap_up [expr {$stage_x + $sram_width + $stage_gap}] $site_width]
}
set stage_east [expr {$stage_x - $stage_gap}]

# Keep-outs
# Rows are cut to leave a halo free of cells round every block. The pieces
# left in the channels and beside the partitions are narrower than row_min and
# go too, and the core is then the strip alone.
set row_min 40.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min
$block setCoreArea [odb::Rect [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($strip_top * $dbu)}]]

# Pins
# Tone inputs enter on the lower part of the west edge and the precoded outputs
# leave on the lower part of the east edge, both within the strip. The clocks
# and resets enter at the south-west corner. The update stream, the register
# port and the top's test pins are on the south edge, east of the staging
# macros. Each partition's scan ports lie under its own scan pins where that
# stretch of the edge is free, and else in the band west of the staging
# macros. Neighbouring pins alternate between two layers.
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

proc place_pin_span {ports edge from to layers} {
  set pitch [expr {($to - $from) / [llength $ports]}]
  if {$pitch < 1.0} { error "pins $from .. $to on the $edge edge are [format %.2f $pitch] um apart" }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { place_pin -pin_name $port -layer $layer -pin_size {0.2 1.0} \
                -location [list [expr {round($along / 0.48) * 0.48}] 0.5] }
      west { place_pin -pin_name $port -layer $layer -pin_size {1.0 0.2} \
               -location [list 0.5 [expr {round($along / 0.42) * 0.42}]] }
      east { place_pin -pin_name $port -layer $layer -pin_size {1.0 0.2} \
               -location [list [expr {$::die_width - 0.5}] [expr {round($along / 0.42) * 0.42}]] }
    }
    incr index
  }
}

set across {Metal3 Metal5}
set upright {Metal2 Metal4}
set strip_low [expr {$core_y + 20.0}]
set strip_high [expr {$partition_y - 20.0}]

place_pin_span [ports_matching {tone_in_ready tone_in_valid tone_in_data*}] west $strip_low $strip_high $across
place_pin_span [ports_matching {tone_out_valid tone_out_data*}] east $strip_low $strip_high $across
place_pin_span [ports_matching {clk axi_aclk rst_n axi_aresetn}] south 12.0 36.0 $upright

set test_ports [ports_matching {scan_en test_mode}]
foreach chain {32 33 34 35} { lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
set south_x [expr {$stage_east + $halo + 10.0}]
foreach ports [list [ports_matching {upd_*}] [ports_matching {s_axi_*}] $test_ports] {
  set span [expr {2.0 * [llength $ports]}]
  place_pin_span $ports south $south_x [expr {$south_x + $span}] $upright
  set south_x [expr {$south_x + $span + 10.0}]
}

# Each partition's scan window is the stretch of its south edge with scan pins.
set scan_low inf
set scan_high -inf
foreach mterm [$partition_master getMTerms] {
  if {![string match scan_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set scan_low [expr {min($scan_low, [microns [$box xMin]])}]
  set scan_high [expr {max($scan_high, [microns [$box xMax]])}]
}
set west_slot 50.0
foreach name $partitions {
  set p [string range $name end end]
  set chains {}
  for {set chain [expr {8 * $p}]} {$chain < 8 * $p + 8} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set x [lindex [[$block findInst $name] getLocation] 0]
  set from [expr {[microns $x] + $scan_low}]
  set to [expr {max($from + 2.0 * [llength $chains], [microns $x] + $scan_high)}]
  if {$to > $west_band - $halo && $from < $south_x} {
    set from $west_slot
    set to [expr {$from + 2.0 * [llength $chains]}]
    set west_slot [expr {$to + 10.0}]
  }
  place_pin_span $chains south $from $to $upright
}
if {$west_slot > $west_band - $halo} { error "scan pins west of the staging macros run to $west_slot um" }

set gaps {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend gaps [format %.2f [microns [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]]
}
puts [format "die %.2f x %.2f um, strip %.2f um, side margins %.2f um, channels %s um" \
  $die_width $die_height $strip_height $side_margin [join $gaps {, }]]
foreach name [concat $partitions $stage_macros] {
  set box [[$block findInst $name] getBBox]
  puts [format "%-32s %10.2f %10.2f %10.2f %10.2f %s" $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [[$block findInst $name] getOrient]]
}

save_stage 2_floorplan
