# Rows cut around the macros by their halo, then taps every 14 um in a checkerboard

source $::env(BDE_RUN)/floorplan.tcl
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $::floorplan(halo) -halo_width_y $::floorplan(halo)

# No tap in the pin-edge keep-out, where no other cell goes either
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] < [$box xMax] && [$box xMin] < [$keep xMax] && [$keep yMin] < [$box yMax] && [$box yMin] < [$keep yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 907 "$removed taps removed from the pin-edge keep-out"

# The row just below the keep-out shares its wells with the row whose taps were removed, so its segments get a tap at
# each end that lies more than 14 um from the nearest tap of the row (a cell at the east end of a spine segment was
# 23 um from one, run base of the base_grt record).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {round(14.0 * $dbu)}]
set added 0
foreach blockage [$block getBlockages] {
  set keep [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$keep yMin] || [$row_box yMax] <= [$keep yMin] - [$row_box dy]} continue
    if {[$row_box xMax] <= [$keep xMin] || [$row_box xMin] >= [$keep xMax]} continue
    set taps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
      set box [$inst getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        lappend taps [$box xMin]
      }
    }
    set taps [lsort -integer $taps]
    set ends {}
    if {[llength $taps] == 0 || [lindex $taps 0] - [$row_box xMin] > $reach} { lappend ends [$row_box xMin] }
    if {[llength $taps] == 0 || [$row_box xMax] - ([lindex $taps end] + $tap_width) > $reach} {
      set site [[$row getSite] getWidth]
      lappend ends [expr {[$row_box xMin] + (([$row_box xMax] - $tap_width - [$row_box xMin]) / $site) * $site}]
    }
    foreach x $ends {
      set tap [odb::dbInst_create $block $tap_master TAP_KEEPOUT_EDGE_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$row_box yMin]
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
utl::info FLW 908 "$added taps added at the ends of the row segments below the pin-edge keep-out"
