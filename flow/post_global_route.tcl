# Antennas after global routing, with margin on the ratio, so that detailed routing seldom breaks the rule again
# The SRAM inputs carry antenna gate areas only in the run-time copy of the macro's LEF.

# The SRAM read nets were dont_touch so that placement and repair left each capture flop alone at its pin; a diode on
# one of them is allowed, and the tools refuse it on a dont_touch net.
set read_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend read_nets $net
  }
}

repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets: in run base a few SRAM address nets took 31 to 38 of them over the repair's rounds, and
# their buf_4 drivers, sized before, reached 0.52 to 0.62 ns of slew at ss (limit 0.5). Slew and capacitance are
# repaired once more with the diodes in place (on placement parasitics: the global-route ones stop with EST-0104
# after the antenna repair), the read nets held as before, and the moved cells routed again.
foreach net $read_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
foreach net $read_nets { $net setDoNotTouch 0 }

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
