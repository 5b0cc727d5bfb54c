# Scan chains stitched by location after global placement: chains 0 to 6 on clk_pix in bands across the channel, chain 7 on pclk

set block [ord::get_db_block]

# clock root of a pin, through clock gates and single-input cells
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops(clk_pix) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists flops($root)]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
}

# A synchronizer's first stage drives one flop of its own clock and takes a constant, a port or another clock.
proc follower {inst root} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1} { return "" }
  set sink [lindex $sinks 0]
  if {[[$sink getMTerm] getName] ne "D" || [[$sink getInst] findITerm SCD] eq "NULL"} { return "" }
  if {[clock_root [[$sink getInst] findITerm CLK]] ne $root} { return "" }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      if {[$source findITerm SCD] eq "NULL"} {
        if {![string match *conb* [[$source getMaster] getName]]} { return "" }
      } elseif {[clock_root [$source findITerm CLK]] eq $root} {
        return ""
      }
    }
  }
  return [$sink getInst]
}

# A first stage and its second stage travel as one unit, so no chain ends on a first stage.
proc units_of {insts root} {
  set seconds [dict create]
  foreach inst $insts {
    set next [follower $inst $root]
    if {$next ne ""} { dict set seconds $inst $next }
  }
  set taken [dict create]
  foreach second [dict values $seconds] { dict set taken $second 1 }
  set units {}
  foreach inst $insts {
    if {[dict exists $taken $inst]} continue
    set unit [list $inst]
    while {[dict exists $seconds $inst]} {
      set inst [dict get $seconds $inst]
      lappend unit $inst
    }
    lappend units [list {*}[centre [lindex $unit 0]] $unit]
  }
  return $units
}

# units in bands, alternately west to east and east to west
proc snake {units bands} {
  set units [lsort -integer -index 1 $units]
  set order {}
  set count [llength $units]
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lsort -integer -index 0 [lrange $units [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]]
    if {$band % 2} { set slice [lreverse $slice] }
    lappend order {*}$slice
  }
  return $order
}

# A chain goes east along the upper half of its band and comes back west along the lower half.
proc chain_order {units} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set bands [expr {max(1, int(sqrt([llength $units]) / 16))}]
  if {$bands % 2} { incr bands }
  set upper [snake [lrange $units $half end] $bands]
  set lower [lreverse [snake [lrange $units 0 [expr {$half - 1}]] $bands]]
  set order {}
  foreach item [concat $upper $lower] { lappend order {*}[lindex $item 2] }
  return $order
}

# port net, through a port buffer if the placer added one
proc scan_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc scan_output_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

proc stitch {chain insts} {
  set block [ord::get_db_block]
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low; the last flop replaces the tie.
  set end [scan_output_pin "scan_out\[$chain\]"]
  set tie_net [$end getNet]
  $end disconnect
  $end connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
      foreach driver $drivers {
        set used 0
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
      }
    }
  }
}

# Release 1.1 (BDE_SCAN_END_NEAR_PORT = 1): the unit nearest the chain's scan_out pin goes last, so that the functional
# path from the last flop to the port is short. In release 1.0 the worst functional setup path ran from the last flop
# of chain 6 to scan_out[6] through seven repeaters from 1.5 mm away.
proc end_near_port {units chain} {
  if {!([info exists ::env(BDE_SCAN_END_NEAR_PORT)] && $::env(BDE_SCAN_END_NEAR_PORT))} {
    return [chain_order $units]
  }
  lassign [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found pin_x pin_y
  if {!$found} { utl::error FLW 922 "scan_out\[$chain\] has no placed pin" }
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $units]} {incr index} {
    lassign [lindex $units $index] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set last [lindex $units $best 2]
  return [concat [chain_order [lreplace $units $best $best]] $last]
}

# clk_pix: seven bands of equal count, chain 0 in the south
set pixel [lsort -integer -index 1 [units_of $flops(clk_pix) clk_pix]]
set count [llength $pixel]
set report [open $::env(BDE_RUN)/scan_chains.txt w]
for {set chain 0} {$chain < 7} {incr chain} {
  set order [end_near_port [lrange $pixel [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]] $chain]
  stitch $chain $order
  puts $report "chain $chain clk_pix [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}

# pclk: chain 7
set order [end_near_port [units_of $flops(pclk) pclk] 7]
stitch 7 $order
puts $report "chain 7 pclk [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
close $report
utl::info FLW 921 "stitched [llength $flops(clk_pix)] clk_pix flops into chains 0 to 6 and [llength $flops(pclk)] pclk flops into chain 7"
