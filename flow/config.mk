# ORFS settings of bde, by stage of the flow

export DESIGN_NAME = bde
export PLATFORM = sky130hd

# project folders
BDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BDE_ROOT
export BDE_RTL ?= $(BDE_ROOT)/rtl
export BDE_KIT ?= $(BDE_ROOT)/build/flow/kit
export BDE_RUN = $(WORK_HOME)

# tools on this machine
export YOSYS_EXE := $(shell command -v yosys)
export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)

# libraries: slow corner for synthesis and setup, fast corner for hold
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(BDE_KIT)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BDE_KIT)/$(SRAM)_fast.lib
export ADDITIONAL_LIBS = $(BDE_KIT)/$(SRAM)_slow.lib
export ADDITIONAL_LEFS = $(BDE_KIT)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# The platform sets the typical library after this file is read, so the slow one is an override.
override export LIB_FILES = $(SLOW_LIB_FILES)

# clock
export CLK_PIX_PERIOD ?= 12.987
export SDC_FILE = $(BDE_ROOT)/flow/constraints/bde_flow.sdc
export BDE_SDC = $(SDC_FILE)

# synthesis
# the RTL files in the design file's order, taken from BDE_RTL (a copy of rtl/ for the other window widths); the
# design file is design.json up to release 1.1 and design-1.2.json for release 1.2
export BDE_DESIGN ?= $(BDE_ROOT)/design.json
export VERILOG_FILES := $(patsubst rtl/%,$(BDE_RTL)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(BDE_DESIGN)'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c "print(round($(CLK_PIX_PERIOD) * 1000))")

# The stock mapping is slow at the slow corner, so ABC maps for delay (the script that ABC_AREA = 1 selects),
# without the adder map and without the ABC pass inside synth.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
-include $(BDE_RUN)/floorplan.mk
export FOOTPRINT_TCL = $(BDE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(BDE_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BDE_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(BDE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(BDE_ROOT)/flow/pdn.tcl

# routing layers: signals on met1 to met4, met4 and met5 for power
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BDE_ROOT)/flow/capture_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(BDE_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(BDE_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(BDE_ROOT)/flow/post_detail_place.tcl

# clock tree: macro leaves set aside before the tree, the SDC read again once it is built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BDE_ROOT)/flow/clock_leaves.tcl
export POST_CTS_TCL = $(BDE_ROOT)/flow/post_cts.tcl

# Repair holds about 0.5 ns of setup margin at the 12.987 ns period, so the routed base already meets most paths at
# 12.5 ns (the timing budgets of the specification); hold is repaired at both corners.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BDE_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDE_ROOT)/flow/post_global_route.tcl

# Repair overfixes slew, so that the antenna diodes added later keep the nets within the 0.5 ns limit of the SDC.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Antennas are repaired with margin after global routing (flow/post_global_route.tcl) in place of the stock pass,
# and again without it after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing: metal fill off the SRAMs, streamed through a copy of the KLayout technology that maps the fill layers
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(BDE_ROOT)/flow/final_fill.tcl
override export KLAYOUT_TECH_FILE = $(BDE_KIT)/sky130hd.lyt

# Release: 1.0 is this file alone. A later release reads its own settings from flow/release-REV.mk last, so that they
# replace the ones above; release 1.0's settings stay as they are.
export BDE_REV ?= 1.0
ifneq ($(BDE_REV),1.0)
include $(BDE_ROOT)/flow/release-$(BDE_REV).mk
endif
