# Scan flops and chains, edited in the database

# Each flop whose master is a key of pairs becomes its scan twin under the same
# name, on the same nets and in the same place. SCE goes to the enable port,
# SCD stays open until the chains are stitched. Flops named in except stay
# plain, whether or not their names escape the brackets.
proc swap_scan_flops {pairs enable_port {except {}}} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set plain [lmap name $except { string map {\\ {}} $name }]
  set swapped 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $pairs $from]} continue
    set name [$inst getName]
    if {[string map {\\ {}} $name] in $plain} continue
    set master [[ord::get_db] findMaster [dict get $pairs $from]]
    set scan [odb::dbInst_create $block $master "$name.scan_twin"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

# Removes a driver that nothing reads any more, and what fed only it.
proc drop_unread_driver {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    if {[$iterm isOutputSignal]} return
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs { drop_unread_driver $input }
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits flops ({name x y} ..) into 2^levels groups of equal size, each time
# across the longer side of the group's box.
proc split_by_place {flops levels} {
  if {$levels == 0} { return [list $flops] }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $flops]]
  set half [expr {([llength $sorted] + 1) / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [split_by_place [lrange $sorted $half end] [expr {$levels - 1}]]
}

# Orders a group as a nearest-neighbour walk from the flop nearest to start.
proc walk_order {flops start} {
  lassign $start x y
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# Stitches flops ({name x y} ..), in the order given, from scan_in[index] to
# scan_out[index], lists them on channel and returns their count. The old
# driver of the scan output (a tie cell in the RTL) is removed, and a buffer
# keeps the output port apart from the last flop's functional net.
proc stitch_chain {flops index buffer channel} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $index" }

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $previous
  }
  set position 0
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    if {$inst eq "NULL"} { error "chain $index: no instance [lindex $flop 0]" }
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $q connect $previous
    }
    puts $channel "$index\t$position\t[string map {\\ {}} [lindex $flop 0]]"
    incr position
  }

  set old [$out_port getNet]
  $out_port disconnect
  if {$old ne "NULL"} { drop_unread_driver $old }
  set out_name [$out_port getName]
  if {[$block findNet $out_name] ne "NULL"} { set out_name "scan_chain_${index}_out" }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$index"]
  [$cell findITerm A] connect $previous
  [$cell findITerm X] connect $out_net
  $cell setLocation {*}[centre $out_port]
  $cell setPlacementStatus PLACED
  return $position
}

# Stitches every scan flop into 2^levels chains by place, chain c from
# scan_in[c] to scan_out[c], each as a nearest-neighbour walk from its input
# pin, and writes each chain's order of flops to list_file.
proc stitch_scan_chains {levels max_length buffer list_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lappend flops [list [$inst getName] {*}[centre $inst]]
  }
  set groups [split_by_place $flops $levels]

  set list [open $list_file w]
  puts $list "# chain\tposition\tinstance"
  set chain 0
  foreach group $groups {
    if {[llength $group] > $max_length} {
      error "scan chain $chain would hold [llength $group] flops, over $max_length"
    }
    set start [centre [$block findBTerm "scan_in\[$chain\]"]]
    stitch_chain [walk_order $group $start] $chain $buffer $list
    incr chain
  }
  close $list
  return $chain
}
