# Antennas after global routing, with margin on the ratio, so that detailed routing seldom breaks the rule again
# The SRAM inputs carry antenna gate areas only in the run-time copy of the macro's LEF.

# The SRAM read nets were dont_touch so that placement and repair left each capture flop alone at its pin; a diode on
# one of them is allowed, and the tools refuse it on a dont_touch net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
