# Release 1.6 of bde: the repairs of the register file's reset send and of the line timing's offset count, made as
# a functional ECO on release 1.5's routed base (eco/functional.tcl). The flow only synthesizes the 1.6 RTL, with
# release 1.1's script, as the reference netlist of the ECO and of sign-off.
include $(BDE_ROOT)/flow/release-1.1.mk
