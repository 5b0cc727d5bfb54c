# Spare-cell groups for metal-only fixes, placed in free sites after remove_fillers and before incremental routing
#   place_spare_groups ?-prefix spare_? ?-reach 150? ?-margin 10? ?-share 0.02?

proc place_spare_groups {args} {
  set defaults {-prefix spare_ -reach 150.0 -margin 10.0 -share 0.02}
  foreach key [dict keys $args] {
    if {![dict exists $defaults $key]} {
      utl::error FLW 963 "place_spare_groups: unknown option $key"
    }
  }
  set options [dict merge $defaults $args]
  set prefix [dict get $options -prefix]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set start_time [clock milliseconds]

  # standard cells, and the ones to cover
  set standard 0
  set diodes 0
  set macros 0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $prefix* [$inst getName]]} {
      utl::error FLW 964 "place_spare_groups: the block already holds spare cells ([$inst getName])"
    }
    switch [$master getType] {
      BLOCK { incr macros; continue }
      CORE_ANTENNACELL { incr diodes; continue }
      CORE {}
      default continue
    }
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    incr standard

    # A tie cell is never the object of a metal-only fix, and the macros' port 1 ties sit in the edge rows.
    if {[string match *conb* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $cells]} {
    utl::error FLW 965 "place_spare_groups: no standard cells to cover"
  }

  # group contents, widest first
  set members {
    sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    mux2_1 sky130_fd_sc_hd__mux2_1
    a21oi_1 sky130_fd_sc_hd__a21oi_1
    buf_2 sky130_fd_sc_hd__buf_2
    inv_2 sky130_fd_sc_hd__inv_2
    inv_1 sky130_fd_sc_hd__inv_1
    nand2_1 sky130_fd_sc_hd__nand2_1
    nor2_1 sky130_fd_sc_hd__nor2_1
    conb_1 sky130_fd_sc_hd__conb_1
  }
  set db [ord::get_db]
  set masters [dict create]
  foreach {kind name} $members {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 966 "place_spare_groups: no master $name"
    }
    dict set masters $kind $master
  }
  set group_size [dict size $masters]
  set most_groups [expr {int(floor([dict get $options -share] * $standard / $group_size))}]

  # rows by their index from the lowest
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
  set rows_at [dict create]
  set row_info [dict create]
  foreach row $rows {
    lassign [$row getOrigin] x y
    set id [$row getId]
    dict lappend rows_at [expr {($y - $bottom) / $row_height}] $id
    dict set row_info $id [list $x $y [$row getSiteCount] [$row getOrient]]
    set marks($id) {}
  }

  # Boxes that take sites: cells and hard blockages (kind 1), signal met1 and its vias (kind 2). Sites of kind 2 are
  # used only where no free site is near, because a cell there makes the router move a routed net. A conb_1 keeps
  # one site free on each side, because beside some cells (o21ai_0, and3_1) it breaks npc.2.
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set pad [string match *__conb_1 [[$inst getMaster] getName]]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad 1
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
          if {$layer ne "li1" && $layer ne "met1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "met1"} {
          continue
        }
        lappend boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0 2
      }
    }
  }
  foreach {xmin ymin xmax ymax pad kind} $boxes {
    set first [expr {int(floor(double($ymin - $bottom) / $row_height))}]
    set last [expr {int(floor(double($ymax - 1 - $bottom) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
      if {![dict exists $rows_at $index]} continue
      foreach id [dict get $rows_at $index] {
        lassign [dict get $row_info $id] x y count
        set start [expr {max(0, int(floor(double($xmin - $x) / $site_width)) - $pad)}]
        set end [expr {min($count - 1, int(ceil(double($xmax - $x) / $site_width)) - 1 + $pad)}]
        if {$start <= $end} {
          lappend marks($id) $start $end $kind
        }
      }
    }
  }
  unset boxes

  # each row as two strings of sites: strict (0 only where nothing lies) and loose (met1 allowed)
  foreach id [dict keys $row_info] {
    set count [lindex [dict get $row_info $id] 2]
    set strict($id) [string repeat 0 $count]
    set loose($id) $strict($id)
    foreach {start end kind} [lsort -stride 3 -index 2 -integer -decreasing $marks($id)] {
      set strict($id) [string replace $strict($id) $start $end [string repeat $kind [expr {$end - $start + 1}]]]
      if {$kind == 1} {
        set loose($id) [string replace $loose($id) $start $end [string repeat 1 [expr {$end - $start + 1}]]]
      }
    }
  }
  array unset marks

  # Targets by a sweep from west to east over 10 um bins of cells: the westmost bin that no target covers yet picks,
  # among the row positions within the aim of it, the one that covers the most uncovered bins. The aim is the reach
  # less a margin for the spread of a group's cells around its target.
  set bin [expr {10.0 * $dbu}]
  set aim [expr {([dict get $options -reach] - [dict get $options -margin]) * $dbu}]
  set radius [expr {$aim / $bin}]
  set offsets {}
  for {set dx [expr {-int($radius)}]} {$dx <= $radius} {incr dx} {
    for {set dy [expr {-int($radius)}]} {$dy <= $radius} {incr dy} {
      if {hypot($dx, $dy) <= $radius} { lappend offsets $dx $dy }
    }
  }
  foreach {x y} $cells {
    set open([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) 1
  }
  set sweep [lsort -integer -index 0 [lmap key [array names open] { split $key , }]]
  set targets {}
  foreach seed $sweep {
    lassign $seed seed_x seed_y
    if {![info exists open($seed_x,$seed_y)]} continue
    set best -1
    for {set px $seed_x} {$px <= $seed_x + $radius} {incr px 2} {
      for {set py [expr {$seed_y - int($radius)}]} {$py <= $seed_y + $radius} {incr py 2} {
        if {hypot($px - $seed_x, $py - $seed_y) > $radius} continue

        # only where a row lies
        set x [expr {($px + 0.5) * $bin}]
        set y [expr {($py + 0.5) * $bin}]
        set index [expr {int(floor(($y - $bottom) / $row_height))}]
        if {![dict exists $rows_at $index]} continue
        set inside 0
        foreach id [dict get $rows_at $index] {
          lassign [dict get $row_info $id] row_x row_y count
          if {$x >= $row_x && $x <= $row_x + $count * $site_width} { set inside 1 }
        }
        if {!$inside} continue

        set covered 0
        foreach {dx dy} $offsets {
          if {[info exists open([expr {$px + $dx}],[expr {$py + $dy}])]} { incr covered }
        }
        if {$covered > $best} {
          set best $covered
          set choice [list $px $py]
        }
      }
    }
    if {$best < 0} {
      utl::error FLW 973 "place_spare_groups: no row within [format %.0f [expr {$aim / $dbu}]] um of\
        ([format %.1f [expr {$seed_x * $bin / $dbu}]], [format %.1f [expr {$seed_y * $bin / $dbu}]]) um"
    }
    lassign $choice px py
    foreach {dx dy} $offsets {
      unset -nocomplain open([expr {$px + $dx}],[expr {$py + $dy}])
    }
    lappend targets [expr {($px + 0.5) * $bin}] [expr {($py + 0.5) * $bin}]
  }
  set swept [expr {[llength $targets] / 2}]

  # Groups are placed cell by cell at the nearest free sites of the target, in the row's orientation, and the
  # nearest group of every cell is kept up to date. Where a cell stays out of reach, a group is aimed at it.
  set nearest [lrepeat [expr {[llength $cells] / 2}] Inf]
  set search_rows 30
  set met1_penalty [expr {10.0 * $dbu}]
  set supplies [lmap net [$block getNets] { list $net [$net getSigType] }]
  set power [lsearch -inline -all -index 1 $supplies POWER]
  set ground [lsearch -inline -all -index 1 $supplies GROUND]
  if {[llength $power] != 1 || [llength $ground] != 1} {
    utl::error FLW 967 "place_spare_groups: expected one power and one ground net"
  }
  set power [lindex $power 0 0]
  set ground [lindex $ground 0 0]
  set groups {}
  set on_met1 0
  while {1} {
    if {![llength $targets]} {
      set worst 0
      set worst_at -1
      set position 0
      foreach distance $nearest {
        if {$distance > $worst} {
          set worst $distance
          set worst_at $position
        }
        incr position
      }
      if {$worst <= [dict get $options -reach] * $dbu || [llength $groups] >= $most_groups + 1} break
      set targets [lrange $cells [expr {2 * $worst_at}] [expr {2 * $worst_at + 1}]]
    }
    set targets [lassign $targets target_x target_y]
    set group [format "%sg%02d" $prefix [expr {[llength $groups] + 1}]]
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    set placed {}
    dict for {kind master} $masters {
      set padded [expr {$kind eq "conb_1"}]
      set width [expr {[$master getWidth] / $site_width + 2 * $padded}]
      set pattern [string repeat 0 $width]
      set line [expr {int(floor(($target_y - $bottom) / $row_height))}]
      set found [dict create strict {} loose {}]
      for {set step 0} {$step <= 2 * $search_rows} {incr step} {
        set index [expr {$line + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set rise [expr {abs($bottom + ($index + 0.5) * $row_height - $target_y)}]
        set loose_cost [lindex [dict get $found loose] 0]
        set strict_cost [lindex [dict get $found strict] 0]
        if {$loose_cost ne "" && $rise > $loose_cost + $met1_penalty && ($strict_cost eq "" || $rise > $strict_cost)} break
        if {![dict exists $rows_at $index]} continue
        foreach id [dict get $rows_at $index] {
          lassign [dict get $row_info $id] x y count
          if {$count < $width} continue
          set column [expr {min(max(0, int(round(($target_x - $x) / $site_width - $width / 2.0))), $count - $width)}]
          foreach class {strict loose} {
            set sites [set ${class}($id)]
            foreach start [list [string first $pattern $sites $column] [string last $pattern $sites [expr {$column + $width - 1}]]] {
              if {$start < 0} continue
              set cost [expr {abs($x + ($start + $width / 2.0) * $site_width - $target_x) + $rise}]
              set best [lindex [dict get $found $class] 0]
              if {$best eq "" || $cost < $best} {
                dict set found $class [list $cost $id $start]
              }
            }
          }
        }
      }
      lassign [dict get $found strict] strict_cost
      lassign [dict get $found loose] loose_cost
      if {$loose_cost eq ""} {
        utl::error FLW 968 "place_spare_groups: no free sites for $kind of $group near\
          ([format %.1f [expr {$target_x / $dbu}]], [format %.1f [expr {$target_y / $dbu}]]) um"
      }
      if {$strict_cost ne "" && $strict_cost <= $loose_cost + $met1_penalty} {
        lassign [dict get $found strict] cost id start
      } else {
        lassign [dict get $found loose] cost id start
        incr on_met1
      }

      # the cell, its padding sites taken as well
      lassign [dict get $row_info $id] x y count orient
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation [expr {$x + ($start + $padded) * $site_width}] $y
      $inst setPlacementStatus PLACED
      set end [expr {$start + $width - 1}]
      set strict($id) [string replace $strict($id) $start $end [string repeat 1 $width]]
      set loose($id) [string replace $loose($id) $start $end [string repeat 1 $width]]
      lappend placed $inst

      # ties and supplies
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
          $iterm connect $power
        } elseif {$type eq "GROUND"} {
          $iterm connect $ground
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    [[lindex $placed end] findITerm LO] connect $tie_net

    # Held from the resizer, so that repair neither uses nor removes them. ODB refuses a connection after this.
    foreach inst $placed {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    # the group's centre and each cell's nearest group
    set extents [lmap inst $placed { $inst getBBox }]
    set centre_x [expr {([tcl::mathfunc::min {*}[lmap box $extents { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $extents { $box xMax }]]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}[lmap box $extents { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $extents { $box yMax }]]) / 2.0}]
    lappend groups [list $group $centre_x $centre_y $placed]
    set position 0
    foreach {x y} $cells {
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < [lindex $nearest $position]} {
        lset nearest $position $distance
      }
      incr position
    }
  }

  # Legalization check with every existing instance locked: it must move no spare either. Statuses are restored after.
  set former [dict create]
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} continue
    dict set former $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [lmap group $groups { lmap inst [lindex $group 3] { list {*}[$inst getLocation] [$inst getOrient] } }]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  dict for {inst status} $former {
    $inst setPlacementStatus $status
  }
  set after [lmap group $groups { lmap inst [lindex $group 3] { list {*}[$inst getLocation] [$inst getOrient] } }]
  set moved 0
  foreach old [concat {*}$before] new [concat {*}$after] {
    if {$old ne $new} { incr moved }
  }

  # report
  set count [expr {[llength $groups] * $group_size}]
  set percent [expr {100.0 * $count / $standard}]
  set worst 0
  set worst_at 0
  set position 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_at $position
    }
    incr position
  }
  set spread 0
  foreach group $groups {
    lassign $group name centre_x centre_y placed
    foreach inst $placed {
      set box [$inst getBBox]
      set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y))}]
    }
  }
  puts "spares: [llength $groups] groups, $count instances and [llength $groups] nets named $prefix*;\
    [format %.2f $percent]% of $standard standard-cell instances"
  puts "spares: the block holds $standard standard cells, $diodes antenna diodes and $macros macros besides fillers and taps\
    ([expr {$standard + $diodes}] non-filler, non-tap standard-cell instances)"
  set kinds [dict create]
  foreach group $groups {
    foreach inst [lindex $group 3] {
      dict incr kinds [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    }
  }
  puts "spares: instances by kind: [join [lmap {kind number} $kinds { list $kind $number }] {, }]"
  puts "spares: worst distance from a standard cell to the centre of its nearest group\
    [format %.1f [expr {$worst / $dbu}]] um, at ([format %.1f [expr {[lindex $cells [expr {2 * $worst_at}]] / $dbu}]],\
    [format %.1f [expr {[lindex $cells [expr {2 * $worst_at + 1}]] / $dbu}]]) um; members within\
    [format %.1f [expr {$spread / $dbu}]] um of their group's centre"
  puts "spares: [expr {[llength $groups] - $swept}] groups added after the sweep's $swept"
  puts "spares: $on_met1 of $count placed under signal met1, $moved moved by the legalization check;\
    [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
  if {$worst > [dict get $options -reach] * $dbu} {
    utl::error FLW 969 "place_spare_groups: a standard cell lies [format %.1f [expr {$worst / $dbu}]] um from its\
      nearest group, over [dict get $options -reach] um"
  }
  if {$count > [dict get $options -share] * $standard} {
    utl::error FLW 971 "place_spare_groups: $count spare instances are over [dict get $options -share] of $standard"
  }
  if {$moved} {
    utl::error FLW 972 "place_spare_groups: the legalization moved $moved spare instances"
  }
  return [llength $groups]
}
