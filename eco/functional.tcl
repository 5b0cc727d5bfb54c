# Functional ECO of release 1.2 on the routed base of release 1.1: the patch that scripts/eco_patch.py derived, the
# spare-cell groups, legalization of the new cells alone and routing of the changed nets. The timing repair of the
# same stage follows in eco/round.tcl on the database written here.

set start [file normalize $::env(ECO_START_ODB)]
set out [file normalize $::env(ECO_OUT)]
if {[file dirname $start] eq $out} {
  utl::error FLW 980 "ECO_OUT $out is the folder of the start database"
}
file mkdir $out
source eco/common.tcl
source eco/spares.tcl

# the slow corner, for the slew, capacitance and wire length of the patch's nets
read_liberty $::env(ECO_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(ECO_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
read_db $start
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::env(CLK_PIX_PERIOD) $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc flow/constraints/bde_func.sdc
record_start $block
set started [clock seconds]

strip_fill $block
source flow/global_route.tcl
global_route -start_incremental

# the patch, its cells beside their loads
source $::env(ECO_PATCH_TCL)
set patch_cells [split [string trim [read_text $::env(ECO_PATCH_CELLS)]] "\n"]
foreach name $patch_cells {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 981 "patch cell $name is not in the block"
  }
}
legalize_changed $block
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [cell_state $inst]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 982 "$moved cells of the start moved in legalization"
}

# Nets that the patch's cells drive are buffered where they break the slew or capacitance limit or run over 300 um,
# since a crossing from the register file to the reconstruction spans the die. Only these nets are repaired, with the
# flow's 20% margins on slew and capacitance (without them a select net of ten loads read 0.511 ns at sign-off), and
# the new buffers are legalized like the patch.
estimate_parasitics -placement
set_dont_use $::env(ECO_DONT_USE)
set before [llength [$block getInsts]]
set repair_inputs [expr {[info exists ::env(ECO_REPAIR_INPUT_NETS)] && $::env(ECO_REPAIR_INPUT_NETS)}]
set repaired [dict create]
foreach name $patch_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $repaired [$net getName]]} continue
    if {[$iterm isOutputSignal] || ($repair_inputs && [$iterm isInputSignal])} {
      dict set repaired [$net getName] 1
      rsz::repair_net_cmd [sta::find_net [$net getName]] [sta::distance_ui_sta 300] 20 20
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] buffers on the patch's nets"
legalize_changed $block

# spare cells in the free sites that remain: release 1.2's groups for coverage, or groups planned for capacity
# beside the register banks where late changes land (ECO_SPARE_PLANNER, a command that writes the plan)
if {[info exists ::env(ECO_SPARE_PLANNER)] && $::env(ECO_SPARE_PLANNER) ne ""} {
  source eco/capacity_groups.tcl
  write_db $out/unspared.odb
  if {[catch {exec {*}$::env(ECO_SPARE_PLANNER) --odb $out/unspared.odb --plan $out/spare_plan.txt \
      >& $out/spare_plan.log} message]} {
    utl::error FLW 984 "the spare planner failed, see $out/spare_plan.log: $message"
  }
  puts [read_text $out/spare_plan.log]
  place_planned_groups $out/spare_plan.txt
  file delete $out/unspared.odb
} else {
  place_spare_groups -prefix spare_
}

# incremental routing of the changed nets
set rerouted [unroute_changed $block]
global_route -end_incremental
route_clean $out
finish_layout $block
write_db $out/patched.odb

# record: cells and places, nets routed again
set record [open $out/functional.txt w]
puts $record "functional ECO from $start: [llength $patch_cells] patch cells, [llength $rerouted] nets routed again,\
  [expr {[clock seconds] - $started}] s"
foreach name $patch_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "cell %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $rerouted {
  puts $record "net $name"
}
close $record

# Scan chains as stitched now: each chain walked back from its scan_out port to its scan_in port.
proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL"} {
      # port buffer
      set net [[$inst findITerm A] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
    if {[llength $flops] > 10000} {
      utl::error FLW 983 "chain $chain does not end"
    }
  }
  return [lreverse $flops]
}
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $out/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  lassign $line word chain domain count
  set flops [chain_flops $block $chain]
  puts $chains_out "chain $chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "eco: chain $chain $domain [llength $flops] flops (was $count)"
}
close $chains_in
close $chains_out
