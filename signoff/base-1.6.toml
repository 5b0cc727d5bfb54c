# The base of release 1.6 is a run of the flow, so nothing is frozen against an earlier layout.
