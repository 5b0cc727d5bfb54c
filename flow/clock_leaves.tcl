# Before the tree: each SRAM's clk0 and its capture flops, and the registers at each video bus, move to a leaf of their own
# The read data go invalid soon after the next rising edge of clk0 and the Liberty has no arc for it, so the macro and
# its capture flops share one leaf driver and equal chunk buffers below it. The video registers count their port budgets from the mean clock arrival, so
# their leaves are set to it. The buffer inputs stay open here, so the tree builder sees none of these sinks;
# flow/post_cts.tcl hangs each leaf buffer on the finished tree.

source $::env(BDE_ROOT)/flow/tie_padding.tcl

set block [ord::get_db_block]
# release 1.0 builds the leaves in clkbuf_16; a later release may name another size in BDE_LEAF_BUF
set ::leaf_size [expr {[info exists ::env(BDE_LEAF_BUF)] ? $::env(BDE_LEAF_BUF) : "clkbuf_16"}]
set ::leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__$::leaf_size]
# the chunk buffers below each leaf driver: the leaf's size unless BDE_CHUNK_BUF names another
set ::chunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__[expr {[info exists ::env(BDE_CHUNK_BUF)] ? $::env(BDE_CHUNK_BUF) : $::leaf_size}]]

# A leaf group: one driver at the middle of the sinks, which drives a few chunk buffers, each at the middle of up to
# ::chunk_sinks sinks taken in order along x. One clkbuf_16 on all 33 pins of a macro edge (680 um) gave 0.18 to 0.5 ns
# of clock slew at the typical corner (run base of the cts_trials record, limit 0.15 ns), so the group's clock pins
# share one driver and equal chunk buffers below it rather than one net.
set ::chunk_sinks 12

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_buffer {name x y {master ""}} {
  if {$master eq ""} { set master $::leaf_master }
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

proc make_leaf {name sinks} {
  # Only sinks of the free clock move, so that no gated register loses its gate.
  set free [[[ord::get_db_block] findBTerm clk_pix] getNet]
  foreach sink $sinks {
    if {[$sink getNet] ne $free} {
      utl::error FLW 948 "[$sink getName] is not clocked by clk_pix directly"
    }
  }

  set driver [clock_buffer $name {*}[middle $sinks]]
  set group_net [[$driver findITerm X] getNet]
  set ranked [lsort -integer -index 0 [lmap sink $sinks { list [lindex [pin_xy $sink] 0] $sink }]]
  set chunks [expr {([llength $sinks] + $::chunk_sinks - 1) / $::chunk_sinks}]
  set name_root [string map {clock_leaf_ clock_chunk_} $name]
  for {set chunk 0} {$chunk < $chunks} {incr chunk} {
    set first [expr {$chunk * [llength $sinks] / $chunks}]
    set last [expr {($chunk + 1) * [llength $sinks] / $chunks - 1}]
    set part [lmap item [lrange $ranked $first $last] { lindex $item 1 }]
    set buffer [clock_buffer ${name_root}_$chunk {*}[middle $part] $::chunk_master]
    [$buffer findITerm A] connect $group_net
    foreach sink $part {
      $sink disconnect
      $sink connect [[$buffer findITerm X] getNet]
    }
  }
  return $chunks
}

# register pins behind a port, through the buffers that the flow added
proc is_buffer {inst} {
  return [expr {[$inst findITerm X] ne "NULL" && [$inst findITerm A] ne "NULL" && ![[$inst getMaster] isSequential]}]
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend found {*}[loads_through_buffers [[[$iterm getInst] findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_through_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

set leaves 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  if {![regexp {g_buffer\\?\[([0-3])\\?\].*g_parity\\?\[([01])\\?\]} [$macro getName] -> line parity]} {
    utl::error FLW 940 "macro [$macro getName] names no line buffer and parity"
  }
  set name "clock_leaf_line${line}_[expr {$parity ? "odd" : "even"}]"

  # clk0 and the flop on each dout0 net
  set sinks [list [$macro findITerm clk0]]
  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend sinks [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $sinks] != 33} {
    utl::error FLW 941 "[$macro getName]: clk0 and [expr {[llength $sinks] - 1}] capture flops, expected 32"
  }

  make_leaf $name $sinks
  incr leaves
}
if {$leaves != 8} {
  utl::error FLW 942 "$leaves macro leaves, expected 8"
}

# video registers: the flops behind the vin ports and ahead of the vout ports
foreach {name pattern} {clock_leaf_video_in vin_* clock_leaf_video_out vout_*} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {[string match vin_* [$bterm getName]]} {
      set pins [loads_through_buffers [$bterm getNet]]
    } else {
      set pins [list [driver_through_buffers [$bterm getNet]]]
    }
    foreach pin $pins {
      if {$pin eq "NULL"} {
        utl::error FLW 947 "port [$bterm getName] has no driver"
      }
      set flop [$pin getInst]
      if {![[$flop getMaster] isSequential] || [$flop findITerm CLK] eq "NULL"} {
        utl::error FLW 944 "port [$bterm getName] reaches [$flop getName] and no register"
      }
      if {[lsearch -exact $flops $flop] < 0} { lappend flops $flop }
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 945 "no register at the $pattern ports"
  }
  make_leaf $name [lmap flop $flops { $flop findITerm CLK }]
  utl::info FLW 946 "$name with [llength $flops] registers"
}
global_connect
utl::info FLW 943 "$leaves macro leaves, each with clk0 and 32 capture flops"
