# Flow constraints: functional clocks with scan_en and test_mode left free, so that repair also sees the shift paths

set clk_pix_period [expr {[info exists ::env(CLK_PIX_PERIOD)] ? $::env(CLK_PIX_PERIOD) : 12.987}]
set pclk_period 20.0
source flow/constraints/bde_clocks.sdc

# shares of the period outside the block
set video_in_share 0.40
set video_out_share 0.48
set apb_share 0.45
set other_in_share 0.45
set other_out_share 0.48

# reset bounds
# With test_mode free the raw resets reach every register, as in shift, so they get the shift period as their bound.
set pixel_reset_bound 40.0
set apb_reset_bound 40.0
source flow/constraints/bde_ports.sdc

# scan enable and test mode
# Both change only in test, where clk_pix runs at the 40 ns shift period, so their paths get three functional cycles here.
set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
# The hold check stays on the launch edge.
set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
# Test mode is set before the clocks start and held through the test, and sign-off holds it by case analysis in both
# modes, so its removal and hold checks against the reset and clock gate would only make repair pad the port.
set_false_path -hold -from [get_ports test_mode]
