# Release 1.1: scan_en and test_mode after global placement, one buffer for each group of nearby pins
# In release 1.0 the timing-driven placer repaired the scan_en net with 412 small buffers for its 3,996 pins, about
# nine pins a buffer. Here the placer's buffers on both nets come out, the pins are split in halves along the longer
# side of their box until a group holds at most ::enable_group pins within ::enable_span, and each group gets one
# buf_8 at its middle on the port's net. The repair of the resize step then builds the tree from the port to these
# buffers, and adds one only where a group still misses the slew or capacitance limit.

set ::enable_group 32
set ::enable_span [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# a non-inverting buffer of one input and one output, as the repair adds them
proc enable_is_buffer {inst} {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }]
  return [expr {[lsort $signals] eq {A X} && [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d)_\d+$} [$master getName]]}]
}

# input pins below a net through buffers, and the buffers passed
proc enable_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[enable_is_buffer $inst]} {
      lappend buffers $inst
      lassign [enable_loads [[$inst findITerm X] getNet]] below below_buffers
      lappend loads {*}$below
      lappend buffers {*}$below_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc enable_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# groups of at most ::enable_group pins within ::enable_span on each side
proc enable_groups {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $::enable_group && $width <= $::enable_span && $height <= $::enable_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]]] [enable_groups [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 960 "no port $port" }
  set net [$bterm getNet]
  # the port buffer stays: the tree starts on its output
  set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $pins] == 1 && [enable_is_buffer [[lindex $pins 0] getInst]]} {
    set net [[[[lindex $pins 0] getInst] findITerm X] getNet]
  }
  lassign [enable_loads $net] loads buffers
  # the placer's buffers come out, and every pin goes back on the port's net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set items [lmap load $loads { list {*}[enable_xy $load] $load }]
  set count 0
  foreach group [enable_groups $items] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set name ${port}_group_[incr count]
    set buffer [odb::dbInst_create $block $::enable_master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    foreach item $group {
      set load [lindex $item 2]
      $load disconnect
      $load connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $net
  }
  utl::info FLW 961 "$port: [llength $buffers] placer buffers removed, [llength $loads] pins in $count groups"
}
