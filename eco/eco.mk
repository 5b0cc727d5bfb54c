# Timing ECO rounds on the routed base at clk_pix 12.5 ns (the ECO revision) and, from release 1.4 on, at 10.0 ns (the
# fast revision), each in a folder of its own; included by the top Makefile

# read once, whether the top Makefile includes this file or make is given it with -f as well
ifndef eco_round

ECO_PERIOD ?= 12.5
ECO_WORK = $(CURDIR)/build/flow/$(if $(filter base,$(RUN)),eco,eco_$(RUN))

# the platform's DONT_USE_CELLS: probe cells, whose output pin lies on met5, and the lpflow cells
ECO_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
# from release 1.1 on, also the drivers that flow/release-1.1.mk keeps out of the flow
ifneq ($(REV),1.0)
ECO_DONT_USE += $(shell python3 scripts/slow_drivers.py --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	--limit 0.5 --margin 30 --load 0.005)
endif
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# GDS as ORFS streams it, with the technology's LEF paths counted from the round's own folder
ECO_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ECO_GDS_IN = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Release 1.2 repairs hold up to 0.05 ns in every round.
ECO_HOLD_TARGET = $(if $(filter 1.0 1.1,$(REV)),0,0.05)

# one round: start database, output folder, and optionally the clk_pix period and the hold target
define eco_round
	mkdir -p $(2)
	ECO_START_ODB=$(1) ECO_OUT=$(2) ECO_PERIOD=$(or $(3),$(ECO_PERIOD)) ECO_HOLD_TARGET=$(or $(4),$(ECO_HOLD_TARGET)) \
	ECO_THREADS=$(NUM_CORES) ECO_KIT=$(KIT) \
	ECO_CELL_LIBS=$(CELL_LIBS) ECO_RCX_RULES=$(RCX_RULES) ECO_DONT_USE="$(ECO_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	BDE_ROOT=$(CURDIR) MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	openroad -no_splash -no_init -threads $(NUM_CORES) -log $(2)/round.log -exit eco/round.tcl > /dev/null
	cp $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(2)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sky130hd.lyt --output $(2)/klayout.lyt \
		--lef-files $(2)/klayout_tech.lef $(ECO_LEFS) --reference-dir $(2)
	klayout -zz -rd design_name=bde -rd in_def=$(2)/6_final.def -rd in_files="$(ECO_GDS_IN)" -rd seal_file="" \
		-rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1
	! grep -i "warning\|error" $(2)/gds.log
	cat $(2)/summary.txt
endef

.PHONY: eco eco-round1 eco-fast eco-fast-round1 eco-fast-round2
eco: eco-round1

eco-round1: finish
	$(call eco_round,$(RESULTS)/6_final.odb,$(ECO_WORK)/round1)

# Release 1.4 on: the fast revision (100 MHz), rounds on the same routed base at clk_pix 10.0 ns in a folder apart from
# the 12.5 ns rounds
FAST_PERIOD ?= 10.0
FAST_WORK = $(CURDIR)/build/flow/eco_fast_$(RUN)
# Release 1.6's first round leaves one setup endpoint failing at 10.0 ns after its hold repair, so a second round
# repairs it on the first round's database.
FAST_ROUNDS = $(if $(filter 1.6,$(REV)),round1 round2,round1)
eco-fast: eco-fast-$(lastword $(FAST_ROUNDS))

eco-fast-round1: finish
	$(call eco_round,$(RESULTS)/6_final.odb,$(FAST_WORK)/round1,$(FAST_PERIOD))

eco-fast-round2: eco-fast-round1
	$(call eco_round,$(FAST_WORK)/round1/6_final.odb,$(FAST_WORK)/round2,$(FAST_PERIOD))

endif
