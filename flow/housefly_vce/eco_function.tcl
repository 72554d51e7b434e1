# Function ECO of the routed housefly_vce: the FULL_SCALE register of release 1.3
# Release 1.3.2 lays the top out again, so this stands outside the build and runs at commit c0594d7.

source flow/housefly_vce/setup.tcl
source flow/housefly_vce/scan.tcl
read_db $::env(ECO_BASE)
set clock_tree_built 1
load_timing
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source flow/housefly_vce/routing.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $build/reports/12_function.log w]
proc note {text} {
  puts $text
  puts $::log $text
}

# Release 1.2 as it stands
# Every instance of the base with its master and place, to check at the end
# that none moved or went, and to tell resized ones.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets [dict create]
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

# Fillers make room, and the router keeps the wires of every net that the
# edits leave alone. The plain fillers go while the new cells find their
# places, and those that no new cell covers come back as they were, under
# their own names. The decap cells that the router set beside its diodes stay.
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set base_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_masters} continue
  lappend base_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
global_route -start_incremental

# Registers by their RTL name, without the escapes and the suffix that
# synthesis gives the cell
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name in the base" }
  dict get $::registers $name
}
proc register_q {name} {
  [[register $name] findITerm Q] getNet
}

proc um {value} { expr {$value / double($::dbu)} }
proc place_of {inst} { lmap value [centre $inst] { um $value } }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Nets whose pins change, for the router
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# New cells and their wanted places
set targets [dict create]
set new_index 0
proc new_cell {master name place} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "could not create $name ($master)" }
  dict set ::targets $name $place
  return $cell
}
proc new_net {{name {}}} {
  if {$name eq ""} { set name "full_scale_net_[incr ::new_index]" }
  odb::dbNet_create $::block $name
}

# A gate of the glue, with its inputs as {pin net ..}; returns its output net.
proc glue {master inputs place} {
  set cell [new_cell $master "full_scale_glue_[incr ::new_index]" $place]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  set output [new_net]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $output
}

# Connects a register's D pin to the output of the glue in front of it. The
# old D net stays as the glue's input.
proc insert_before_d {inst net} {
  set d [$inst findITerm D]
  touch [$d getNet]
  $d disconnect
  $d connect $net
}

# AND of a word against a constant, as NOR gates over the zero bits and an
# AND tree over the rest
proc word_match {nets value place} {
  set terms {}
  set zeros {}
  set bit 0
  foreach net $nets {
    if {($value >> $bit) & 1} { lappend terms $net } else { lappend zeros $net }
    incr bit
  }
  while {[llength $zeros]} {
    set group [lrange $zeros 0 3]
    set zeros [lrange $zeros 4 end]
    set inputs {}
    foreach pin {A B C D} net $group { if {$net ne ""} { lappend inputs $pin $net } }
    set master [expr {[llength $group] == 1 ? "sg13g2_inv_1" : "sg13g2_nor[llength $group]_1"}]
    lappend terms [glue $master $inputs $place]
  }
  while {[llength $terms] > 1} {
    set group [lrange $terms 0 3]
    set terms [lrange $terms 4 end]
    set inputs {}
    foreach pin {A B C D} net $group { if {$net ne ""} { lappend inputs $pin $net } }
    lappend terms [glue sg13g2_and[llength $group]_1 $inputs $place]
  }
  lindex $terms 0
}

# The net behind an input port's buffer, which the register file reads
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} { return [[$cell findITerm X] getNet] }
  }
  return $net
}

# Changed netlist
# The new registers and their cone of logic come from the synthesized netlist
# of release 1.3. Instance names in the DEF keep the escapes of brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string trimleft $name \\]
}
set netlist_cells [dict create]
set channel [open $::env(ECO_NETLIST)]
set text [read $channel]
close $channel
foreach {all master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)} $pins] {
    lappend connections $pin $net
  }
  dict set netlist_cells $name [list $master $connections]
}
unset text
set netlist_driver [dict create]
dict for {name cell} $netlist_cells {
  lassign $cell master connections
  set lib_master [[ord::get_db] findMaster $master]
  foreach {pin net} $connections {
    if {[[$lib_master findMTerm $pin] getIoType] eq "OUTPUT"} { dict set netlist_driver $net $name }
  }
}
proc netlist_is_register {name} {
  expr {[[[ord::get_db] findMaster [lindex [dict get $::netlist_cells $name] 0]] findMTerm CLK] ne "NULL"}
}
proc netlist_pin {name pin} {
  dict get [lindex [dict get $::netlist_cells $name] 1] $pin
}

set new_registers {}
dict for {name cell} $netlist_cells {
  if {[string match {\\u_full_scale.*} $name] && [netlist_is_register $name]} { lappend new_registers $name }
}
set new_registers [lsort -dictionary $new_registers]
note "new registers: [llength $new_registers]"
foreach name $new_registers {
  if {[$block findInst [db_name $name]] ne "NULL"} { error "$name is in the base already" }
}

# The clear command is made next to the register file by hand, so the cone
# ends at the net that clear_write_seen samples.
set clear_register [lsearch -inline -glob $new_registers {*clear_write_seen*}]
set clear_net [netlist_pin $clear_register D]

# Cone of the new registers back to registers and the clear command
set cone {}
set boundary [dict create]
set pending [lmap name $new_registers { netlist_pin $name D }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq $clear_net} { dict set boundary $net clear; continue }
  if {![dict exists $netlist_driver $net]} { error "cone reaches $net, which no cell drives" }
  set driver [dict get $netlist_driver $net]
  if {[netlist_is_register $driver]} { dict set boundary $net $driver; continue }
  if {$driver in $cone} continue
  lappend cone $driver
  lassign [dict get $netlist_cells $driver] master connections
  foreach {pin input} $connections {
    if {$input ne $net} { lappend pending $input }
  }
}
note "cone: [llength $cone] gates, [dict size $boundary] nets at its edge"

# The new registers' outputs keep the names that synthesis gives them.
set net_map [dict create]
foreach name $new_registers {
  set net [netlist_pin $name Q]
  dict set net_map $net [new_net [db_name $net]]
}

# Register file glue
# The word decodes, the read data, the responses and the clear command stand
# by the register file's own registers. Every gate goes in front of a register
# of release 1.2 or beside it, and only the read of word 0x00B and a write to
# it change.
set full_scale_word 0x00B
set regs_place [place_of [register u_regs.write_word\[0\]]]

set address {}
for {set bit 2} {$bit <= 11} {incr bit} { lappend address [port_signal "s_axi_araddr\[$bit\]"] }
set read_place [place_of [register u_regs.s_axi_rdata\[0\]]]
set read_hit [word_match $address $full_scale_word $read_place]

set word {}
for {set bit 0} {$bit <= 9} {incr bit} { lappend word [register_q "u_regs.write_word\[$bit\]"] }
set write_hit [word_match $word $full_scale_word $regs_place]

# A read of the word answers OKAY with the flags in the low byte. The read
# mux gives 0 and SLVERR there, so the flags are ORed in and the error bit is
# cleared while the address is taken.
for {set line 0} {$line < 8} {incr line} {
  set net [dict get $net_map [netlist_pin [lsearch -inline -glob $new_registers "*.full_scale\\\[$line\\\]*"] Q]]
  set flop [register "u_regs.s_axi_rdata\[$line\]"]
  set old [[$flop findITerm D] getNet]
  insert_before_d $flop [glue sg13g2_a21o_1 [list A1 $read_hit A2 $net B1 $old] [place_of $flop]]
}
set read_error [register u_regs.s_axi_rresp\[1\]]
set take_hit_n [glue sg13g2_nand3_1 [list A [port_signal s_axi_arvalid] B [register_q u_regs.s_axi_arready] C $read_hit] \
  [place_of $read_error]]
insert_before_d $read_error [glue sg13g2_and2_1 [list A [[$read_error findITerm D] getNet] B $take_hit_n] [place_of $read_error]]

# A write of the word answers OKAY, and with byte 0 it is the clear command.
set write_error [register u_regs.s_axi_bresp\[1\]]
set response_n [glue sg13g2_inv_1 [list A [register_q u_regs.s_axi_bvalid]] [place_of $write_error]]
set fire_hit_n [glue sg13g2_nand4_1 [list A [register_q u_regs.write_address_full] B [register_q u_regs.write_data_full] \
  C $write_hit D $response_n] [place_of $write_error]]
insert_before_d $write_error [glue sg13g2_and2_1 [list A [[$write_error findITerm D] getNet] B $fire_hit_n] [place_of $write_error]]
set clear_write [glue sg13g2_nor2b_1 [list A $fire_hit_n B_N [register_q u_regs.write_strobe\[0\]]] $regs_place]
note "register file glue: [dict size $targets] gates"

# Detectors and flags
# The cone's gates keep the synthesized masters and connections under new
# names. Its edge maps onto the base by the registers that drive it: the
# gather's output register and the write data register.
dict set net_map $clear_net $clear_write
dict for {net driver} $boundary {
  if {[dict exists $net_map $net]} continue
  set name [string trimleft $driver \\]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  set pin [lindex [lmap {pin n} [lindex [dict get $netlist_cells $driver] 1] { if {$n eq $net} { set pin } else continue }] 0]
  dict set net_map $net [[[register $name] findITerm $pin] getNet]
}

set cone_cells {}
foreach name $cone {
  lassign [dict get $netlist_cells $name] master connections
  set cell [new_cell $master "full_scale_gate_[incr new_index]" {}]
  lappend cone_cells $cell
  foreach {pin net} $connections {
    if {![dict exists $net_map $net]} { dict set net_map $net [new_net] }
    [$cell findITerm $pin] connect [dict get $net_map $net]
    touch [dict get $net_map $net]
  }
}

# The new registers are scan flops from the start, as the flow's scan swap
# makes every other one.
set flops {}
foreach name $new_registers {
  lassign [dict get $netlist_cells $name] master connections
  set flop [new_cell [dict get $scan_pairs $master] [db_name $name] {}]
  lappend flops $flop
  foreach pin {D Q} { [$flop findITerm $pin] connect [dict get $net_map [netlist_pin $name $pin]] }
}

# Places
# The detectors settle between the gather's output registers that they read:
# each gate goes to the mean of its connected pins, those of the register file
# left out, until the places stand still.
set anchors [dict create]
foreach inst [concat $cone_cells $flops] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[dict exists $base_cells [$cell getName]] && [string match {u_gather.*} [$cell getName]]} {
        dict set anchors [$cell getName] [place_of $cell]
      }
    }
  }
}
set movable [concat $cone_cells $flops]
set centre_x 0.0
set centre_y 0.0
dict for {name place} $anchors {
  set centre_x [expr {$centre_x + [lindex $place 0]}]
  set centre_y [expr {$centre_y + [lindex $place 1]}]
}
set start [list [expr {$centre_x / [dict size $anchors]}] [expr {$centre_y / [dict size $anchors]}]]
foreach inst $movable { dict set targets [$inst getName] $start }
for {set round 0} {$round < 60} {incr round} {
  foreach inst $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName]} continue
        if {[dict exists $anchors $name]} {
          set place [dict get $anchors $name]
        } elseif {[dict exists $targets $name] && ![string match full_scale_glue_* $name]} {
          set place [dict get $targets $name]
        } else continue
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Clock, reset and scan enable
# Each new flop hangs on a net of the same kind that a nearby flop of release
# 1.2 has: the ungated core clock's tree leaves, the core reset as synthesis
# gives it to the new registers, and the scan enable tree. The Liberty's
# fanout limit of 8 holds for every net here, the clock included, so a flop
# takes the nearest net with room, and no tree cell moves.
set fanout_limit 8
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[dict exists $::targets $name]} { return [dict get $::targets $name] }
    return [place_of [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] { return [lmap value [centre $bterm] { um $value }] }
}

# The ungated core clock: traced back through buffers and inverters to the
# clk port, without a clock gate on the way
proc ungated_core_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set clock_nets {}
set reset_nets {}
set enable_nets {}
set reset_net_of_new [netlist_pin [lindex $new_registers 0] RESET_B]
foreach name $new_registers {
  if {[netlist_pin $name RESET_B] ne $reset_net_of_new} { error "the new registers have different resets" }
}
dict for {name cell} $netlist_cells {
  if {$name in $new_registers || ![netlist_is_register $name]} continue
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {[dict exists [lindex $cell 1] RESET_B] && [netlist_pin $name RESET_B] eq $reset_net_of_new} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ni $reset_nets} { lappend reset_nets $net }
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ni $enable_nets} { lappend enable_nets $net }
  # A clock gate has a scan enable too, but its clock net comes ahead of the
  # gate's delay and the leaves behind it, 0.8 ns before the flops' window.
  if {[$inst findITerm D] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ni $clock_nets && [ungated_core_clock $net]} { lappend clock_nets $net }
}
note "candidates: [llength $clock_nets] clock leaves, [llength $reset_nets] reset nets, [llength $enable_nets] scan enable nets"

proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::base_cells [[$iterm getInst] getName]]} continue
    lassign [place_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc hang_on_nearest {flop pin nets} {
  set place [dict get $::targets [$flop getName]]
  set best ""
  set best_distance inf
  foreach net $nets {
    if {[fanout $net] >= $::fanout_limit} continue
    set distance [distance $place [sink_centre $net]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no net with room for [$flop getName]/$pin" }
  # The flow holds the clock tree's nets; the hold is lifted for the new pin only.
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  [$flop findITerm $pin] connect $best
  $best setDoNotTouch $held
  touch $best
  note [format "  %-45s %-8s %-50s %7.1f um from its sinks" [$flop getName] $pin [$best getName] $best_distance]
  return $best
}
note "new flops on existing nets:"
# A leaf's wire to a far flop broke the clock slew limit of 150 ps at the
# typical corner, so each flop stands among the sinks of its leaf, and the
# repeaters below carry its data to and from the detectors.
foreach flop $flops {
  dict set targets [$flop getName] [sink_centre [hang_on_nearest $flop CLK $clock_nets]]
  hang_on_nearest $flop RESET_B $reset_nets
  hang_on_nearest $flop SCE $enable_nets
}

# Scan chain
# The nine flops join the east core-clock chain (34) as one walk, between the
# two neighbours in the chain where the detour is least.
set chain_file $::env(ECO_CHAINS)
set channel [open $chain_file]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel
set east_chain 34
set east {}
foreach line $chain_lines {
  if {[string match #* $line]} continue
  lassign [split $line "\t"] chain position name
  if {$chain == $east_chain} { lappend east $name }
}
set walk [walk_order [lmap flop $flops { list [$flop getName] {*}[lmap value [dict get $targets [$flop getName]] { expr {round($value * $dbu)} }] }] \
  [centre [$block findInst [db_name [lindex $east 0]]]]]
set walk [lmap entry $walk { $block findInst [lindex $entry 0] }]
set first_place [dict get $targets [[lindex $walk 0] getName]]
set last_place [dict get $targets [[lindex $walk end] getName]]
set best_cost inf
for {set position 0} {$position < [llength $east]} {incr position} {
  set before [place_of [$block findInst [db_name [lindex $east $position]]]]
  set next [lindex $east [expr {$position + 1}]]
  if {$next eq ""} {
    set after [lmap value [centre [$block findBTerm "scan_out\[$east_chain\]"]] { um $value }]
  } else {
    set after [place_of [$block findInst [db_name $next]]]
  }
  set cost [expr {[distance $before $first_place] + [distance $last_place $after] - [distance $before $after]}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_position $position
  }
}

# The flop after the insertion point takes its scan data from the last new
# flop; its old scan net, with any hold cells of the shift path on it, feeds
# the first new one.
set before [$block findInst [db_name [lindex $east $best_position]]]
set next_name [lindex $east [expr {$best_position + 1}]]
if {$next_name eq ""} {
  set next_pin [[$block findInst scan_out_buffer_$east_chain] findITerm A]
} else {
  set next_pin [[$block findInst [db_name $next_name]] findITerm SCD]
}
set scan_net [$next_pin getNet]
touch $scan_net
$next_pin disconnect
foreach flop $walk {
  [$flop findITerm SCD] connect $scan_net
  set scan_net [[$flop findITerm Q] getNet]
}
$next_pin connect $scan_net
touch $scan_net
note "chain $east_chain: [llength $walk] flops after [lindex $east $best_position] (detour [format %.0f $best_cost] um)"

set east [linsert $east [expr {$best_position + 1}] {*}[lmap flop $walk { string map {\\ {}} [$flop getName] }]]
if {[llength $east] > 600} { error "chain $east_chain would hold [llength $east] flops" }
set channel [open $build/scan_chains.tsv w]
set written 0
foreach line $chain_lines {
  if {[string match #* $line]} { puts $channel $line; continue }
  lassign [split $line "\t"] chain position name
  if {$chain != $east_chain} { puts $channel $line; continue }
  if {$written} continue
  set index 0
  foreach name $east {
    puts $channel "$east_chain\t$index\t$name"
    incr index
  }
  set written 1
}
close $channel
note "chain $east_chain: [llength $east] flops"

# Repeaters
# Nets that the ECO extends across the strip get buffers every 500 um on the
# straight line from the driver towards the farthest new load, and each new
# load takes its feed from the nearest point of that line. Loads within reach
# of the driver, and every load of release 1.2, stay on the old net.
set repeater_spacing 500.0
set repeater_reach 400.0
proc add_repeaters {net} {
  set driver [driver_place $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![dict exists $::targets $name]} continue
    set place [dict get $::targets $name]
    if {[distance $driver $place] > $::repeater_reach} { lappend loads [list $iterm $place] }
  }
  if {![llength $loads]} { return 0 }
  set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads { list [distance $driver [lindex $load 1]] $load }]] 0 1 1]
  set length [distance $driver $far]
  set count [expr {int($length / $::repeater_spacing)}]
  set points [list $driver]
  set nets [list $net]
  set feed $net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$index * $::repeater_spacing / $length}]
    set place [list [expr {[lindex $driver 0] + $share * ([lindex $far 0] - [lindex $driver 0])}] \
      [expr {[lindex $driver 1] + $share * ([lindex $far 1] - [lindex $driver 1])}]]
    set buffer [new_cell sg13g2_buf_4 "full_scale_repeater_[incr ::new_index]" $place]
    [$buffer findITerm A] connect $feed
    set feed [new_net]
    [$buffer findITerm X] connect $feed
    lappend points $place
    lappend nets $feed
  }
  foreach load $loads {
    lassign $load iterm place
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      if {[distance $point $place] < $best_distance} {
        set best $index
        set best_distance [distance $point $place]
      }
      incr index
    }
    if {$best == 0} continue
    $iterm disconnect
    $iterm connect [lindex $nets $best]
  }
  touch $net
  return $count
}
set repeaters 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {CLOCK RESET POWER GROUND} || [$net isSpecial]} continue
  if {$net in $clock_nets || $net in $reset_nets || $net in $enable_nets} continue
  incr repeaters [add_repeaters $net]
}
note "repeaters: $repeaters"

# Legal places
# Fillers go first and come back once the new cells stand. Every cell of
# release 1.2 is locked while the new ones are legalized, so only new cells
# move, to the free sites nearest their wanted places.
proc lock_base {status} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} continue
    if {$status eq "restore"} {
      $inst setPlacementStatus [dict get $::base_status [$inst getName]]
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
}
set base_status [dict create]
foreach inst [$block getInsts] { dict set base_status [$inst getName] [$inst getPlacementStatus] }

dict for {name place} $targets {
  set cell [$block findInst $name]
  set master [$cell getMaster]
  $cell setLocation [expr {round([lindex $place 0] * $dbu - [$master getWidth] / 2)}] \
    [expr {round([lindex $place 1] * $dbu - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
}
global_connect
lock_base lock
detailed_placement
lock_base restore
check_placement

# Hold and slew
# Repair works on the new cells and nets alone: every cell and net of release
# 1.2 is held. Setup is judged on the extracted wires at the end, because the
# placement estimate reads some paths of release 1.2 as failing that pass on
# the routed layout.
set held_before [dict create]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} { dict set held_before $object 1 }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]]} { $net setDoNotTouch 1 }
}
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode $sdc_dir/hold_margins.sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -placement
set before [lmap inst [$block getInsts] { $inst getName }]
set before_repair [dict create]
foreach name $before { dict set before_repair $name 1 }
repair_design
repair_timing -hold -hold_margin 0.03
report_new_cells $build/reports/12_function_repair_cells.rpt $before
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch [dict exists $held_before $object]
}
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
  }
}
lock_base lock
detailed_placement
lock_base restore
check_placement

# Release 1.2 unchanged
# No base cell may move or go. A filler that gave way is counted apart.
set moved {}
set resized {}
foreach {name record} $base_cells {
  lassign $record master location orient
  set inst [$block findInst $name]
  if {$master in $filler_masters} continue
  if {$inst eq "NULL"} { error "$name of release 1.2 is gone" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master -> [[$inst getMaster] getName]" }
}
if {[llength $moved]} { error "cells of release 1.2 moved: [join $moved {, }]" }
note "release 1.2 cells resized: [llength $resized]"
foreach line $resized { note "  $line" }

# Fill and route
# Only the nets whose pins changed lose their wires, and the router goes on
# from the rest.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach filler $base_fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set covered 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set covered 1 }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix FILLER_ECO_ $filler_masters
global_connect
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
  -output_drc $build/reports/12_function_drc.rpt
check_antennas -report_file $build/reports/12_function_antennas.rpt
check_placement
drt::check_drc -output_file $build/reports/12_function_check_drc.rpt

# Fillers that gave way to the new cells
set fillers {}
foreach {name record} $base_cells {
  lassign $record master location orient
  if {$master ni $filler_masters} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} { lappend fillers $name }
}
set channel [open $build/reports/12_function_fillers.txt w]
foreach name [lsort -dictionary $fillers] { puts $channel $name }
close $channel

# Summary
set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} continue
  dict incr added $master
}
note "cells added, fillers aside:"
dict for {master count} $added { note [format "  %-20s %4d" $master $count] }
note "cells added: [tcl::mathop::+ {*}[dict values $added]]"
note "release 1.2 cells resized: [llength $resized]"
note "fillers that gave way: [llength $fillers]"
note "nets touched: [dict size $touched] ([llength [lmap name [dict keys $touched] { if {[dict exists $base_nets $name]} { set name } else continue }]] of release 1.2)"
close $log

save_stage 12_function
write_def $build/final.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_function.spef
read_spef $build/12_function.spef
set report $build/reports/12_function_timing.rpt
file delete $report
report_scene_slacks $report
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew}}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew}}
set new_pins [get_pins -of_objects [get_cells -quiet [dict keys $targets]]]
report_checks -path_delay min_max -through $new_pins -group_path_count 5 -fields {fanout capacitance slew} \
  > $build/reports/12_function_new_paths.rpt

# Slew, capacitance and fanout with the test ports free, as sign-off judges them
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode [lindex $modes 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/12_function_limits.rpt
