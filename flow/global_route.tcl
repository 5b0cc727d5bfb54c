# Global routing on met1 to met4 with the capacity that the SRAM field leaves

source $::env(BDE_ROOT)/flow/tie_padding.tcl

# Reduced capacities ease detailed routing. The routing cells that hold the south row's pin edge, its capture flops and
# every read, write and address net of the row overflowed with 0.35 on met2 (runs p125d_route and base), while met2 is
# 12% used over the die, so met2 and met4 keep most of their tracks.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
