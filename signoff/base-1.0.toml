# The base of release 1.0 is a run of the flow, so nothing is frozen against an earlier layout.
