# Slew and load of each changed net of a spare-cell mapping at the slow corner, with the flow's placement estimate

foreach lib $::env(METAL_LIBS) {
  read_liberty $lib
}
read_db $::env(METAL_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The mode SDC sets the port budgets from the clock arrival of this layout, so the tree counts as built.
set ::clock_tree_built 1
read_sdc flow/constraints/bde_func.sdc
estimate_parasitics -placement

set limit 0.5
set nets [split [string trim [read [open $::env(METAL_NETS)]]] "\n"]
set report [open $::env(METAL_REPORT) w]
set over 0
set worst 0.0
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    utl::error FLW 981 "metal_estimate: no net $name"
  }
  set slew 0.0
  set driver "none"
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
  if {$slew > $limit} {
    incr over
  }
  set worst [expr {max($worst, $slew)}]
  puts $report [format "%-50s %-10s %.3f ns" $name $driver $slew]
}
puts $report [format "metal_estimate: %d of %d changed nets over %.2f ns at the slow corner, worst %.3f ns" \
  $over [llength $nets] $limit $worst]
close $report
