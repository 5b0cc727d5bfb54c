# Release 1.3 of bde: the chroma marker of the correction map, made as a metal-only change on release 1.2's spare
# cells (eco/metal.tcl). The flow only synthesizes the 1.3 RTL, with release 1.1's script, as the reference netlist
# of the change and of sign-off.
include $(BDE_ROOT)/flow/release-1.1.mk
