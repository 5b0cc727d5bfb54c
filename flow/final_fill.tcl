# Metal fill stays off the SRAMs, whose layout holds more metal than their abstract shows

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set removed 0
foreach fill [$block getFills] {
  set shape [$fill getRect]
  foreach box $macros {
    if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
utl::info FLW 970 "$removed fill shapes over the macros removed, [llength [$block getFills]] kept"
