# Release 1.3 of bde: the chroma marker of the correction map, made as a functional ECO on release 1.2's routed base
# (eco/functional.tcl). The flow only synthesizes the 1.3 RTL, with release 1.1's script, as the reference netlist
# of the ECO and of sign-off.
include $(BDE_ROOT)/flow/release-1.1.mk
