# Release 1.5: release 1.3's netlist with the luma marker and the version changed through metal on the spare cells,
# so its crossings are release 1.3's.

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_map"]
to = ["u_frame_ctrl.received_map"]
reason = "the map bit crosses with the other settings: the held copy does not change while its request is up, and the pixel side loads it on the synchronized request's rising edge"
