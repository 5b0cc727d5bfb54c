# Timing of one mode at one corner with extracted parasitics, one session each as at sign-off

read_liberty $::env(ECO_TIMING_CELLS)
read_liberty $::env(ECO_TIMING_SRAM)
read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)

# The mode SDC sets the port budgets from the clock arrival of this layout, so the tree counts as built.
set ::clock_tree_built 1
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
read_sdc flow/constraints/bde_$mode.sdc

# failing endpoints: hold below ECO_HOLD_TARGET where it is set
set report [open $::env(ECO_TIMING_OUT).rpt w]
set failing(max) 0
set failing(min) 0
set limit(max) 0.0
set limit(min) [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit($side)] {
    puts $report [format "%s %s %s %.4f %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    incr failing($side)
  }
}
close $report

# summary, with the endpoints of the worst setup and hold paths
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set worst_at($side) [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
}
set summary [open $::env(ECO_TIMING_OUT).txt w]
puts $summary [format "%s %s wns %.4f tns %.4f hold %.4f hold_tns %.4f failing_setup %d failing_hold %d setup_at %s hold_at %s" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min] $failing(max) $failing(min) $worst_at(max) $worst_at(min)]
close $summary
