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
