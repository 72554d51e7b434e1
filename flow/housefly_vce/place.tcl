# Global placement of housefly_vce

source flow/housefly_vce/setup.tcl
read_db $build/4_scan.odb
load_timing

source flow/housefly_vce/routing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

proc flops_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} { error "no flop matches $pattern" }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc pin_x {inst_name pattern} {
  set xs {}
  foreach iterm [[$::block findInst $inst_name] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] ok x
    if {$ok} { lappend xs [microns $x] }
  }
  if {![llength $xs]} { error "no pin $pattern on $inst_name" }
  lsort -real $xs
}

# The rows that reach across x, lowest first. The rows are cut round the
# staging macros, so one height can hold several.
proc rows_across {x} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] <= $x && $x <= [microns [$box xMax]]} { lappend found [list [$box yMin] $row] }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Places a flop on the first free sites of a row at or after x, and fixes it
# there for the placer and every legalization after it.
proc place_on_row {inst row x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set column [expr {int(ceil((round($x * $::dbu) - [$box xMin]) / double($site)))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# Places a bank of flops in rows about a centre, one flop in every second
# site group of a row and one row in every second, so that the placer has room
# for the buffers between them.
proc place_bank {flops centre_x centre_y columns} {
  set flop_width [microns [[[lindex $flops 0] getMaster] getWidth]]
  set bank_rows [expr {int(ceil([llength $flops] / double($columns)))}]
  set left [expr {$centre_x - $columns * $flop_width}]
  set right [expr {$centre_x + $columns * $flop_width}]
  set rows [rows_across $left]
  if {$rows ne [rows_across $right]} { error "the rows at x = $left and $right um differ" }
  set row_height [microns [[[lindex $rows 0] getBBox] dy]]
  set first_row [expr {int(($centre_y - $bank_rows * $row_height - [microns [[[lindex $rows 0] getBBox] yMin]]) / $row_height)}]
  if {$first_row < 0 || $first_row + 2 * $bank_rows > [llength $rows]} { error "the bank does not fit the strip" }
  set index 0
  foreach inst $flops {
    set row [lindex $rows [expr {$first_row + 2 * ($index / $columns)}]]
    place_on_row $inst $row [expr {$left + 2 * ($index % $columns) * $flop_width}]
    incr index
  }
  puts [format "%d flops from x = %.1f um and y = %.1f um, %d rows" [llength $flops] $left \
    [microns [[[lindex $rows $first_row] getBBox] yMin]] $bank_rows]
}

proc middle_of_pins {pattern} {
  set xs [concat {*}[lmap name {u_part0 u_part1 u_part2 u_part3} { pin_x $name $pattern }]]
  expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}
}

set strip [$block getCoreArea]
set strip_middle [microns [expr {([$strip yMin] + [$strip yMax]) / 2}]]

# Tone input registers
# The broadcast leaves these registers for the tone pins of all four
# partitions. A net's box is as long wherever its driver stands inside it, so
# the placer leaves the registers by the west pins, and the broadcast to
# u_part3 then crosses 4.3 mm in the cycle that the partition's budget gives
# to the top. The registers stand instead midway between the westmost and
# the eastmost partition tone pin, in the middle of the strip's height. The
# longest broadcast wire and the wire from the west pins are then each about
# 2.1 mm, and the input's 3.8 ns leaves that wire more than enough time.
place_bank [flops_matching u_tone_in.broadcast_*] [middle_of_pins tone_in_*] $strip_middle 16

# Write registers
# The update unit's write register and its handshake feed the write pins of
# all four partitions and take their coef_wr_ready back through several gates,
# so they stand midway between the westmost and the eastmost write pin, east
# of the tone input registers. The staging macros' read data then crosses the
# strip to them, which a whole cycle from the read register allows.
set write_flops [concat [flops_matching u_update.coef_wr_*] [flops_matching u_update.output_*] \
  [flops_matching u_update.partition_holding*]]
place_bank $write_flops [middle_of_pins coef_wr_*] $strip_middle 16

# Partition reset registers
# Each stands in the strip's top row under its partition's reset pin.
foreach index {0 1 2 3} {
  set inst [flops_matching u_reset_part$index.*]
  if {[llength $inst] != 1} { error "u_reset_part$index holds [llength $inst] flops" }
  set x [lindex [pin_x u_part$index rst_n] 0]
  place_on_row $inst [lindex [rows_across $x] end] $x
}

# Tone input isolation
# Synthesis gives each tone data bit one gate that ANDs it with the valid, and
# the port feeds nothing else. These gates stand in the rows beside their
# pins, up to three to a row, so that in idle cycles only the few microns from
# each pin switch.
set west_x [expr {[microns [$strip xMin]] + 2.0}]
set west_rows [rows_across $west_x]
set row_slots [dict create]
set isolation 0
foreach bterm [$block getBTerms] {
  if {![string match tone_in_data* [$bterm getName]]} continue
  set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} { error "[$bterm getName] feeds [llength $loads] cells, not one gate" }
  set pin_y [microns [[[lindex [$bterm getBPins] 0] getBBox] yCenter]]
  set row_index [lsearch -exact [lmap row $west_rows { expr {[microns [[$row getBBox] yMax]] > $pin_y} }] 1]
  if {$row_index < 0} { error "no row beside [$bterm getName]" }
  dict incr row_slots $row_index
  set slot [dict get $row_slots $row_index]
  place_on_row [lindex $loads 0] [lindex $west_rows $row_index] [expr {$west_x + 3.0 * ($slot - 1)}]
  incr isolation
}
if {$isolation != 224} { error "$isolation tone data gates placed, not 224" }
puts "$isolation tone data gates in [dict size $row_slots] rows"

# Port buffers
# Every port that switches gets its own buffer, placed by the pin.
buffer_ports

global_placement -timing_driven -routability_driven -density 0.6

save_stage 5_global
