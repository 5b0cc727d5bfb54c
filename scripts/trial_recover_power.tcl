# Trial of the flow's power recovery on a tree database, as release 1.1's plan considered it: clk_pix at 12.0 ns (the
# 12.5 ns ECO clock less 0.5 ns of margin), placement parasitics at the slow corner, repair_timing -recover_power 100,
# then repair_design with the flow's margins; design area, worst slack and slew and capacitance violators after each.
# Nothing is written back. (openroad -exit scripts/trial_recover_power.tcl, with TRIAL_ODB and TRIAL_DONT_USE set;
# results in runs/release_1.1.rst)

set L $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $L/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
read_db $::env(TRIAL_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::env(CLK_PIX_PERIOD) 12.0
set ::clock_tree_built 1
source flow/constraints/bde_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(TRIAL_DONT_USE) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
estimate_parasitics -placement
proc trial_report {label} {
  puts "trial: $label"
  report_wns
  report_design_area
  report_check_types -max_slew -max_capacitance -violators
}
trial_report "before"
repair_timing -recover_power 100 -verbose
trial_report "after power recovery"
repair_design -slew_margin 30 -cap_margin 20 -verbose
trial_report "after repair_design"
