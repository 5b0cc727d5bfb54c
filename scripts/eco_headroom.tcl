# ECO headroom of the routed base: endpoints that fail 12.5 ns in function at the slow corner, the cells on their
# paths and cones, and the estimate of the cells their repair would touch against 2% of the logic instances
# (openroad -exit scripts/eco_headroom.tcl, with HEADROOM_ODB, HEADROOM_LIBS, HEADROOM_RULES, HEADROOM_SPEF set and
# CLK_PIX_PERIOD at the period under test)

foreach library $::env(HEADROOM_LIBS) { read_liberty $library }
read_db $::env(HEADROOM_ODB)
set block [ord::get_db_block]

# parasitics of the slow corner
if {![file exists $::env(HEADROOM_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HEADROOM_RULES)
  write_spef $::env(HEADROOM_SPEF)
}
read_spef $::env(HEADROOM_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/bde_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
puts "headroom: clk_pix period [get_property [get_clocks clk_pix] period] ns"

# standard-cell instances, with and without the physical-only cells
set logic 0
set all 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr all
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* [$master getName]]
      || [string match *fill* [$master getName]]} continue
  incr logic
}
puts "headroom: standard-cell instances $all, $logic without fill, decap, tap and diode cells"

# failing endpoints and the cells on their worst paths
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set on_paths [dict create]
set endpoints [dict create]
set worst 0.0
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  dict set endpoints [get_full_name [get_property $path endpoint]] $slack
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    dict set on_paths [get_full_name [get_cells -of_objects $pin]] 1
  }
}
# the worst path over every path group
set worst_path ""
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} { set worst_path $path }
}
if {$worst_path eq ""} {
  utl::error FLW 980 "no timed path found"
}
puts [format "headroom: worst setup slack %.3f ns at %s" [get_property $worst_path slack] \
  [get_full_name [get_property $worst_path endpoint]]]
puts [format "headroom: %d failing endpoints, TNS %.3f ns" [dict size $endpoints] $total]
puts "headroom: [dict size $on_paths] distinct cells on the worst path of each failing endpoint"

# fan-in cones of the failing endpoints back to registers and ports
set cone [dict create]
set seen [dict create]
set queue {}
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { lappend queue $pin }
}
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    dict set cone $name 1
    foreach input [get_pins -of_objects $inst -filter "direction==input"] { lappend queue $input }
  }
}
puts "headroom: [dict size $cone] distinct cells in the fan-in cones of the failing endpoints"

# The estimate of the cells a repair would touch is the set of cells on the worst path of each failing endpoint: a
# repair sizes or buffers cells on those paths. A trial repair_timing on the routed database was tried and dropped:
# with the global routes it stopped with RSZ-0074 at 6.5 ns, and on placement parasitics it crashed.
set touched [dict size $on_paths]
puts [format "headroom: estimate %d touched cells, %.2f%% of the %d logic instances (limit 2%%)" $touched \
  [expr {100.0 * $touched / $logic}] $logic]
if {$touched > 0.02 * $logic} {
  utl::error FLW 981 [format "headroom: FAIL, the repair would touch about %d cells, over 2%% of %d" $touched $logic]
}
puts "headroom: PASS"
