# Procedures that the ECO stages share: timing in sessions of their own, the start's cells and nets, legalization
# of changed cells only, routing of changed nets, and the finishing steps

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Each mode and corner is timed in a session of its own, as at sign-off: the mode SDCs take their port budgets from
# the clock arrival at a reference pin, and the sign-off SDC helper accepts such an input delay once a session.
# The database is extracted first unless spef_folder already holds CORNER.spef for it.
proc time_database {odb folder spef_folder} {
  global corners threads
  if {$spef_folder eq ""} {
    set spef_folder $folder
    set rules {}
    foreach {corner cells sram rcx} $corners { lappend rules $corner $rcx }
    set ::env(ECO_EXTRACT_ODB) $odb
    set ::env(ECO_EXTRACT_CORNERS) $rules
    set ::env(ECO_EXTRACT_OUT) $folder
    if {[catch {exec openroad -no_splash -no_init -threads $threads -exit eco/extract.tcl >& $folder/extract.log}]} {
      utl::error FLW 994 "extraction of $odb failed, see $folder/extract.log"
    }
  }
  set results {}
  set report [open $folder/failing.rpt w]
  foreach mode {func shift} {
    foreach {corner cells sram rcx} $corners {
      set ::env(ECO_TIMING_CELLS) $cells
      set ::env(ECO_TIMING_SRAM) $sram
      set ::env(ECO_TIMING_ODB) $odb
      set ::env(ECO_TIMING_SPEF) $spef_folder/$corner.spef
      set ::env(ECO_TIMING_MODE) $mode
      set ::env(ECO_TIMING_CORNER) $corner
      set ::env(ECO_TIMING_OUT) $folder/${mode}_$corner
      if {[catch {exec openroad -no_splash -no_init -threads $threads -exit eco/timing.tcl >& $folder/${mode}_$corner.log}]} {
        utl::error FLW 995 "timing of $mode at $corner failed, see $folder/${mode}_$corner.log"
      }
      set line [string trim [read_text $folder/${mode}_$corner.txt]]
      puts "eco: $line"
      puts $report "# $line"
      puts -nonewline $report [read_text $folder/${mode}_$corner.rpt]
      dict set results $mode $corner [lrange $line 2 end]
    }
  }
  close $report
  return $results
}

proc count_failing {results} {
  set setup 0
  set hold 0
  dict for {mode by_corner} $results {
    dict for {corner figures} $by_corner {
      incr setup [dict get $figures failing_setup]
      incr hold [dict get $figures failing_hold]
    }
  }
  return [list $setup $hold]
}

# standard cells and nets as the start has them, fillers aside
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
proc standard_cell {inst} {
  expr {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"}
}

# the start's standard cells and the pins of its nets
proc record_start {block} {
  set ::start_cells [dict create]
  set ::start_pins [dict create]
  foreach inst [$block getInsts] {
    if {[standard_cell $inst]} {
      dict set ::start_cells [$inst getName] [cell_state $inst]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::start_pins [$net getName] [net_pins $net]
    }
  }
}

# Fillers and metal fill come off before a change and are placed again after routing.
proc strip_fill {block} {
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
}

# Only new and resized cells are legalized: every other cell is locked meanwhile.
proc legalize_changed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source flow/tie_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins changed or moved lose their wires
proc unroute_changed {block} {
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![standard_cell $inst]} continue
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  return [lsort [dict keys $rerouted]]
}

# detailed routing, then antennas
proc route_clean {out} {
  set drc_report $out/route_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 5} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
  set violations [regexp -all -line {^\s*violation type} [read_text $drc_report]]
  set antennas [check_antennas -report_file $out/antennas.log]
  puts "eco: $violations routing violations and $antennas antenna violations after $antenna_rounds antenna rounds"
  if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
    utl::error FLW 991 "the round's routing is not clean: $violations violations, $antennas antenna violations"
  }
}

# fillers, supplies and metal fill
proc finish_layout {block} {
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 992 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
  source flow/final_fill.tcl
}

# cells added, resized, moved or removed against the start; cells named with the spare prefix are counted apart
proc count_touched {block {spare_prefix spare_}} {
  set counts [dict create added 0 resized 0 moved 0 removed 0 spares 0]
  set final_cells [dict create]
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $::start_cells $name]} {
      if {[string match $spare_prefix* $name]} {
        dict incr counts spares
      } else {
        dict incr counts added
      }
    } elseif {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } elseif {[dict get $::start_cells $name] ne [cell_state $inst]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys $::start_cells] {
    if {![dict exists $final_cells $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

# netlist, constraints and DEF as the ORFS final stage writes them; its helpers read REPORTS_DIR when sourced
proc write_outputs {out} {
  set ::env(REPORTS_DIR) $out
  source $::env(FLOW_HOME)/scripts/util.tcl
  write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
  write_sdc -no_timestamp $out/6_final.sdc
  source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $out/6_final.def
}
