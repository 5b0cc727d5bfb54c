# Capacity spare groups from the plan of scripts/capacity_plan.py, placed after the patch in the free sites that remain
#   place_planned_groups PLAN ?PREFIX?

proc place_planned_groups {plan {prefix spare_}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # the block's supplies
  set supplies [lmap net [$block getNets] { list $net [$net getSigType] }]
  set power [lsearch -inline -all -index 1 $supplies POWER]
  set ground [lsearch -inline -all -index 1 $supplies GROUND]
  if {[llength $power] != 1 || [llength $ground] != 1} {
    utl::error FLW 1010 "place_planned_groups: expected one power and one ground net"
  }
  set power [lindex $power 0 0]
  set ground [lindex $ground 0 0]

  # cells by group, as planned
  set groups [dict create]
  set lines 0
  foreach line [split [string trim [read_text $plan]] "\n"] {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 5 || ![regexp "^${prefix}(g\\d+)_\\w+$" [lindex $line 0] -> group]} {
      utl::error FLW 1011 "place_planned_groups: cannot read the plan line '$line'"
    }
    dict lappend groups $group $line
    incr lines
  }
  if {$lines == 0} {
    utl::error FLW 1012 "place_planned_groups: the plan $plan holds no cells"
  }

  set placed {}
  dict for {group cells} $groups {
    if {[$block findNet ${prefix}${group}_tie_lo] ne "NULL"} {
      utl::error FLW 1013 "place_planned_groups: the block already holds the group $group"
    }
    set tie_net [odb::dbNet_create $block ${prefix}${group}_tie_lo]
    set tie ""
    set members {}
    foreach line $cells {
      lassign $line name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 1014 "place_planned_groups: no master $master_name, or $name exists"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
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
      if {[string match *__conb_1 $master_name]} {
        set tie $inst
      }
      lappend members $inst
    }
    if {$tie eq ""} {
      utl::error FLW 1015 "place_planned_groups: the group $group has no conb_1"
    }
    [$tie findITerm LO] connect $tie_net

    # held from the resizer, as release 1.2's groups
    foreach inst $members {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    lappend placed {*}$members
  }

  # Legalization check with every other instance locked: the plan is legal as given, so no spare may move.
  set planned [dict create]
  foreach inst $placed {
    dict set planned [$inst getName] 1
  }
  set former [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $planned [$inst getName]]} continue
    dict set former $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [lmap inst $placed { list {*}[$inst getLocation] [$inst getOrient] }]
  source flow/tie_padding.tcl
  detailed_placement
  dict for {inst status} $former {
    $inst setPlacementStatus $status
  }
  set after [lmap inst $placed { list {*}[$inst getLocation] [$inst getOrient] }]
  set moved 0
  foreach old $before new $after {
    if {$old ne $new} { incr moved }
  }
  puts "spares: [dict size $groups] planned groups, [llength $placed] instances, $moved moved by the legalization check"
  if {$moved} {
    utl::error FLW 1016 "place_planned_groups: the legalization moved $moved planned spare instances"
  }
  return [dict size $groups]
}
