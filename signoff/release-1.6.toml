# Release 1.6: release 1.5's netlist with the two repairs of the register file and the line timing, so its crossings
# are release 1.5's.

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_map"]
to = ["u_frame_ctrl.received_map"]
reason = "the map bit crosses with the other settings: the held copy does not change while its request is up, and the pixel side loads it on the synchronized request's rising edge"
