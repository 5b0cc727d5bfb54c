# Timing ECO round on a routed bde database at the clk_pix period ECO_PERIOD

set start [file normalize $::env(ECO_START_ODB)]
set out [file normalize $::env(ECO_OUT)]
set period $::env(ECO_PERIOD)
set threads $::env(ECO_THREADS)
if {[file dirname $start] eq $out} {
  utl::error FLW 990 "ECO_OUT $out is the folder of the start database"
}
file mkdir $out/before $out/after
set ::env(CLK_PIX_PERIOD) $period

# corners: cell library, SRAM view and extraction rules
set corners {}
foreach {corner sram rules} {ss_100C_1v60 slow max ff_n40C_1v95 fast min tt_025C_1v80 typical nom} {
  lappend corners $corner $::env(ECO_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib \
    $::env(ECO_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_$sram.lib $::env(ECO_RCX_RULES).$rules.calibre
}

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

# timing of the start
set spef_folder [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set before [time_database $start $out/before $spef_folder]
if {$spef_folder eq ""} {
  set spef_folder $out/before
}
lassign [count_failing $before] failing_setup failing_hold
puts "eco: before the round, $failing_setup setup and $failing_hold hold endpoints fail at clk_pix $period ns"

# repair corners
define_corners ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
foreach {corner cells sram rcx} $corners {
  read_liberty -corner $corner $cells
  read_liberty -corner $corner $sram
}
read_db $start
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach {corner cells sram rcx} $corners {
  read_spef -corner $corner $spef_folder/$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/bde_func.sdc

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
set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
  if {[standard_cell $inst]} {
    dict set start_cells [$inst getName] [cell_state $inst]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

if {$failing_setup == 0 && $failing_hold == 0} {
  puts "eco: nothing fails at clk_pix $period ns in either mode at any corner, so the round changes nothing:\
    no repair, no re-route, and its database is a copy of the start"
  file copy -force $start $out/6_final.odb
} else {
  # Fillers and metal fill come off before the change and are placed again after routing.
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  # global routes of the routed nets
  source flow/global_route.tcl
  global_route -start_incremental

  # The resizer builds its buffered trees from the global routes, and with parasitics other than its own global-route
  # estimate it stops there with RSZ-0074. The extracted parasitics, read again after the estimate, carry the timing.
  estimate_parasitics -global_routing
  foreach {corner cells sram rcx} $corners {
    read_spef -corner $corner $spef_folder/$corner.spef
  }
  set_dont_use $::env(ECO_DONT_USE)

  # The clock nets, with the registers, gates and buffers on them, keep their cells and wires. The clock roots are
  # frozen, and the resizer journal cannot undo a change on a net with a non-default rule (ODB-0445).
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr clock_nets
  }
  puts "eco: $clock_nets clock nets and their cells held"

  # Margins cover the difference between this session, where one reference pin serves three corners, and sign-off.
  set setup_margin 0.05
  set hold_margin 0.02

  # setup: sizing first, then buffering
  if {$failing_setup > 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
  }

  # hold, with the fast corner loaded
  if {$failing_hold > 0 || [sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Only new and resized cells are legalized: every other cell is locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_state $inst]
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

  # nets whose pins changed or moved lose their wires
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![standard_cell $inst]} continue
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_state $inst]} continue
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
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  global_route -end_incremental

  # detailed routing, then antennas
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

  # fillers, supplies and metal fill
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

  write_db $out/6_final.odb
}

# cells added, resized, moved or removed against the start
set counts [dict create added 0 resized 0 moved 0 removed 0]
set final_cells [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  set name [$inst getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    dict incr counts moved
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $final_cells $name]} {
    dict incr counts removed
  }
}
set touched [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $touched / [dict size $start_cells]}]

# netlist, constraints and DEF as the ORFS final stage writes them; its helpers read REPORTS_DIR when sourced
set ::env(REPORTS_DIR) $out
source $::env(FLOW_HOME)/scripts/util.tcl
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $out/6_final.sdc
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/6_final.def

# timing of the result
set after [time_database $out/6_final.odb $out/after ""]
lassign [count_failing $after] after_setup after_hold

# summary
set summary [open $out/summary.txt w]
puts $summary "ECO round at clk_pix $period ns from $start"
puts $summary [format "%-6s %-13s %10s %10s %10s %10s %10s %10s" mode corner "WNS before" "TNS before" "hold before" \
  "WNS after" "TNS after" "hold after"]
foreach mode {func shift} {
  foreach {corner cells sram rcx} $corners {
    set old [dict get $before $mode $corner]
    set new [dict get $after $mode $corner]
    puts $summary [format "%-6s %-13s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $mode $corner \
      [dict get $old wns] [dict get $old tns] [dict get $old hold] [dict get $new wns] [dict get $new tns] [dict get $new hold]]
  }
}
puts $summary "failing endpoints before: $failing_setup setup, $failing_hold hold; after: $after_setup setup, $after_hold hold"
foreach mode {func shift} {
  foreach {corner cells sram rcx} $corners {
    puts $summary "worst after, $mode $corner: setup at [dict get $after $mode $corner setup_at],\
      hold at [dict get $after $mode $corner hold_at]"
  }
}
puts $summary [format "cells added %d, resized %d, moved %d, removed %d: %d of %d standard-cell instances (%.2f%%)" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] $touched \
  [dict size $start_cells] $share]
close $summary
puts [read_text $out/summary.txt]
if {$after_setup > 0 || $after_hold > 0} {
  utl::warn FLW 993 "$after_setup setup and $after_hold hold endpoints still fail at clk_pix $period ns"
}
