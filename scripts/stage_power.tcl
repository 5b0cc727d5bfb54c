# Power of a flow stage's database on the workload's activity, at the typical corner, to judge a change at placement
# or after the tree before any route. The figures are estimates: placement parasitics, the macro's typical-only view,
# and the activity of a signed-off netlist, whose pin names hold for the synthesized cells and registers; pins of cells
# that it lacks (new buffers, a new tree) take OpenSTA's propagated activity, and clock pins that of their clock.
# (openroad -exit scripts/stage_power.tcl, with POWER_ODB, POWER_LIBS, POWER_ACTIVITY and CLK_PIX_PERIOD set)
# Prints one line 'power: ...' with the standard-cell total, the clock group and the cell area, and fails on a missing
# input or no annotated pin.

foreach name {POWER_ODB POWER_LIBS POWER_ACTIVITY CLK_PIX_PERIOD} {
  if {![info exists ::env($name)]} { error "stage_power: $name is not set" }
}
foreach path [list $::env(POWER_ODB) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS)] {
  if {![file readable $path]} { error "stage_power: $path is missing" }
}
foreach library $::env(POWER_LIBS) { read_liberty $library }
read_db $::env(POWER_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/bde_func.sdc
set_propagated_clock [all_clocks]
# parasitics: a SPEF when given (to compare with the sign-off), else the placement estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# the workload's activity by pin and port name, as the sign-off writes it
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
if {$annotated == 0} { error "stage_power: no pin of the design is in the activity file" }

# groups as the sign-off forms them: a cell that drives a clock is clock, a register sequential, a macro macro
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_cells [get_full_name [$pin instance]] 1 }
}
set sum(total) 0.0
set sum(clock) 0.0
set sum(sequential) 0.0
set sum(macro) 0.0
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
# optional table of every instance's power (POWER_INSTANCES: file to write)
set table ""
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tgroup\ttotal_w"
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set power [tcl::mathfunc::double [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]]
  if {$table ne ""} {
    set group [expr {[dict exists $clock_cells $name] ? "clock" : ([dict exists $registers $name] ? "sequential" : "other")}]
    puts $table "$name\t[get_property $inst ref_name]\t$group\t$power"
  }
  if {[string match sky130_sram_* [get_property $inst ref_name]]} {
    set sum(macro) [expr {$sum(macro) + $power}]
    continue
  }
  set sum(total) [expr {$sum(total) + $power}]
  if {[dict exists $clock_cells $name]} {
    set sum(clock) [expr {$sum(clock) + $power}]
  } elseif {[dict exists $registers $name]} {
    set sum(sequential) [expr {$sum(sequential) + $power}]
  }
}
if {$table ne ""} { close $table }

# standard-cell area from the database as the sign-off's cell_area_um2 counts it: diodes in, taps, decap and fill out
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts [format "power: standard cells %.2f mW, clock %.2f mW, sequential %.2f mW, other %.2f mW, cell area %.0f um2, %d pins annotated (%s)" \
  [expr {$sum(total) * 1e3}] [expr {$sum(clock) * 1e3}] [expr {$sum(sequential) * 1e3}] \
  [expr {($sum(total) - $sum(clock) - $sum(sequential)) * 1e3}] $area $annotated $::env(POWER_ODB)]
