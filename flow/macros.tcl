# SRAMs found by master: line buffer n sits in column n+1 from the west, odd words in the north row
# The floorplan puts the side pins on met3 tracks and the pin edges just inside a global routing cell, so placement is exact.

source $::env(BDE_RUN)/floorplan.tcl
set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan(macro_master)} continue
  set name [$inst getName]

  # The line store names each macro by its buffer and word parity: g_buffer[n].g_parity[p], odd words for p = 1.
  if {![regexp {g_buffer\\?\[([0-3])\\?\].*g_parity\\?\[([01])\\?\]} $name -> line parity]} {
    utl::error FLW 902 "macro $name names no line buffer and parity"
  }

  set x [lindex $::floorplan(columns) $line]
  if {$parity == 1} {
    set y $::floorplan(north_y)
    set orientation [lindex $::floorplan(north_orient) $line]
  } else {
    set y $::floorplan(south_y)
    set orientation [lindex $::floorplan(south_orient) $line]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  incr placed
}
if {$placed != 8} {
  utl::error FLW 905 "placed $placed macros, expected 8"
}

# Pin-edge keep-out of the south row
# The routing cells that hold the south row's pin edge carry every read, write and address net of the row, and
# overflowed with standard cells in them (runs p125d_route and base), so no cell is placed between that edge and the
# next routing cell boundary. The capture flops sit just beyond it.
set dbu [$block getDbUnitsPerMicron]
set gcell $::floorplan(gcell)
set pin_edge [lindex $::floorplan(channel) 0]
set keep_top [expr {ceil($pin_edge / $gcell) * $gcell}]
set field_left [lindex $::floorplan(columns) 0]
set field_right [expr {[lindex $::floorplan(columns) 3] + [lindex $::floorplan(west_spine) 0] - [lindex $::floorplan(columns) 0]}]
odb::dbBlockage_create $block [expr {round($field_left * $dbu)}] [expr {round($pin_edge * $dbu)}] \
  [expr {round($field_right * $dbu)}] [expr {round($keep_top * $dbu)}]
utl::info FLW 906 [format "placement keep-out at the south pin edge from y %.2f to %.2f um" $pin_edge $keep_top]
