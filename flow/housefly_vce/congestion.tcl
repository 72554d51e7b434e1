# Global route of the placed housefly_vce, for the congestion of the strip

source flow/housefly_vce/setup.tcl
read_db $build/7_placed.odb
load_timing

source flow/housefly_vce/routing.tcl

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion_markers.rpt -allow_congestion -verbose
write_guides $build/8_congestion.guide

# Wires across the strip
# Each cut is an upright line through the strip. Every net with a guide on a
# horizontal layer that crosses the line counts once on that layer, against
# the layer's tracks over the strip's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [$block getCoreArea]
set strip_low [$strip yMin]
set strip_high [$strip yMax]
set step 250.0
set cuts {}
for {set x $step} {$x < [[$block getDieArea] xMax] / double($dbu)} {set x [expr {$x + $step}]} {
  lappend cuts [expr {round($x * $dbu)}]
}
set middle [expr {round([[$block getDieArea] xMax] / 2.0)}]
lappend cuts $middle

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getName] ne "Metal1"} {
    lappend layers [$layer getName]
  }
}

set guides [open $build/8_congestion.guide]
set net ""
while {[gets $guides line] >= 0} {
  if {$line eq "(" || $line eq ")"} continue
  if {[llength $line] == 1} { set net $line; continue }
  lassign $line xlo ylo xhi yhi layer
  if {$layer ni $layers || $yhi <= $strip_low || $ylo >= $strip_high} continue
  foreach cut $cuts {
    if {$xlo < $cut && $xhi > $cut} { set crossing($cut,$layer,$net) 1 }
  }
}
close $guides

set report [open $build/reports/congestion_cuts.txt w]
puts $report [format "%-10s %s" "x (um)" [join [lmap layer $layers { format "%-16s" $layer }] ""]]
foreach cut [lsort -integer -unique $cuts] {
  set row [format "%-10.1f" [expr {$cut / double($dbu)}]]
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks 0
    foreach y [$grid getGridY] { if {$y >= $strip_low && $y <= $strip_high} { incr tracks } }
    set nets [llength [array names crossing "$cut,$layer,*"]]
    append row [format "%-16s" "$nets/$tracks"]
  }
  puts $report $row
}
close $report
