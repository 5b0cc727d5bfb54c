# Release 1.2: the correction map bit crosses with the other settings, and the spare-cell groups of the functional ECO
# have their inputs tied and their outputs open.

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_map"]
to = ["u_frame_ctrl.received_map"]
reason = "the map bit crosses with the other settings: the held copy does not change while its request is up, and the pixel side loads it on the synchronized request's rising edge"
