# Release 1.2 of bde: the correction map, made as a functional ECO on the routed base of release 1.1 (eco/functional.tcl).
# The flow only synthesizes the 1.2 RTL, with release 1.1's script, as the reference netlist of the ECO and of sign-off.
include $(BDE_ROOT)/flow/release-1.1.mk
