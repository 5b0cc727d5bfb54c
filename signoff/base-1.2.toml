# The base of release 1.2 is a functional ECO on the routed base of release 1.1: its outline, pins, clock tree and
# placement stay as they were, and only the new cells and wires are added.
[frozen]
start = "build/flow/base-1.1/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regfile/ctrl_q[3]$_DFFE_PN0P_", "u_regfile/held_map$_DFFE_PP_", "u_frame_ctrl/received_map$_DFFE_PN0P_", "u_frame_ctrl/pending_map$_DFFE_PN0P_", "u_frame_ctrl/set_map$_DFFE_PN0P_", "spare_g*_sdfxtp_1"]
reason = "the five registers of the correction map are new sinks on existing leaf nets of the clock tree, as the functional ECO adds them, and each spare-cell group holds a scan flop with its clock tied low; no clock buffer is added, moved or resized"
