# Picture of the top's east end with the function ECO's cells marked, from a DEF
# Release 1.3.2 lays the top out again, so this stands outside the build and runs at commit c0594d7.

# Run it as openroad -gui with QT_QPA_PLATFORM=offscreen, as the flow's
# picture script is run.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area
# From the westmost cell that PICTURE_EAST names to the die's east edge, over
# the strip's full height. PICTURE_CELLS names the cells that are marked.
proc matching {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {![llength $cells]} { error "no cell matches $patterns" }
  return $cells
}
set new_cells [matching $::env(PICTURE_CELLS)]
set west [tcl::mathfunc::min {*}[lmap inst [matching $::env(PICTURE_EAST)] { [$inst getBBox] xMin }]]
set die [$block getDieArea]
set core [$block getCoreArea]
set area [lmap value [list [expr {$west - 20 * $dbu}] [$die yMin] [$die xMax] [expr {[$core yMax] + 20 * $dbu}]] {
  expr {$value / double($dbu)}
}]

# New cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach inst $new_cells { gui::highlight_inst [$inst getName] 0 }
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
