# Release 1.6 of bde: the whole flow on the 1.6 RTL with release 1.1's settings.
include $(BDE_ROOT)/flow/release-1.1.mk
