# Release 1.5 of bde: the exact luma marker of the correction map, made as a metal-only change on release 1.3's spare
# cells (make metal REV=1.5). The flow only synthesizes the 1.5 RTL, with release 1.1's script, as the reference
# netlist of the change and of sign-off.
include $(BDE_ROOT)/flow/release-1.1.mk
