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
source eco/common.tcl

# Release 1.2 repairs hold up to a target above zero (ECO_HOLD_TARGET, ns); the timing sessions count endpoints below it.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
set ::env(ECO_HOLD_TARGET) $hold_target

# corners: cell library, SRAM view and extraction rules
set corners {}
foreach {corner sram rules} {ss_100C_1v60 slow max ff_n40C_1v95 fast min tt_025C_1v80 typical nom} {
  lappend corners $corner $::env(ECO_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib \
    $::env(ECO_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_$sram.lib $::env(ECO_RCX_RULES).$rules.calibre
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

record_start $block

if {$failing_setup == 0 && $failing_hold == 0} {
  puts "eco: nothing fails at clk_pix $period ns in either mode at any corner, so the round changes nothing:\
    no repair, no re-route, and its database is a copy of the start"
  file copy -force $start $out/6_final.odb
} else {
  strip_fill $block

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

  # The clock nets, with the gates and buffers on them, keep their cells and wires. The clock roots are frozen, and the
  # resizer journal cannot undo a change on a net with a non-default rule (ODB-0445). The registers stay free: held,
  # they take no hold buffer at their data or scan inputs (RSZ-3009). A clock gate is held through its output.
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
        continue
      }
      $inst setDoNotTouch 1
    }
    incr clock_nets
  }
  puts "eco: $clock_nets clock nets and their cells held"

  # Margins cover the difference between this session, where one reference pin serves three corners, and sign-off.
  set setup_margin 0.05
  set hold_margin [expr {$hold_target + 0.02}]

  # setup: sizing first, then buffering
  if {$failing_setup > 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
  }

  # hold, with the fast corner loaded
  if {$failing_hold > 0 || [sta::worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  legalize_changed $block
  unroute_changed $block
  global_route -end_incremental
  route_clean $out
  finish_layout $block

  write_db $out/6_final.odb
}

set counts [count_touched $block]
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
set share [expr {100.0 * $touched / [dict size $::start_cells]}]
write_outputs $out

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
  [dict size $::start_cells] $share]
close $summary
puts [read_text $out/summary.txt]
if {$after_setup > 0 || $after_hold > 0} {
  utl::warn FLW 993 "$after_setup setup and $after_hold hold endpoints still fail at clk_pix $period ns"
}
