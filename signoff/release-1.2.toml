# Release 1.2: the correction map bit crosses with the other settings, and the spare-cell groups of the functional ECO
# have their inputs tied and their outputs open.
