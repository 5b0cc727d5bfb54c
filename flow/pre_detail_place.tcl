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
# Release 1.1 holds the pass to the nets into an SRAM input (BDE_LONG_WIRE_NETS = macro): every other signal net is
# dont_touch while it runs. In release 1.0 the pass added 637 buffers, 169 of them on SRAM nets.
set held {}
if {[info exists ::env(BDE_LONG_WIRE_NETS)] && $::env(BDE_LONG_WIRE_NETS) eq "macro"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set into_macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set into_macro 1 }
    }
    if {!$into_macro} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 962 "long-wire pass on the SRAM input nets only: [llength $held] nets held"
}
repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held { $net setDoNotTouch 0 }

source $::env(BDE_ROOT)/flow/tie_padding.tcl
