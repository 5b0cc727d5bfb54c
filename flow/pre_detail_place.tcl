# Before detailed placement: repeaters on long wires, then the tie-cell padding
# The SRAM inputs take their antenna gate area from the run-time copy of the LEF, and the net of a north macro's input
# crosses the 700 um channel. In run base of the base_grt record one such net reached the pin over 611 um of met4, and
# no number of diodes brought it under the rule. A repeater every 300 um keeps each wire into a pin short enough for
# the diodes that the antenna repair adds.

# The detailed placement step sets no dont_use list of its own; without it the repair takes probe cells, whose pins
# lie above met4.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

source $::env(BDE_ROOT)/flow/tie_padding.tcl
