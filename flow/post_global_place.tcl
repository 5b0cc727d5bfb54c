# After global placement: capture flops to their SRAM pins, then the scan chains by location

source $::env(BDE_ROOT)/flow/capture.tcl
source $::env(BDE_ROOT)/flow/scan_stitch.tcl
if {[info exists ::env(BDE_SCAN_ENABLE_TREE)] && $::env(BDE_SCAN_ENABLE_TREE)} {
  source $::env(BDE_ROOT)/flow/scan_enable_tree.tcl
}

# supplies of the cells that placement and stitching added
global_connect
