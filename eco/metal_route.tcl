# Routing of a metal-only change on the spare cells, on met1 to met3 alone, with every other wire kept as it is.
# The script runs again in sessions of its own (METAL_SESSION scratch and final), since the router's database must be
# read from DEF: read from the .odb, it crashes.

set out [file normalize $::env(METAL_OUT)]
set kit [file normalize $::env(METAL_KIT)]
set threads [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 4}]
set session [expr {[info exists ::env(METAL_SESSION)] ? $::env(METAL_SESSION) : "patched"}]
file mkdir $out
source eco/common.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set listed [lsearch -all -inline -not [lmap line [split [read_text $::env(METAL_NETS)] "\n"] { string trim $line }] ""]
if {![llength $listed]} {
  utl::error FLW 1000 "no nets listed in $::env(METAL_NETS)"
}

# Pins in METAL_ACCESSES left a routed net at an access via (INSTANCE/PIN X Y): their new nets must take the same one.
set accesses {}
if {[info exists ::env(METAL_ACCESSES)] && $::env(METAL_ACCESSES) ne ""} {
  foreach line [split [read_text $::env(METAL_ACCESSES)] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3} {
      lappend accesses $words
    } elseif {[llength $words]} {
      utl::error FLW 1018 "unparsed line in $::env(METAL_ACCESSES): $line"
    }
  }
}

# Listed nets in METAL_EXTENDED keep their wiring and gain a branch to their new pins (INSTANCE/PIN after the name).
set extended [dict create]
if {[info exists ::env(METAL_EXTENDED)] && $::env(METAL_EXTENDED) ne ""} {
  foreach line [split [read_text $::env(METAL_EXTENDED)] "\n"] {
    # names hold escaped brackets, so the line is split by words, not read as a list
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words]} {
      dict set extended [lindex $words 0] [lrange $words 1 end]
    }
  }
}

proc read_design {def} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $def
}

# Centreline length of a routed net in um
proc wire_length {net} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set previous [$path cget -point]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      if {![[$path_shape cget -shape] isVia]} {
        incr length [expr {abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
      }
      set previous $point
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The changed nets are routed in one scratch session. With METAL_ROUNDS 2 and extended nets, the extended nets'
# branches go first (METAL_SESSION scratch), then, that wiring and the branches held, the other changed nets
# (scratch_nets).
set two_rounds [expr {[info exists ::env(METAL_ROUNDS)] && $::env(METAL_ROUNDS) == 2 && [dict size $extended]}]
if {$session in {scratch scratch_nets}} {
  set round [expr {$session eq "scratch" && $two_rounds ? "branches" : "nets"}]
  if {$session eq "scratch" && !$two_rounds} {
    set round all
  }
  set others [lmap name $listed { expr {[dict exists $extended $name] ? [continue] : $name} }]
  if {$session eq "scratch_nets"} {
    read_design $out/scratch_branches.def
  } else {
    read_design $out/patched.def
  }
  set block [ord::get_db_block]
  set started [clock milliseconds]

  # a rectangle less a window, as up to four rectangles
  proc less_window {rect window} {
    lassign $rect x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} {
      return [list $rect]
    }
    set parts {}
    foreach part [list [list $x0 $y0 $x1 [expr {min($y1, $wy0)}]] [list $x0 [expr {max($y0, $wy1)}] $x1 $y1] \
        [list $x0 [expr {max($y0, $wy0)}] [expr {min($x1, $wx0)}] [expr {min($y1, $wy1)}]] \
        [list [expr {max($x0, $wx1)}] [expr {max($y0, $wy0)}] $x1 [expr {min($y1, $wy1)}]]] {
      lassign $part px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend parts $part
      }
    }
    return $parts
  }

  # Every other net is held as special wiring of its own shapes, so that the router neither moves nor lowers it.
  proc hold_wire {net owner} {
    global held_shapes held_patches
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }

    # Patches (DEF RECT) are left out by the path iterator: the decoder gives their layer and point, and the wire's
    # own data their offsets.
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend patches $index
      }
    }
    if {[llength $patches]} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
          lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
          set patches [lassign $patches index]
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + [$wire getData $index]}] \
            [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
            [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
          incr held_shapes
          incr held_patches
        }
      }
    }
    odb::dbWire_destroy $wire
  }

  set held 0
  set ::held_shapes 0
  set ::held_patches 0
  set routed [expr {$round eq "branches" ? [dict keys $extended] : $round eq "all" ? $listed : $others}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $listed && $session eq "scratch"} continue
    if {[$net getName] in $others && $session eq "scratch_nets"} continue
    hold_wire $net $net
    $net setSpecial
    incr held
  }

  # the held wiring freed around the anchors in the first session, held again
  if {$session eq "scratch_nets"} {
    foreach line [split [read_text $out/freed.txt] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {![llength $words]} continue
      set holder [$block findNet [lindex $words 0]]
      if {$holder eq "NULL"} {
        utl::error FLW 1021 "no net [lindex $words 0] for the freed wiring"
      }
      set swire [odb::dbSWire_create $holder ROUTED]
      if {[lindex $words 1] eq "via"} {
        lassign $words name kind via_name x y
        set via [[ord::get_db_tech] findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $words name kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
  }

  # An extended net's wiring is held by a net of its own for this session, since the router routes no net that
  # has special wiring. The net keeps, beside its new pins, the one old pin nearest to them as the branch's anchor,
  # and its other pins leave it, since the held wiring serves them. The branch meets the anchor pin at an access
  # point of its own, and the pin joins it to the held wiring.
  # the layer of a held shape, the bottom layer for a via
  proc sbox_layer {sbox} {
    if {![$sbox isVia]} {
      return [[$sbox getTechLayer] getName]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    return [[$via getBottomLayer] getName]
  }

  set hold_count 0
  set holders [dict create]
  set kept_accesses {}
  set anchor_cells {}
  set anchor_rule [expr {[info exists ::env(METAL_ANCHOR)] ? $::env(METAL_ANCHOR) : "driver"}]
  set free [expr {round(([info exists ::env(METAL_ANCHOR_FREE)] ? $::env(METAL_ANCHOR_FREE) : 0.5) * \
    [$block getDbUnitsPerMicron])}]
  set freed_listing [open $out/freed_[expr {$session eq "scratch" ? "branches" : "nets"}].txt w]
  dict for {name words} [expr {$round in {branches all} ? $extended : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 1013 "extended net $name is missing or has no wiring"
    }
    set holder [odb::dbNet_create $block "metal_hold_[incr hold_count]"]
    $holder setSpecial
    hold_wire $net $holder
    dict set holders [$holder getName] $name

    # new pins, and the anchors of a net cut into pieces
    set new_terms {}
    set anchors {}
    foreach word $words {
      if {![regexp {^(new|anchor):(.+)$} $word -> kind pin]} {
        utl::error FLW 1017 "unparsed word $word for extended net $name"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        utl::error FLW 1014 "$kind pin $pin of extended net $name is not on it"
      }
      if {$kind eq "new"} {
        lappend new_terms $iterm
      } else {
        lappend anchors $iterm
      }
    }

    # Without listed anchors the branch leaves from one old pin: the driver's output, where the held wiring starts
    # (METAL_ANCHOR driver), or the one nearest to the new pins. Two branches leaving pins of one small cell crowd
    # each other, so each anchor takes a cell of its own.
    if {![llength $anchors]} {
      set sum_x 0
      set sum_y 0
      foreach iterm $new_terms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set cx [expr {$sum_x / max(1, [llength $new_terms])}]
      set cy [expr {$sum_y / max(1, [llength $new_terms])}]
      set nearest ""
      foreach iterm [$net getITerms] {
        if {$iterm in $new_terms || [$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getInst] getName] in $anchor_cells} continue
        if {$anchor_rule eq "driver" && ![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set anchors [list $iterm]
        }
      }
    }
    if {![llength $anchors] || [llength [$net getBTerms]]} {
      utl::error FLW 1015 "extended net $name has no old pin to anchor its branch, or has a port"
    }
    foreach anchor $anchors {
      lappend anchor_cells [[$anchor getInst] getName]
    }
    set apart 0
    foreach iterm [$net getITerms] {
      if {$iterm ni $anchors && $iterm ni $new_terms && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        incr apart
      }
    }

    # The held wiring within METAL_ANCHOR_FREE um of each anchor's access via leaves it, on met1 to met3 and their
    # vias, so that the branch can take the same access point and way out; the splice keeps the base wiring whole.
    set freed {}
    foreach anchor $anchors {
      set pin_box [$anchor getBBox]
      foreach swire [$holder getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [sbox_layer $sbox] ne "li1"} continue
          if {[$sbox xMax] < [$pin_box xMin] || [$sbox xMin] > [$pin_box xMax] || [$sbox yMax] < [$pin_box yMin] ||
              [$sbox yMin] > [$pin_box yMax]} continue
          lappend freed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set removed 0
    set kept_apart {}
    set kept_parts {}
    foreach swire [$holder getSWires] {
      foreach sbox [$swire getWires] {
        set layer [sbox_layer $sbox]
        foreach box $freed {
          lassign $box x0 y0 x1 y1
          if {$layer in {li1 met1 met2 met3} && [$sbox xMax] >= $x0 - $free &&
              [$sbox xMin] <= $x1 + $free && [$sbox yMax] >= $y0 - $free && [$sbox yMin] <= $y1 + $free} {
            if {[$sbox isVia]} {
              set via [$sbox getTechVia]
              if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
              }
              set via_box [$via getBBox]
              lappend kept_apart [list via $via [expr {[$sbox xMin] - [$via_box xMin]}] \
                [expr {[$sbox yMin] - [$via_box yMin]}]]
            } else {
              # a wire is cut at the zone's edge, and only its part inside is freed
              set zone [list [expr {$x0 - $free}] [expr {$y0 - $free}] [expr {$x1 + $free}] [expr {$y1 + $free}]]
              set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
              set inside [list [expr {max([$sbox xMin], [lindex $zone 0])}] [expr {max([$sbox yMin], [lindex $zone 1])}] \
                [expr {min([$sbox xMax], [lindex $zone 2])}] [expr {min([$sbox yMax], [lindex $zone 3])}]]
              lappend kept_apart [list rect [$sbox getTechLayer] {*}$inside]
              foreach part [less_window $rect $zone] {
                lappend kept_parts [list [$sbox getTechLayer] {*}$part]
              }
            }
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
    if {[llength $kept_parts]} {
      set swire [odb::dbSWire_create $holder ROUTED]
      foreach part $kept_parts {
        lassign $part layer px0 py0 px1 py1
        odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 NONE
      }
    }
    foreach shape $kept_apart {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        puts $freed_listing "[$holder getName] via [$via getName] $x $y"
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        puts $freed_listing "[$holder getName] rect [$layer getName] $x0 $y0 $x1 $y1"
      }
    }
    foreach box $freed {
      lassign $box x0 y0 x1 y1
      lappend kept_accesses [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $anchors]
    }
    puts "metal: extended net $name: anchors [lmap anchor $anchors { string cat [[$anchor getInst] getName] / \
      [[$anchor getMTerm] getName] }], [llength $new_terms] new pins, $apart pins held apart, $removed held shapes\
      at the anchors freed"
  }
  close $freed_listing
  if {$round in {branches all}} {
    file rename -force $out/freed_branches.txt $out/freed.txt
  }
  puts "metal: $held nets held as special wiring with $::held_shapes shapes, $::held_patches of them patches"

  # A new via on a pin where the base had none may reach past the pin's li1, so every pin that had an access via
  # keeps it: mcon is blocked around the pin but for the old cut and its spacing.
  set mcon [[ord::get_db_tech] findLayer mcon]
  set window [expr {[$mcon getWidth] / 2 + [$mcon getSpacing]}]
  foreach access $accesses {
    lassign $access pin x y
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1019 "access pin $pin is not in the patched database"
    }
    lappend kept_accesses [list $x $y [list $iterm]]
  }
  # li1 shapes of a pin, shrunk by METAL_ACCESS_SHRINK um (none by default)
  proc pin_rects {iterm shrink} {
    set transform [[$iterm getInst] getTransform]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "li1"} continue
        # the instance's orientation and offset on both corners, since the binding transforms no rectangle
        lassign [$transform getOffset] offset_x offset_y
        set xs {}
        set ys {}
        foreach {px py} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
          switch -- [$transform getOrient] {
            R0 { set qx $px; set qy $py }
            R180 { set qx [expr {-$px}]; set qy [expr {-$py}] }
            MX { set qx $px; set qy [expr {-$py}] }
            MY { set qx [expr {-$px}]; set qy $py }
            default { utl::error FLW 1020 "pin of [[$iterm getInst] getName] in orientation [$transform getOrient]" }
          }
          lappend xs [expr {$qx + $offset_x}]
          lappend ys [expr {$qy + $offset_y}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lappend rects [list [expr {[lindex $xs 0] + $shrink}] [expr {[lindex $ys 0] + $shrink}] \
          [expr {[lindex $xs 1] - $shrink}] [expr {[lindex $ys 1] - $shrink}]]
      }
    }
    return $rects
  }


  set shrink [expr {round([info exists ::env(METAL_ACCESS_SHRINK)] ? $::env(METAL_ACCESS_SHRINK) * [$block getDbUnitsPerMicron] : 0)}]
  set windows {}
  foreach access $kept_accesses {
    lassign $access x y
    lappend windows [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  }
  set blocks 0
  set done {}
  foreach access $kept_accesses {
    lassign $access x y iterms
    foreach iterm $iterms {
      set box [$iterm getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] || $iterm in $done} continue
      lappend done $iterm
      set rects [pin_rects $iterm $shrink]
      foreach cut $windows {
        set rects [concat {*}[lmap rect $rects { less_window $rect $cut }]]
      }
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx1 > $rx0 && $ry1 > $ry0} {
          odb::dbObstruction_create $block $mcon $rx0 $ry0 $rx1 $ry1
          incr blocks
        }
      }
    }
  }
  puts "metal: [llength $kept_accesses] access vias kept, $blocks mcon blocks around them"
  set listing [open $out/accesses_$round.txt w]
  foreach access $kept_accesses {
    puts $listing [lrange $access 0 1]
  }
  close $listing

  # The metal fill stays in place, so it is given to the router as obstructions up to met3.
  set blocked 0
  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 4} continue
    set rect [$fill getRect]
    odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    incr blocked
  }
  puts "metal: $blocked fill shapes on met1 to met3 taken as obstructions"
  puts [format "metal: held in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

  # the changed nets of this session
  set_routing_layers -signal met1-met3 -clock met1-met3
  set iterations [expr {[info exists ::env(METAL_ITERATIONS)] ? $::env(METAL_ITERATIONS) : 64}]
  foreach name $listed {
    if {$name ni $routed && $session eq "scratch"} {
      [$block findNet $name] setSpecial
    }
  }
  set lengths [open $out/wire_length_$round.txt w]
  set unrouted {}
  global_route -allow_congestion -verbose
  set drc_report $out/scratch_drc_$round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

  # A violation between an extended net and the net that holds its wiring is none in the layout, where both are
  # one net: it is counted apart in the first session.
  set violations 0
  set same_net 0
  foreach {all srcs} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read_text $drc_report]] {
    set names [lsort [lmap word $srcs { string map {net: {}} $word }]]
    set own 0
    foreach candidate $names {
      if {$round in {branches all} && [dict exists $holders $candidate] && [llength $names] == 2 &&
          [dict get $holders $candidate] in $names} {
        set own 1
      }
    }
    if {$own} {
      incr same_net
    } else {
      incr violations
    }
  }
  if {$violations + $same_net != [regexp -all -line {^\s*violation type} [read_text $drc_report]]} {
    utl::error FLW 1016 "the routing report's violations and their sources do not match: $drc_report"
  }

  # The freed parts are the extended net's own in the layout: another changed net routed over them, or within a
  # wire's spacing, would short to it once the splice puts them back.
  set intrusions 0
  if {[file exists $out/freed.txt] && $round ne "nets"} {
    set freed_rects {}
    foreach line [split [read_text $out/freed.txt] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 1] eq "rect"} {
        lassign $words holder kind layer x0 y0 x1 y1
        lappend freed_rects [list [dict get $holders $holder] $layer $x0 $y0 $x1 $y1]
      } elseif {[lindex $words 1] eq "via"} {
        lassign $words holder kind via_name x y
        set via [[ord::get_db_tech] findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          lappend freed_rects [list [dict get $holders $holder] $layer [expr {$x + [$via_box xMin]}] \
            [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name $routed {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} continue
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set boxes {}
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set ox [expr {[$shape xMin] - [$via_box xMin]}]
            set oy [expr {[$shape yMin] - [$via_box yMin]}]
            foreach box [$via getBoxes] {
              lappend boxes [list [[$box getTechLayer] getName] [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
            }
          } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set gap [[[ord::get_db_tech] findLayer $layer] getSpacing]
            foreach rect $freed_rects {
              lassign $rect owner rect_layer rx0 ry0 rx1 ry1
              if {$owner ne $name && $rect_layer eq $layer && $x1 + $gap > $rx0 && $x0 - $gap < $rx1 &&
                  $y1 + $gap > $ry0 && $y0 - $gap < $ry1} {
                incr intrusions
                puts "metal: $name reaches the freed wiring of $owner on $layer at ($x0 $y0)"
              }
            }
          }
        }
      }
    }
  }
  incr violations $intrusions
  foreach name $routed {
    set net [$block findNet $name]
    # a net left with its driver alone has nothing to route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts $lengths [format "%s 0.00 single pin" $name]
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
      continue
    }
    puts $lengths [format "%s %.2f" $name [wire_length $net]]
  }
  foreach name $listed {
    if {$name ni $routed && $session eq "scratch"} {
      [$block findNet $name] clearSpecial
    }
  }
  write_def $out/scratch_$round.def
  close $lengths
  if {[llength $unrouted]} {
    utl::error FLW 1001 "[llength $unrouted] nets have no wiring after detailed routing: $unrouted"
  }
  puts "metal: $same_net violations between an extended net and its held wiring, one net in the layout"
  puts "metal: $violations routing violations"
  set listing [open $out/violations_$round.txt w]
  puts $listing "$violations $same_net"
  close $listing
  if {$violations > 0} {
    utl::error FLW 1002 "the changed nets do not route clean on met1 to met3: $violations violations, see\
      $out/scratch_drc_*.rpt"
  }
  exit
}

if {$session eq "netlist"} {
  read_db $out/6_final.odb
  set ::env(REPORTS_DIR) $out
  source $::env(FLOW_HOME)/scripts/util.tcl
  write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
  exit
}

if {$session eq "final"} {
  read_design $out/spliced.def
  set block [ord::get_db_block]

  # dont_touch by name from the patched database, since DEF does not carry it
  set patched [odb::dbDatabase_create]
  odb::read_db $patched [file normalize $::env(METAL_PATCHED_ODB)]
  set patched_block [[$patched getChip] getBlock]
  set held_insts 0
  foreach inst [$patched_block getInsts] {
    if {![$inst isDoNotTouch]} continue
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
      utl::error FLW 1003 "instance [$inst getName] of the patched database is not in the spliced DEF"
    }
    $copy setDoNotTouch 1
    incr held_insts
  }
  set held_nets 0
  foreach net [$patched_block getNets] {
    if {![$net isDoNotTouch]} continue
    set copy [$block findNet [$net getName]]
    if {$copy eq "NULL"} {
      utl::error FLW 1004 "net [$net getName] of the patched database is not in the spliced DEF"
    }
    $copy setDoNotTouch 1
    incr held_nets
  }
  puts "metal: dont_touch set on $held_insts instances and $held_nets nets"
  if {![design_is_routed]} {
    utl::error FLW 1005 "the spliced design has unrouted nets"
  }

  # Read from DEF, the database is flat: scripts/wire_copy.py puts its changed wires into the patched database,
  # which keeps the base's hierarchy, and checks that the two are otherwise equal.
  write_db $out/routed_flat.odb
  file copy -force [file rootname $::env(METAL_BASE_DEF)].sdc $out/6_final.sdc

  # The spliced DEF stands as the final DEF. Written again from this database, it would list the supply pins in
  # another order and lose the supply nets' entries under NETS, since read_def marks those connections special.
  file copy -force $out/spliced.def $out/6_final.def

  set antennas [check_antennas -report_file $out/antennas.log]
  set report [open $out/antennas.txt w]
  puts $report $antennas
  close $report
  exit
}

# Runs this script again in a session of its own and returns its run time in seconds.
proc run_session {name} {
  global out threads
  set started [clock milliseconds]
  set ::env(METAL_SESSION) $name
  if {[catch {exec openroad -no_splash -no_init -threads $threads -exit eco/metal_route.tcl >& $out/$name.log}]} {
    utl::error FLW 1006 "the $name session failed, see $out/$name.log"
  }
  return [expr {([clock milliseconds] - $started) / 1000.0}]
}
set times [dict create]

# patched DEF
set started [clock milliseconds]
read_db [file normalize $::env(METAL_PATCHED_ODB)]
set block [ord::get_db_block]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1007 "listed net $name is not in the patched database"
  }
  if {[$net isSpecial] || ([$net getWire] ne "NULL" && ![dict exists $extended $name])} {
    utl::error FLW 1008 "listed net $name still has wiring in the patched database"
  }
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $listed} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 1009 "[llength $open_nets] unlisted nets have no wiring: [lrange $open_nets 0 9]"
}
write_def $out/patched.def
dict set times patched [expr {([clock milliseconds] - $started) / 1000.0}]

dict set times scratch [run_session scratch]
if {$two_rounds} {
  dict set times scratch_nets [run_session scratch_nets]
}
set violations 0
set same_net 0
set lengths [open $out/wire_length.txt w]
set accesses_file [open $out/accesses.txt w]
foreach round [expr {$two_rounds ? {branches nets} : {all}}] {
  puts -nonewline $accesses_file [read_text $out/accesses_$round.txt]
  lassign [read_text $out/violations_$round.txt] count own
  incr violations $count
  incr same_net $own
  puts -nonewline $lengths [read_text $out/wire_length_$round.txt]
}
close $lengths
close $accesses_file
file copy -force $out/scratch_[expr {$two_rounds ? "nets" : "all"}].def $out/scratch.def
set listing [open $out/violations.txt w]
puts $listing "$violations $same_net"
close $listing

# splice, checked against the base
# Nets in METAL_TRIMMED only lost pins and keep their trimmed base wiring from the patched database.
set started [clock milliseconds]
set trimmed_option {}
if {[info exists ::env(METAL_TRIMMED)] && $::env(METAL_TRIMMED) ne ""} {
  set trimmed_option [list --trimmed $::env(METAL_TRIMMED)]
}
if {[dict size $extended]} {
  lappend trimmed_option --extended $::env(METAL_EXTENDED)
  if {$two_rounds} {
    lappend trimmed_option --scratch-branches $out/scratch_branches.def
  }
}
if {[catch {exec python3 scripts/def_splice.py --patched $out/patched.def --scratch $out/scratch.def \
    --base $::env(METAL_BASE_DEF) --nets $::env(METAL_NETS) --lef $tech_lef --out $out/spliced.def \
    --accesses $out/accesses.txt {*}$trimmed_option >& $out/splice.log}]} {
  utl::error FLW 1010 "the splice failed, see $out/splice.log"
}
dict set times splice [expr {([clock milliseconds] - $started) / 1000.0}]

dict set times final [run_session final]

# the final database with the base's hierarchy, and its netlist
set started [clock milliseconds]
set changed_nets $out/changed_nets.txt
set listing [open $changed_nets w]
puts $listing [join $listed "\n"]
if {[info exists ::env(METAL_TRIMMED)] && $::env(METAL_TRIMMED) ne ""} {
  puts -nonewline $listing [read_text $::env(METAL_TRIMMED)]
}
close $listing
if {[catch {exec openroad -python -no_splash -exit scripts/wire_copy.py --patched [file normalize $::env(METAL_PATCHED_ODB)] \
    --routed $out/routed_flat.odb --nets $changed_nets --out $out/6_final.odb >& $out/wire_copy.log}]} {
  utl::error FLW 1022 "the wire copy failed, see $out/wire_copy.log"
}
dict set times copy [expr {([clock milliseconds] - $started) / 1000.0}]
dict set times netlist [run_session netlist]

# GDS as the ECO rounds stream it, with the technology's LEF paths counted from this folder
set started [clock milliseconds]
file copy -force $tech_lef $out/klayout_tech.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/sky130hd.lyt \
  --output $out/klayout.lyt --lef-files $out/klayout_tech.lef {*}$cell_lefs --reference-dir $out
set gds_in [list $platform/gds/sky130_fd_sc_hd.gds \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds]
file delete $out/6_final.gds
set failed [catch {exec klayout -zz -rd design_name=bde -rd in_def=$out/6_final.def -rd in_files=$gds_in -rd seal_file= \
  -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out/gds.log}]
if {$failed || ![file exists $out/6_final.gds] || [regexp -nocase {warning|error} [read_text $out/gds.log]]} {
  utl::error FLW 1011 "streaming the GDS failed or warned, see $out/gds.log"
}
dict set times gds [expr {([clock milliseconds] - $started) / 1000.0}]

# summary
lassign [read_text $out/violations.txt] violations same_net
set antennas [string trim [read_text $out/antennas.txt]]
set summary [open $out/summary.txt w]
puts $summary "metal-only routing of [llength $listed] nets from [file normalize $::env(METAL_PATCHED_ODB)]"
puts $summary "routing violations $violations (and $same_net between an extended net and its held wiring, one net in\
  the layout), antenna violations $antennas"
puts $summary [format "%-40s %12s" net "wire um"]
foreach line [split [string trim [read_text $out/wire_length.txt]] "\n"] {
  puts $summary [format "%-40s %12s" {*}$line]
}
dict for {step seconds} $times {
  puts $summary [format "%-8s %8.1f s" $step $seconds]
}
close $summary
puts [read_text $out/summary.txt]
if {$antennas > 0} {
  utl::error FLW 1012 "$antennas antenna violations, see $out/antennas.log"
}
