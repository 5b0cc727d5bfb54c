# SRAM read capture flops at their dout0 pins, after global placement
# The read data are valid only from the falling edge to just after the next rising edge, and dout0 drives 27.6 fF at
# most, so each capture flop goes to the nearest free sites across from its pin, where detailed placement legalizes it.
# The flops stay movable and sizable: fixed ones were upsized onto taps, and dont_touch ones stop the buffering of scan_en.

source $::env(BDE_RUN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::floorplan(halo) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# fixed cells (taps)
set rows [$block getRows]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc occupied {row_box fixed} {
  set ranges {}
  foreach box $fixed {
    lassign $box x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
      lappend ranges [list $x0 $x1]
    }
  }
  return $ranges
}

set placed 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::floorplan(macro_master)} continue
  set box [$macro getBBox]
  set north [expr {[lsearch -exact {R0 MY} [$macro getOrient]] >= 0}]

  # the three rows just outside the halo and the pin-edge keep-out, nearest first
  set beside {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set kept_out 0
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep yMin] < [$row_box yMax] && [$row_box yMin] < [$keep yMax] && [$keep xMin] < [$box xMax] && [$box xMin] < [$keep xMax]} {
        set kept_out 1
      }
    }
    if {$kept_out} continue
    if {$north && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend beside [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
    if {!$north && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend beside [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set beside [lrange [lsort -integer -index 0 $beside] 0 2]
  if {[llength $beside] == 0} {
    utl::error FLW 930 "no row beside the pins of [$macro getName]"
  }
  set ranges {}
  foreach item $beside {
    lappend ranges [occupied [[lindex $item 1] getBBox] $fixed]
  }

  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} {
      utl::error FLW 931 "[$macro getName]/[[$iterm getMTerm] getName] does not drive one flop alone (buffered?)"
    }

    # nearest free sites straight across from the pin, in the nearest row that has them
    set pin_x [lindex [$iterm getAvgXY] 1]
    set width [[$flop getMaster] getWidth]
    set found ""
    foreach item $beside index {0 1 2} {
      if {$item eq ""} continue
      set row [lindex $item 1]
      set row_box [$row getBBox]
      set origin [expr {[$row_box xMin] + round(($pin_x - $width / 2.0 - [$row_box xMin]) / double($site_width)) * $site_width}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set x [expr {$origin + $step * $site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach range [lindex $ranges $index] {
          if {$x < [lindex $range 1] && [lindex $range 0] < $x + $width} { set free 0; break }
        }
        if {$free} { set found [list $x $row $index]; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      utl::error FLW 932 "no free site for [$flop getName] beside its pin"
    }
    lassign $found x row index
    $flop setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus PLACED
    lset ranges $index [concat [lindex $ranges $index] [list [list $x [expr {$x + $width}]]]]
    incr placed
  }
}
utl::info FLW 933 "$placed capture flops moved to the SRAM read pins"
