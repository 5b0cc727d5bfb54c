# Build of bde from a clean checkout with the installed tools; every output lands under build/

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Release: 1.6 (a run of the whole flow on the 1.6 RTL with release 1.1's settings, signed off at three grades), 1.5 (a
# metal-only change on release 1.3's spare cells, signed off at three grades), 1.4 (release 1.3's layout
# with a third, faster revision: a timing ECO round at 10.0 ns), 1.3 (a functional ECO on release 1.2's layout), 1.2 (a
# functional ECO on release 1.1's layout), 1.1
# (flow/config.mk with flow/release-1.1.mk) or 1.0 (flow/config.mk alone, make ... REV=1.0); each release builds in
# its own folder.
REV ?= 1.6
# the release whose base a release builds on: release 1.4 adds a revision to base 1.3 and has no base of its own
BASE_REV = $(if $(filter 1.4,$(REV)),1.3,$(REV))
RUN ?= $(if $(filter 1.0,$(REV)),base,base-$(BASE_REV))
NUM_CORES ?= 8
CLK_PIX_PERIOD ?= 12.987
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# releases 1.2, 1.3, 1.5 and 1.6 have RTL of their own (rtl/rev1.2, rtl/rev1.3, rtl/rev1.5, rtl/rev1.6 over rtl/), named
# in their design files
DESIGN = $(if $(filter 1.0 1.1,$(REV)),design.json,design-$(BASE_REV).json)

WORK = $(CURDIR)/build/flow/$(RUN)
RESULTS = $(WORK)/results/sky130hd/bde/base
KIT = $(CURDIR)/build/flow/kit
BDE_RTL ?= $(CURDIR)/rtl

# ORFS runs from the project root, so the SDC's relative paths hold in the flow and at sign-off alike.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) BDE_REV=$(BASE_REV) NUM_CORES=$(NUM_CORES) CLK_PIX_PERIOD=$(CLK_PIX_PERIOD) BDE_RTL=$(BDE_RTL) BDE_KIT=$(KIT) \
	BDE_DESIGN=$(CURDIR)/$(DESIGN)

.PHONY: fast-design eco-design functional functional-stage check-start capacity mask-diff metal metal-change metal-trial metal-trial-route metal-stage metal-slack metal-timing all kit synth floorplan place cts route finish ci ci-signoff ci-flow ci-place ci-checks check-floorplan report-place picture early widths counts clean-run four-state signoff skew views views-base views-eco views-fast layout-picture eco-headroom headroom-table

all: place

# run-time copies of the SRAM views and the KLayout technology; unchanged files keep their times
kit: $(KIT)/kit.stamp

$(KIT)/kit.stamp: scripts/kit_views.py
	python3 scripts/kit_views.py $(KIT)
	touch $@

# synthesis
synth: kit
	$(ORFS) synth

# outline, macro and pin places from the synthesized area, then the ORFS floorplan with macros, taps and grid
floorplan: synth
	openroad -python -no_splash -exit scripts/floorplan.py --odb $(RESULTS)/1_synth.odb --plan flow/floorplan.toml --out $(WORK)
	if [ $(WORK)/floorplan.mk -nt $(RESULTS)/2_1_floorplan.odb -o $(WORK)/floorplan.tcl -nt $(RESULTS)/2_1_floorplan.odb ]; then \
		rm -f $(RESULTS)/2_1_floorplan.odb; fi
	$(ORFS) floorplan

# global placement with the scan chains, resizing and detailed placement
place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# From release 1.2 the base is a functional ECO on release 1.1's routed base, not a run of the flow: the new RTL is
# synthesized with 1.1's script, scripts/eco_patch.py derives the patch from it, eco/functional.tcl places it with the
# spare cells and routes it, and eco/round.tcl repairs timing, hold up to 0.05 ns, on the extracted parasitics.
# Release 1.3 is a functional ECO on release 1.2's routed base in the same way: the patch replaces 1.2's OR gates
# behind the chroma bits and sweeps only the cells that it leaves without loads, and new spare groups are planned for
# capacity beside the register banks (scripts/capacity_plan.py) instead of 1.2's groups for coverage.
# Release 1.4 builds base 1.3 as release 1.3 does.
FUNCTIONAL_FROM = $(if $(filter 1.3 1.4,$(REV)),1.2,$(if $(filter 1.5,$(REV)),1.3,1.1))
FUNCTIONAL_BASE = $(CURDIR)/build/flow/base-$(FUNCTIONAL_FROM)
FUNCTIONAL_BASE_ODB = $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb
FUNCTIONAL = $(WORK)/functional
FUNCTIONAL_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FUNCTIONAL_HOLD_TARGET = 0.05
FUNCTIONAL_INPUTS = $(RESULTS)/1_2_yosys.v $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb \
	$(FUNCTIONAL_BASE)/scan_chains.txt scripts/eco_patch.py eco/functional.tcl eco/common.tcl eco/spares.tcl eco/round.tcl \
	eco/timing.tcl eco/extract.tcl flow/global_route.tcl flow/tie_padding.tcl flow/final_fill.tcl \
	$(if $(filter 1.3 1.4,$(REV)),eco/capacity_groups.tcl scripts/capacity_plan.py scripts/spare_capacity.py scripts/spare_map.py)
FUNCTIONAL_PREFIX = $(if $(filter 1.3 1.4,$(REV)),eco13_,eco12_)
FUNCTIONAL_PATCH_OPTIONS = $(if $(filter 1.3 1.4,$(REV)),--replace-gates --prefer-nets --local-sweep)
FUNCTIONAL_STAGE_OPTIONS = $(if $(filter 1.3 1.4,$(REV)),ECO_REPAIR_INPUT_NETS=1 \
	ECO_SPARE_PLANNER="openroad -python -no_splash -exit $(CURDIR)/scripts/capacity_plan.py --lib $(FUNCTIONAL_LIB) \
	--first 62 --most-cells 220")

# The released base 1.2, which release 1.3 starts from (runs/rebuild_1.2.rst), and the released base 1.3, which release
# 1.5 starts from (runs/release_1.3.rst)
RELEASED_SHA1 = $(if $(filter 1.3 1.4,$(REV)),600744f302a899894fc49686da7f5f8177042cf7,$(if $(filter 1.5,$(REV)),17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8))
START_ODB ?= $(FUNCTIONAL_BASE_ODB)
check-start:
	if ! echo "$(RELEASED_SHA1)  $(START_ODB)" | sha1sum --check --status; then \
		echo "release $(REV): $(START_ODB) is not the released base $(FUNCTIONAL_FROM) (sha1 $(RELEASED_SHA1))"; exit 1; fi
	echo "release $(REV): $(START_ODB) is the released base $(FUNCTIONAL_FROM)"
# the reference netlist flattened for the ECO scripts, names joined with '/' as in the database
FLAT_JSON = yosys -q -p "read_liberty -lib $(FUNCTIONAL_LIB); read_liberty -lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib; \
	read_verilog $(RESULTS)/1_2_yosys.v; hierarchy -top bde; setattr -mod -unset keep_hierarchy; flatten -separator /; \
	write_json $(1)"

# Metal-only changes. scripts/eco_patch.py derives the change against the base's database, and scripts/spare_map.py
# maps it onto free spares within reach, estimating every changed net at the slow corner before routing; the mapping
# stops when the spares cannot carry the change. Release 1.3's attempt on release 1.2's spares stopped there
# (runs/release_1.3.rst) and stays buildable with REV=1.3. Release 1.5 maps each gate directly on its select (OR on
# the select's AND inputs, AND NOT as a mux with A1 on the tie), finds a select anywhere in the database where the
# endpoint's fan-in has none, and keeps the wiring of nets that only lost pins, cut back to the pins they keep.
METAL_FROM = $(if $(filter 1.5,$(REV)),1.3,1.2)
METAL_BASE_WORK = $(CURDIR)/build/flow/base-$(METAL_FROM)
METAL_BASE = $(METAL_BASE_WORK)/results/sky130hd/bde/base
METAL = $(WORK)/metal
METAL_TRIAL = $(WORK)/metal_trial
METAL_PREFIX = $(if $(filter 1.5,$(REV)),eco15_,eco13_)
METAL_CHANGE_OPTIONS = $(if $(filter 1.5,$(REV)),--select-anywhere)
METAL_MAP_OPTIONS = $(if $(filter 1.5,$(REV)),--direct --trim --out-trimmed $(METAL)/trimmed.txt --extend \
	--out-extended $(METAL)/extended.txt --out-accesses $(METAL)/accesses.txt)
METAL_MAP = openroad -python -no_splash -exit scripts/spare_map.py --odb $(METAL_BASE)/6_final.odb \
	--change $(METAL)/change.json --json $(METAL)/new.json --lib $(FUNCTIONAL_LIB) --prefix $(METAL_PREFIX)

metal-change: synth
	mkdir -p $(METAL)
	$(call FLAT_JSON,$(METAL)/new.json)
	openroad -python -no_splash -exit scripts/eco_patch.py --odb $(METAL_BASE)/6_final.odb --json $(METAL)/new.json \
		--lib $(FUNCTIONAL_LIB) --prefix $(METAL_PREFIX) --metal-json $(METAL)/change.json --report $(METAL)/change.txt \
		$(METAL_CHANGE_OPTIONS)

# the changed nets routed on met1 to met3 with every other net held, and spliced into the patched DEF
METAL_ROUTE = METAL_PATCHED_ODB=$(1)/mapped.odb METAL_NETS=$(1)/nets.txt METAL_OUT=$(1)/route \
	$(if $(filter 1.5,$(REV)),METAL_TRIMMED=$(1)/trimmed.txt METAL_EXTENDED=$(1)/extended.txt \
	METAL_ACCESSES=$(1)/accesses.txt) \
	METAL_BASE_DEF=$(METAL_BASE)/6_final.def METAL_KIT=$(KIT) METAL_THREADS=$(NUM_CORES) \
	openroad -no_splash -no_init -threads $(NUM_CORES) -log $(1)/route/metal_route.log -exit eco/metal_route.tcl > /dev/null

metal: metal-change
	$(METAL_MAP) --out-odb $(METAL)/mapped.odb --out-nets $(METAL)/nets.txt --report $(METAL)/map.txt $(METAL_MAP_OPTIONS)
	mkdir -p $(METAL)/route
	$(call METAL_ROUTE,$(METAL))

# Release 1.5: the metal stage makes the base, and runs again only when the content of one of its inputs changed.
# The changed endpoints' setup slack at 10.0 ns is read on base 1.3's extraction before the mapping, and estimated
# from pin places on base 1.3 and on the mapped database (the difference, added to the first, is the estimate after
# the mapping).
METAL_INPUTS = $(RESULTS)/1_2_yosys.v $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.def scripts/eco_patch.py \
	scripts/spare_map.py scripts/wire_trim.py scripts/def_splice.py eco/metal_route.tcl eco/common.tcl
metal-stage:
	mkdir -p $(METAL)
	cat $(METAL_INPUTS) | sha1sum > $(METAL)/inputs.new
	if cmp -s $(METAL)/inputs.new $(METAL)/inputs.sha1 && [ -f $(RESULTS)/6_final.gds ]; then \
		echo "metal stage: inputs unchanged, $(RESULTS)/6_final.odb kept"; \
	else \
		rm -f $(METAL)/inputs.sha1 && $(MAKE) --no-print-directory metal && \
		for suffix in odb def gds v sdc; do cp $(METAL)/route/6_final.$$suffix $(RESULTS)/6_final.$$suffix || exit 1; done && \
		cp $(METAL_BASE_WORK)/scan_chains.txt $(WORK)/scan_chains.txt && \
		mv $(METAL)/inputs.new $(METAL)/inputs.sha1; \
	fi

METAL_TOUCHED_OPTIONS = --metal-only --reconnected-limit 0.01
METAL_SLACK = $(CURDIR)/build/headroom/$(RUN)/metal_slack
METAL_SLACK_AT = HEADROOM_ENDPOINTS=$(METAL)/endpoints.txt HEADROOM_ODB=$(1) HEADROOM_MODE=func CLK_PIX_PERIOD=10.0 \
	HEADROOM_CELLS=$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib HEADROOM_SRAM=$(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib \
	HEADROOM_SPEF=$(2) HEADROOM_OUT=$(METAL_SLACK)/$(3) \
	openroad -no_splash -no_init -threads 2 -log $(METAL_SLACK)/$(3).log -exit scripts/headroom_classes.tcl > /dev/null
metal-slack:
	mkdir -p $(METAL_SLACK)
	python3 scripts/metal_slack.py endpoints $(METAL)/change.json $(METAL)/endpoints.txt
	$(MAKE) --no-print-directory headroom-table REV=1.4 HEADROOM_PERIODS=10.0 > /dev/null
	$(call METAL_SLACK_AT,$(METAL_BASE)/6_final.odb,$(CURDIR)/build/headroom/base-$(METAL_FROM)/ss_100C_1v60.spef,base_extracted) & \
		first=$$!; \
	$(call METAL_SLACK_AT,$(METAL_BASE)/6_final.odb,placement,base_estimated) & second=$$!; \
	$(call METAL_SLACK_AT,$(METAL)/mapped.odb,placement,mapped_estimated) & third=$$!; \
	wait $$first && wait $$second && wait $$third
	python3 scripts/metal_slack.py table $(METAL_SLACK) | tee $(METAL_SLACK)/slack.txt

# timing of the metal stage's database on its own extraction at each grade, in both modes at every corner; it gates
# on any failing endpoint (hold below +0.050 ns) and any transition or capacitance violation
METAL_PERIODS = 12.987 12.5 10.0
metal-timing:
	$(MAKE) --no-print-directory headroom-table HEADROOM_PERIODS="$(METAL_PERIODS)" HEADROOM_GATE=--gate \
		HEADROOM_LISTED=$(METAL)/endpoints.txt

# Not a release: the mapping with the slew limit lifted, to time a mapping that the estimates reject with the
# flow's own placement estimate. Its mapping check is seen failing once with --fault polarity.
metal-trial: metal-change
	mkdir -p $(METAL_TRIAL)
	$(METAL_MAP) --reach 250 --max-slew 10 --out-odb $(METAL_TRIAL)/mapped.odb --out-nets $(METAL_TRIAL)/nets.txt \
		--report $(METAL_TRIAL)/map.txt
	METAL_ODB=$(METAL_TRIAL)/mapped.odb METAL_NETS=$(METAL_TRIAL)/nets.txt METAL_REPORT=$(METAL_TRIAL)/estimate.txt \
		METAL_LIBS="$(SLOW_LIBS)" CLK_PIX_PERIOD=$(CLK_PIX_PERIOD) \
		openroad -no_splash -no_init -threads $(NUM_CORES) -log $(METAL_TRIAL)/estimate.log -exit eco/metal_estimate.tcl > /dev/null
	cat $(METAL_TRIAL)/estimate.txt

metal-trial-route:
	mkdir -p $(METAL_TRIAL)/route
	$(call METAL_ROUTE,$(METAL_TRIAL))

ifeq ($(REV),1.5)
# Base 1.3 is built or kept first, and nothing of 1.5 runs unless it is the released database.
finish:
	$(MAKE) --no-print-directory finish REV=$(FUNCTIONAL_FROM)
	$(MAKE) --no-print-directory check-start
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory metal-stage
else ifneq ($(filter 1.3 1.4,$(REV)),)
# Base 1.2 is built or kept first, and nothing of 1.3 runs unless it is the released database (release 1.4 alike).
finish:
	$(MAKE) --no-print-directory finish REV=$(FUNCTIONAL_FROM)
	$(MAKE) --no-print-directory check-start
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory functional-stage
else ifeq ($(REV),1.2)
finish: synth
	$(MAKE) --no-print-directory finish REV=$(FUNCTIONAL_FROM)
	$(MAKE) --no-print-directory functional-stage
else
finish: route
	$(ORFS) finish
endif

# The stage runs again only when the content of one of its inputs changed.
functional-stage:
	mkdir -p $(FUNCTIONAL)
	cat $(FUNCTIONAL_INPUTS) | sha1sum > $(FUNCTIONAL)/inputs.new
	if cmp -s $(FUNCTIONAL)/inputs.new $(FUNCTIONAL)/inputs.sha1 && [ -f $(RESULTS)/6_final.gds ]; then \
		echo "functional ECO: inputs unchanged, $(RESULTS)/6_final.odb kept"; \
	else \
		rm -f $(FUNCTIONAL)/inputs.sha1 && $(MAKE) --no-print-directory functional && \
		mv $(FUNCTIONAL)/inputs.new $(FUNCTIONAL)/inputs.sha1; \
	fi

functional:
	mkdir -p $(FUNCTIONAL)
	$(call FLAT_JSON,$(FUNCTIONAL)/new.json)
	openroad -python -no_splash -exit scripts/eco_patch.py --odb $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb \
		--json $(FUNCTIONAL)/new.json --lib $(FUNCTIONAL_LIB) --prefix $(FUNCTIONAL_PREFIX) --out-tcl $(FUNCTIONAL)/patch.tcl \
		--out-cells $(FUNCTIONAL)/patch_cells.txt --report $(FUNCTIONAL)/patch.txt $(FUNCTIONAL_PATCH_OPTIONS)
	$(FUNCTIONAL_STAGE_OPTIONS) ECO_START_ODB=$(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb ECO_OUT=$(FUNCTIONAL) \
	ECO_PATCH_TCL=$(FUNCTIONAL)/patch.tcl ECO_PATCH_CELLS=$(FUNCTIONAL)/patch_cells.txt \
	ECO_CHAINS_IN=$(FUNCTIONAL_BASE)/scan_chains.txt ECO_FILL_CELLS="$(ECO_FILL_CELLS)" BDE_ROOT=$(CURDIR) \
	ECO_CELL_LIBS=$(CELL_LIBS) ECO_KIT=$(KIT) ECO_PERIOD=$(CLK_PIX_PERIOD) ECO_DONT_USE="$(ECO_DONT_USE)" \
	openroad -no_splash -no_init -threads $(NUM_CORES) -log $(FUNCTIONAL)/functional.log -exit eco/functional.tcl > /dev/null
	cp $(FUNCTIONAL)/scan_chains.txt $(WORK)/scan_chains.txt
	$(call eco_round,$(FUNCTIONAL)/patched.odb,$(RESULTS),$(CLK_PIX_PERIOD),$(FUNCTIONAL_HOLD_TARGET))

# ECO revision: rounds on the routed base at the raised clock, each in its own folder (eco/eco.mk)
include eco/eco.mk
ECO_RESULTS = $(ECO_WORK)/round1
FAST_RESULTS = $(FAST_WORK)/$(lastword $(FAST_ROUNDS))
FAST_NAME = $(notdir $(FAST_WORK))

# the ECO revision's design file: the release's design file with clk_pix at the raised clock; from release 1.4 on, the
# fast revision's likewise at 10.0 ns (build/eco/design-fast-REV.json, made by make ci too for sign-off's design check)
DESIGN_AT = mkdir -p $(dir $(1)) && python3 -c "import json, sys; d = json.load(open('$(DESIGN)')); \
		[c.update(period_ns=$(2), target_ns=$(2)) for c in d['clocks'] if c['port'] == 'clk_pix']; \
		json.dump(d, open('$(1)', 'w'), indent=2)"
ECO_DESIGN = build/eco/design-$(REV).json
$(ECO_DESIGN): $(DESIGN)
	$(call DESIGN_AT,$@,$(ECO_PERIOD))
FAST_DESIGN = build/eco/design-fast-$(REV).json
$(FAST_DESIGN): $(DESIGN)
	$(call DESIGN_AT,$@,$(FAST_PERIOD))
fast-design: $(FAST_DESIGN)
eco-design: $(ECO_DESIGN)

# the floorplan that a release's layout was built on: release 1.2's, 1.3's and 1.4's is release 1.1's
FLOORPLAN_ODB = $(if $(filter 1.2 1.3 1.4 1.5,$(REV)),$(CURDIR)/build/flow/base-1.1,$(WORK))/results/sky130hd/bde/base/2_floorplan.odb

# The project's own checks of one revision's routed database: scan shift through every chain, clock skew and insertion
# at every corner and mode, and the floorplan targets. Arguments: database, name, clk_pix period.
OWN_CHECKS = tests/scan_shift.sh --chains $(WORK)/scan_chains.txt --out build/scan/$(2) $(1) || status=1; \
	CLK_PIX_PERIOD=$(3) python3 scripts/clock_skew.py --odb $(1) --kit $(KIT) --out build/clock_skew/$(2) --threads 2 --jobs 3 \
		| tee build/clock_skew/$(2).txt || status=1; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(FLOORPLAN_ODB) --placed $(1) \
		--config flow/config.mk --plan flow/floorplan.toml --chains $(WORK)/scan_chains.txt || status=1

# Releases 1.2 and 1.3: the functional ECO's touched share against the base it started from (1%, removed cells
# included, spare cells apart) and its unchanged parts, the new flops taken out of the chains
FUNCTIONAL_CHECKS = openroad -python -no_splash -exit scripts/eco_touched.py --base $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb \
		--final $(RESULTS)/6_final.odb --limit 0.01 --with-removed || status=1; \
	openroad -python -no_splash -exit scripts/eco_unchanged.py --base $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb \
		--final $(RESULTS)/6_final.odb --new-flops || status=1;

# Release 1.3 on: spare capacity beside the register banks on both revisions, the masks of the ECO revision against
# the base, and the masks of the base against the base it started from (recorded only)
CAPACITY = openroad -python -no_splash -exit scripts/spare_capacity.py --lib $(FUNCTIONAL_LIB)
MASK_DIFF = python3 scripts/mask_diff.py --threads 4
CAPACITY_CHECKS = mkdir -p build/capacity build/masks; \
	$(CAPACITY) --odb $(RESULTS)/6_final.odb | tee build/capacity/$(RUN).txt || status=1; \
	$(CAPACITY) --odb $(ECO_RESULTS)/6_final.odb | tee build/capacity/$(ECO_NAME).txt || status=1; \
	$(MASK_DIFF) $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds --report build/masks/$(RUN)_$(ECO_NAME).txt || status=1; \
	$(MASK_DIFF) $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.gds $(RESULTS)/6_final.gds \
		--report build/masks/base-$(FUNCTIONAL_FROM)_$(RUN).txt > /dev/null || \
		echo "masks of base $(FUNCTIONAL_FROM) against $(RUN) differ, as a functional ECO's do: build/masks/base-$(FUNCTIONAL_FROM)_$(RUN).txt";
capacity:
	$(CAPACITY) --odb $(RESULTS)/6_final.odb

# Sign-off of both revisions from the rebuilt layouts, then the project's own checks on each, and for the ECO revision
# the touched-instance share and the frozen scan chains, macros, pins and grid against the base. From release 1.1 on,
# the repair buffers of both revisions are counted, the ECO headroom of the base is estimated, and the figures are
# compared with the release's aims. Every check runs, and any failure fails the target. No line here calls make, so
# make -n prints this recipe without running it. The two sign-off runs go side by side, each on its share of the
# threads, while the own checks run.
SIGNOFF_JOBS ?= 6
SIGNOFF_VARS = -D rev=$(REV) -D run=$(RUN) -D design=$(DESIGN)
ECO_NAME = $(notdir $(ECO_WORK))
ECO_SIGNOFF_VARS = -D rev=$(REV) -D run=$(RUN) -D eco=$(ECO_NAME)
AIMS = flow/aims-$(REV).toml
REPAIR_BUFFERS = openroad -python -no_splash -exit scripts/repair_buffers.py
ifeq ($(REV),1.5)
# Release 1.5: one database at three grades. The metal stage's database is base 1.5, and the ECO rounds at 12.5 and
# 10.0 ns run on it as checks: any sizing or buffering would change the base layers, so each round's database must be
# base 1.5's file. Its timing at each grade (make metal-timing) and the changed endpoints' slack (make metal-slack)
# come first. The three sign-off runs go two at a time, six threads each, beside the own checks: the masks of base
# 1.3 against each revision's GDS (gating, mcon to met3 alone), scan shift with capture, four-state on the 1.5 RTL,
# skew at each grade, floorplan, touched and unchanged parts against base 1.3, the capacity of base 1.3 (gating) and
# of base 1.5 (recorded), base 1.3's release hash, the repair buffers and the aims.
METAL_SIGNOFF_JOBS ?= 6
FAST_SIGNOFF_VARS = -D rev=$(REV) -D run=$(RUN) -D eco=$(FAST_NAME)
SKEW_AT = CLK_PIX_PERIOD=$(2) python3 scripts/clock_skew.py --odb $(1) --kit $(KIT) --out build/clock_skew/$(3) --threads 2 \
	--jobs 3 | tee build/clock_skew/$(3).txt
signoff: finish metal-slack metal-timing eco eco-fast $(ECO_DESIGN) $(FAST_DESIGN)
	mkdir -p build/clock_skew build/aims build/capacity build/masks; \
	status=0; \
	signoff run signoff/bde.toml -j $(METAL_SIGNOFF_JOBS) $(SIGNOFF_VARS) > build/signoff_bde-$(REV).log 2>&1 & base_pid=$$!; \
	signoff run signoff/bde_eco.toml -j $(METAL_SIGNOFF_JOBS) $(ECO_SIGNOFF_VARS) > build/signoff_bde_eco-$(REV).log 2>&1 & \
		eco_pid=$$!; \
	if echo "$(RELEASED_SHA1)  $(START_ODB)" | sha1sum --check --status; then \
		echo "release 1.5: $(START_ODB) is the released base 1.3"; \
	else echo "release 1.5: FAIL: $(START_ODB) is not the released base 1.3 (sha1 $(RELEASED_SHA1))"; status=1; fi; \
	for odb in $(ECO_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.odb; do \
		if cmp -s $(RESULTS)/6_final.odb $$odb; then echo "release 1.5: $$odb is base 1.5's database"; \
		else echo "release 1.5: FAIL: the round changed base 1.5, a base-layer change: $$odb"; status=1; fi; \
	done; \
	sha1sum $(START_ODB) $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.odb; \
	for item in base:$(RESULTS) eco:$(ECO_RESULTS) fast:$(FAST_RESULTS); do \
		$(MASK_DIFF) $(METAL_BASE)/6_final.gds $${item#*:}/6_final.gds \
			--report build/masks/base-1.3_$${item%%:*}-$(REV).txt || status=1; \
	done; \
	$(call OWN_CHECKS,$(RESULTS)/6_final.odb,$(RUN),$(CLK_PIX_PERIOD)); \
	$(call SKEW_AT,$(RESULTS)/6_final.odb,$(ECO_PERIOD),$(RUN)_at_$(ECO_PERIOD)) || status=1; \
	$(call SKEW_AT,$(RESULTS)/6_final.odb,$(FAST_PERIOD),$(RUN)_at_$(FAST_PERIOD)) || status=1; \
	tests/four_state.sh --design $(DESIGN) --out build/verif/four_state_$(REV) || status=1; \
	openroad -python -no_splash -exit scripts/eco_touched.py --base $(START_ODB) --final $(RESULTS)/6_final.odb \
		$(METAL_TOUCHED_OPTIONS) || status=1; \
	openroad -python -no_splash -exit scripts/eco_unchanged.py --base $(START_ODB) --final $(RESULTS)/6_final.odb \
		|| status=1; \
	$(CAPACITY) --odb $(START_ODB) | tee build/capacity/base-1.3.txt || status=1; \
	$(CAPACITY) --odb $(RESULTS)/6_final.odb | tee build/capacity/$(RUN).txt || \
		echo "capacity of base 1.5: recorded, gates nothing (its change uses slots of the luma banks and the read data)"; \
	for item in base:$(RESULTS) eco:$(ECO_RESULTS) fast:$(FAST_RESULTS); do \
		$(REPAIR_BUFFERS) --odb $${item#*:}/6_final.odb > build/aims/$${item%%:*}-$(REV)_buffers.txt || status=1; \
		cat build/aims/$${item%%:*}-$(REV)_buffers.txt; \
	done; \
	wait $$base_pid || status=1; \
	signoff run signoff/bde_fast.toml -j $(METAL_SIGNOFF_JOBS) $(FAST_SIGNOFF_VARS) > build/signoff_bde_fast-$(REV).log 2>&1 & \
		fast_pid=$$!; \
	wait $$eco_pid || status=1; \
	wait $$fast_pid || status=1; \
	cat build/signoff_bde-$(REV).log build/signoff_bde_eco-$(REV).log build/signoff_bde_fast-$(REV).log; \
	python3 scripts/release_aims.py $(AIMS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
else ifeq ($(REV),1.6)
# Release 1.6: a run of the whole flow, signed off at three grades. The ECO revision and the fast revision are the
# rounds at 12.5 and 10.0 ns on base 1.6. The three sign-off runs go two at a time, six threads each, beside the own
# checks: scan shift with capture, skew and floorplan on each revision, four-state on the 1.6 RTL, each round's
# touched share (4%) and unchanged parts against base 1.6, the masks of base 1.6 against each round (they gate where
# the round changed nothing, and are equal then), the capacity of base 1.6 (recorded: the run holds no spare cells),
# the repair buffers, the ECO headroom of base 1.6 at 12.5 ns and the aims.
FLOW_SIGNOFF_JOBS ?= 6
FAST_SIGNOFF_VARS = -D rev=$(REV) -D run=$(RUN) -D eco=$(FAST_NAME) -D round=$(lastword $(FAST_ROUNDS))
ROUND_MASKS = if cmp -s $(RESULTS)/6_final.odb $(1)/6_final.odb; then \
		echo "release 1.6: the round changed nothing, so its masks must equal base 1.6's: $(1)"; \
		$(MASK_DIFF) $(RESULTS)/6_final.gds $(1)/6_final.gds --report build/masks/$(RUN)_$(2).txt || status=1; \
	else \
		$(MASK_DIFF) $(RESULTS)/6_final.gds $(1)/6_final.gds --report build/masks/$(RUN)_$(2).txt || \
			echo "masks of $(RUN) against $(2) differ, as a repairing round's do (recorded)"; \
	fi
signoff: finish eco eco-fast $(ECO_DESIGN) $(FAST_DESIGN)
	mkdir -p build/clock_skew build/aims build/capacity build/masks; \
	status=0; \
	signoff run signoff/bde.toml -j $(FLOW_SIGNOFF_JOBS) $(SIGNOFF_VARS) > build/signoff_bde-$(REV).log 2>&1 & base_pid=$$!; \
	signoff run signoff/bde_eco.toml -j $(FLOW_SIGNOFF_JOBS) $(ECO_SIGNOFF_VARS) > build/signoff_bde_eco-$(REV).log 2>&1 & \
		eco_pid=$$!; \
	sha1sum $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.odb; \
	$(call OWN_CHECKS,$(RESULTS)/6_final.odb,$(RUN),$(CLK_PIX_PERIOD)); \
	$(call OWN_CHECKS,$(ECO_RESULTS)/6_final.odb,$(ECO_NAME)_round1,$(ECO_PERIOD)); \
	$(call OWN_CHECKS,$(FAST_RESULTS)/6_final.odb,$(FAST_NAME)_$(lastword $(FAST_ROUNDS)),$(FAST_PERIOD)); \
	tests/four_state.sh --design $(DESIGN) --out build/verif/four_state_$(REV) || status=1; \
	for round in $(ECO_RESULTS) $(FAST_RESULTS); do \
		openroad -python -no_splash -exit scripts/eco_touched.py --base $(RESULTS)/6_final.odb --final $$round/6_final.odb \
			--limit 0.04 || status=1; \
		openroad -python -no_splash -exit scripts/eco_unchanged.py --base $(RESULTS)/6_final.odb --final $$round/6_final.odb \
			|| status=1; \
	done; \
	$(call ROUND_MASKS,$(ECO_RESULTS),$(ECO_NAME)); \
	$(call ROUND_MASKS,$(FAST_RESULTS),$(FAST_NAME)); \
	$(CAPACITY) --odb $(RESULTS)/6_final.odb | tee build/capacity/$(RUN).txt || \
		echo "capacity of base 1.6: recorded, gates nothing (the run holds no spare cells)"; \
	for item in base:$(RESULTS) eco:$(ECO_RESULTS) fast:$(FAST_RESULTS); do \
		$(REPAIR_BUFFERS) --odb $${item#*:}/6_final.odb > build/aims/$${item%%:*}-$(REV)_buffers.txt || status=1; \
		cat build/aims/$${item%%:*}-$(REV)_buffers.txt; \
	done; \
	$(HEADROOM) || status=1; \
	wait $$base_pid || status=1; \
	signoff run signoff/bde_fast.toml -j $(FLOW_SIGNOFF_JOBS) $(FAST_SIGNOFF_VARS) > build/signoff_bde_fast-$(REV).log 2>&1 & \
		fast_pid=$$!; \
	wait $$eco_pid || status=1; \
	wait $$fast_pid || status=1; \
	cat build/signoff_bde-$(REV).log build/signoff_bde_eco-$(REV).log build/signoff_bde_fast-$(REV).log; \
	python3 scripts/release_aims.py $(AIMS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
else ifneq ($(REV),1.4)
signoff: finish eco $(ECO_DESIGN)
	mkdir -p build/clock_skew build/aims; \
	status=0; \
	signoff run signoff/bde.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_VARS) > build/signoff_bde-$(REV).log 2>&1 & base_pid=$$!; \
	signoff run signoff/bde_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_VARS) > build/signoff_bde_eco-$(REV).log 2>&1 & eco_pid=$$!; \
	$(call OWN_CHECKS,$(RESULTS)/6_final.odb,$(RUN),$(CLK_PIX_PERIOD)); \
	tests/four_state.sh --design $(DESIGN) --out build/verif/four_state_$(REV) || status=1; \
	$(call OWN_CHECKS,$(ECO_RESULTS)/6_final.odb,$(ECO_NAME)_round1,$(ECO_PERIOD)); \
	openroad -python -no_splash -exit scripts/eco_touched.py --base $(RESULTS)/6_final.odb --final $(ECO_RESULTS)/6_final.odb \
		|| status=1; \
	openroad -python -no_splash -exit scripts/eco_unchanged.py --base $(RESULTS)/6_final.odb --final $(ECO_RESULTS)/6_final.odb \
		|| status=1; \
	$(if $(filter 1.2 1.3,$(REV)),$(FUNCTIONAL_CHECKS)) \
	$(if $(filter 1.3,$(REV)),$(CAPACITY_CHECKS)) \
	$(REPAIR_BUFFERS) --odb $(RESULTS)/6_final.odb > build/aims/base-$(REV)_buffers.txt || status=1; \
	$(REPAIR_BUFFERS) --odb $(ECO_RESULTS)/6_final.odb > build/aims/eco-$(REV)_buffers.txt || status=1; \
	cat build/aims/base-$(REV)_buffers.txt build/aims/eco-$(REV)_buffers.txt; \
	if [ -f $(AIMS) ]; then $(HEADROOM) || status=1; fi; \
	wait $$base_pid || status=1; \
	wait $$eco_pid || status=1; \
	cat build/signoff_bde-$(REV).log build/signoff_bde_eco-$(REV).log; \
	if [ -f $(AIMS) ]; then python3 scripts/release_aims.py $(AIMS) || status=1; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
else
# Release 1.4: base 1.3 and ECO 1.3 rebuilt and held to the released database (both are the one file of sha1
# RELEASED_13_SHA1, since ECO 1.3's round changed nothing), and the fast revision signed off at 10.0 ns with the own
# checks of an ECO revision: scan shift with capture, four-state on the 1.3 RTL, clock skew at 10.0 ns, floorplan,
# touched share (4%) and unchanged parts against base 1.3, spare capacity, the masks of base 1.3 against the fast
# revision (they gate where the round changed nothing, and are equal then), the repair buffers, the ECO headroom of
# the fast revision at 9.5 ns (recorded, gates nothing) and the aims. One sign-off run, on all its threads.
RELEASED_13_SHA1 = 17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8
FAST_SIGNOFF_JOBS ?= 12
FAST_HEADROOM_PERIOD = 9.5
signoff: finish eco eco-fast $(FAST_DESIGN)
	mkdir -p build/clock_skew build/aims build/capacity build/masks; \
	status=0; \
	signoff run signoff/bde_fast.toml -j $(FAST_SIGNOFF_JOBS) -D rev=$(REV) -D run=$(RUN) -D eco=$(FAST_NAME) \
		> build/signoff_bde_fast-$(REV).log 2>&1 & fast_pid=$$!; \
	for odb in $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb; do \
		if echo "$(RELEASED_13_SHA1)  $$odb" | sha1sum --check --status; then echo "release 1.3: $$odb is the released database"; \
		else echo "release 1.3: FAIL: $$odb is not the released database (sha1 $(RELEASED_13_SHA1))"; status=1; fi; \
	done; \
	$(call OWN_CHECKS,$(FAST_RESULTS)/6_final.odb,$(FAST_NAME)_round1,$(FAST_PERIOD)); \
	tests/four_state.sh --design $(DESIGN) --out build/verif/four_state_$(REV) || status=1; \
	openroad -python -no_splash -exit scripts/eco_touched.py --base $(RESULTS)/6_final.odb --final $(FAST_RESULTS)/6_final.odb \
		--limit 0.04 || status=1; \
	openroad -python -no_splash -exit scripts/eco_unchanged.py --base $(RESULTS)/6_final.odb --final $(FAST_RESULTS)/6_final.odb \
		|| status=1; \
	$(CAPACITY) --odb $(FAST_RESULTS)/6_final.odb | tee build/capacity/$(FAST_NAME).txt || status=1; \
	if cmp -s $(RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.odb; then \
		echo "the fast round changed nothing, so its masks must equal base 1.3's"; \
		$(MASK_DIFF) $(RESULTS)/6_final.gds $(FAST_RESULTS)/6_final.gds --report build/masks/$(RUN)_$(FAST_NAME).txt || status=1; \
	else \
		$(MASK_DIFF) $(RESULTS)/6_final.gds $(FAST_RESULTS)/6_final.gds --report build/masks/$(RUN)_$(FAST_NAME).txt || \
			echo "masks of $(RUN) against the fast revision differ, as a repairing round's do (recorded)"; \
	fi; \
	$(REPAIR_BUFFERS) --odb $(FAST_RESULTS)/6_final.odb > build/aims/fast-$(REV)_buffers.txt || status=1; \
	cat build/aims/fast-$(REV)_buffers.txt; \
	$(call HEADROOM_AT,$(FAST_RESULTS)/6_final.odb,$(FAST_WORK)/report,$(FAST_HEADROOM_PERIOD)) || \
		echo "ECO headroom of the fast revision at $(FAST_HEADROOM_PERIOD) ns: recorded, gates nothing"; \
	wait $$fast_pid || status=1; \
	cat build/signoff_bde_fast-$(REV).log; \
	python3 scripts/release_aims.py $(AIMS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
endif

# clock skew and insertion delay on the routed base at every corner and mode: three corners side by side, two threads each
skew:
	mkdir -p build/clock_skew
	python3 scripts/clock_skew.py --odb $(RESULTS)/6_final.odb --kit $(KIT) --out build/clock_skew/$(RUN) --threads 2 --jobs 3 \
		| tee build/clock_skew/$(RUN).txt

# Hand-off views of both revisions under build/views/REV/base and build/views/REV/eco: GDS, abstract LEF, netlist, SDC of each
# mode, SPEF and Liberty of each corner, one corner a session. Arguments: results folder, view folder, clk_pix period.
VIEWS = $(CURDIR)/build/views/$(REV)
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_CORNERS = slow:ss_100C_1v60:max fast:ff_n40C_1v95:min typical:tt_025C_1v80:nom
WRITE_VIEWS = mkdir -p $(2) && \
	cp $(1)/6_final.gds $(2)/bde.gds && \
	cp $(1)/6_final.v $(2)/bde.v && \
	for item in $(VIEW_CORNERS); do \
		IFS=: read corner cells rules <<< "$$item"; \
		write="spef lib"; if [ $$corner = typical ]; then write="spef lib lef"; fi; \
		CLK_PIX_PERIOD=$(3) VIEWS_ODB=$(1)/6_final.odb VIEWS_CORNER=$$corner VIEWS_MODE=func VIEWS_OUT=$(2) VIEWS_WRITE="$$write" \
		VIEWS_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$cells.lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_$$corner.lib" \
		VIEWS_RULES=$(RCX_RULES).$$rules.calibre \
		openroad -no_splash -no_init -threads $(NUM_CORES) -log $(2)/views_$$corner.log -exit scripts/views.tcl > /dev/null || exit 1; \
	done && \
	for mode in func shift; do \
		CLK_PIX_PERIOD=$(3) VIEWS_ODB=$(1)/6_final.odb VIEWS_CORNER=typical VIEWS_MODE=$$mode VIEWS_OUT=$(2) VIEWS_WRITE=sdc \
		VIEWS_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_typical.lib" \
		openroad -no_splash -no_init -threads $(NUM_CORES) -log $(2)/views_sdc_$$mode.log -exit scripts/views.tcl > /dev/null || exit 1; \
	done && \
	ls -l $(2)
# release 1.4 delivers the fast revision's views (build/views/1.4/fast); base 1.3's and ECO 1.3's are release 1.3's
ifeq ($(REV),1.4)
views: views-fast
else ifneq ($(filter 1.5 1.6,$(REV)),)
views: views-base views-eco views-fast
else
views: views-base views-eco
endif
views-fast: eco-fast
	$(call WRITE_VIEWS,$(FAST_RESULTS),$(VIEWS)/fast,$(FAST_PERIOD))
views-base: finish
	$(call WRITE_VIEWS,$(RESULTS),$(VIEWS)/base,$(CLK_PIX_PERIOD))
views-eco: eco
	$(call WRITE_VIEWS,$(ECO_RESULTS),$(VIEWS)/eco,$(ECO_PERIOD))

# CI: the flow through detailed placement, then its checks in every mode on the global placement
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib
CI_MODES = bde_flow bde_func bde_shift

ci-flow: ci-place
	$(MAKE) --no-print-directory ci-checks

ci-place: floorplan
	$(ORFS) $(RESULTS)/3_place.odb

# the three modes side by side, two threads each
ci-checks:
	pids=""; for mode in $(CI_MODES); do \
		CI_ODB=$(RESULTS)/3_3_place_gp.odb CI_SDC=flow/constraints/$$mode.sdc CLK_PIX_PERIOD=$(CLK_PIX_PERIOD) \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
		openroad -no_init -no_splash -threads 2 -log $(WORK)/ci_$$mode.log -exit flow/ci_checks.tcl > /dev/null & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done
	for mode in $(CI_MODES); do python3 scripts/ci_log_check.py $(WORK)/ci_$$mode.log || exit 1; done
	$(MAKE) --no-print-directory check-floorplan

# floorplan and scan targets, on the last placed database of the run
PLACED = $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	--placed $(PLACED) --config flow/config.mk --plan flow/floorplan.toml --chains $(WORK)/scan_chains.txt
check-floorplan:
	$(CHECK_FLOORPLAN)

# placed timing in function at the slow corner, worst paths by unit, congestion estimate
report-place:
	mkdir -p $(WORK)/report
	PLACED_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(WORK)/report CLK_PIX_PERIOD=$(CLK_PIX_PERIOD) \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -log $(WORK)/report/report_place.log -exit flow/report_place.tcl > /dev/null
	python3 scripts/timing_triage.py $(WORK)/report/worst_paths.tsv | tee $(WORK)/report/worst_paths_by_unit.txt
	python3 scripts/timing_triage.py $(WORK)/report/worst_register_paths.tsv | tee $(WORK)/report/worst_register_paths_by_unit.txt

# placement picture: macros grey, cells coloured by unit
picture:
	PLACED_ODB=$(RESULTS)/3_place.odb BOXES=$(WORK)/report/place_boxes.txt \
		openroad -no_init -no_splash -exit flow/place_boxes.tcl > /dev/null
	klayout -zz -r scripts/place_picture.py -rd boxes=$(WORK)/report/place_boxes.txt -rd out=$(WORK)/report/placement.png

# picture of the routed layout for the README; for releases 1.2 and 1.3 with the cells that the functional ECO added
# or resized against the base it started from, and the spare cells (for 1.3 the new groups apart)
# For release 1.4 the picture is the fast revision's, with the cells that its rounds added or resized against base 1.3
# marked (with 1.2's and 1.3's spare cells) where there are any.
layout-picture:
ifeq ($(REV),1.5)
	openroad -python -no_splash -exit scripts/eco_marks.py --base $(METAL_BASE)/6_final.odb --final $(RESULTS)/6_final.odb \
		--out $(WORK)/marks.txt --used-spares
	klayout -zz -r scripts/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd out=runs/$(RUN)_layout.png -rd marks=$(WORK)/marks.txt
else ifeq ($(REV),1.4)
	if cmp -s $(RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.odb; then marks=""; \
		echo "the fast revision's database is base 1.3's: no cell to mark"; \
	else openroad -python -no_splash -exit scripts/eco_marks.py --base $(RESULTS)/6_final.odb --final $(FAST_RESULTS)/6_final.odb \
		--out $(FAST_WORK)/marks.txt || exit 1; marks=$(FAST_WORK)/marks.txt; fi; \
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FAST_RESULTS)/6_final.gds -rd out=runs/bde_fast-$(REV)_layout.png \
		$${marks:+-rd marks=$$marks}
else ifneq ($(filter 1.2 1.3,$(REV)),)
	openroad -python -no_splash -exit scripts/eco_marks.py --base $(FUNCTIONAL_BASE)/results/sky130hd/bde/base/6_final.odb \
		--final $(RESULTS)/6_final.odb --out $(WORK)/marks.txt $(if $(filter 1.3,$(REV)),--new-spares)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd out=runs/$(RUN)_layout.png -rd marks=$(WORK)/marks.txt
else
	klayout -zz -r scripts/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd out=runs/$(RUN)_layout.png
endif

# ECO headroom on the routed base: endpoints failing 12.5 ns at the slow corner and the cells their repair would touch
HEADROOM_PERIOD ?= 12.5
# arguments: database, report folder (its headroom_slow.spef is extracted once and kept), clk_pix period
HEADROOM_AT = mkdir -p $(2) && \
	HEADROOM_ODB=$(1) HEADROOM_SPEF=$(2)/headroom_slow.spef CLK_PIX_PERIOD=$(3) \
		HEADROOM_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib" \
		HEADROOM_RULES=$(RCX_RULES).max.calibre \
		openroad -no_splash -no_init -threads $(NUM_CORES) -log $(2)/eco_headroom.log -exit scripts/eco_headroom.tcl > /dev/null; \
	headroom=$$?; grep "^headroom:\|FLW-0981" $(2)/eco_headroom.log; test $$headroom -eq 0
HEADROOM = $(call HEADROOM_AT,$(RESULTS)/6_final.odb,$(WORK)/report,$(HEADROOM_PERIOD))
eco-headroom:
	$(HEADROOM)

# Headroom of the routed base by path class at each period of HEADROOM_PERIODS, in both modes at every corner, on its
# parasitics extracted as the ECO rounds extract them, with no change: scripts/headroom_classes.tcl in one session a
# mode and corner, four side by side, then scripts/headroom_table.py; the worst paths in full at the first period.
HEADROOM_PERIODS ?= 10.0 9.5 9.0
HEADROOM_TABLE_ODB ?= $(RESULTS)/6_final.odb
HEADROOM_TABLE = $(CURDIR)/build/headroom/$(RUN)
HEADROOM_CORNERS = ss_100C_1v60:slow:max tt_025C_1v80:typical:nom ff_n40C_1v95:fast:min
HEADROOM_GATE ?=
HEADROOM_LISTED ?=
headroom-table:
	mkdir -p $(HEADROOM_TABLE)
	sha1sum < $(HEADROOM_TABLE_ODB) > $(HEADROOM_TABLE)/odb.new
	if ! cmp -s $(HEADROOM_TABLE)/odb.new $(HEADROOM_TABLE)/odb.sha1 || [ ! -f $(HEADROOM_TABLE)/ff_n40C_1v95.spef ]; then \
		rm -f $(HEADROOM_TABLE)/*.spef $(HEADROOM_TABLE)/odb.sha1; \
		ECO_EXTRACT_ODB=$(HEADROOM_TABLE_ODB) ECO_EXTRACT_OUT=$(HEADROOM_TABLE) ECO_EXTRACT_CORNERS="ss_100C_1v60 \
		$(RCX_RULES).max.calibre tt_025C_1v80 $(RCX_RULES).nom.calibre ff_n40C_1v95 $(RCX_RULES).min.calibre" \
		openroad -no_splash -no_init -threads $(NUM_CORES) -log $(HEADROOM_TABLE)/extract.log -exit eco/extract.tcl > /dev/null && \
		mv $(HEADROOM_TABLE)/odb.new $(HEADROOM_TABLE)/odb.sha1; fi
	for period in $(HEADROOM_PERIODS); do for mode in func shift; do for item in $(HEADROOM_CORNERS); do \
		echo $$period $$mode $$item; done; done; done | \
	xargs -P 4 -L 1 bash -c 'IFS=: read corner sram rules <<< "$$2"; mkdir -p $(HEADROOM_TABLE)/$$0; \
		paths=""; if [ $$0 = $(firstword $(HEADROOM_PERIODS)) ]; then paths=3; fi; \
		HEADROOM_PATHS=$$paths HEADROOM_ODB=$(HEADROOM_TABLE_ODB) HEADROOM_MODE=$$1 CLK_PIX_PERIOD=$$0 HEADROOM_ENDPOINTS=$(HEADROOM_LISTED) \
		HEADROOM_CELLS=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib HEADROOM_SRAM=$(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_$$sram.lib \
		HEADROOM_SPEF=$(HEADROOM_TABLE)/$$corner.spef HEADROOM_OUT=$(HEADROOM_TABLE)/$$0/$${1}_$$corner \
		openroad -no_splash -no_init -threads 2 -log $(HEADROOM_TABLE)/$$0/$${1}_$$corner.log \
			-exit scripts/headroom_classes.tcl > /dev/null'
	python3 scripts/headroom_table.py $(HEADROOM_TABLE) --periods $(HEADROOM_PERIODS) $(HEADROOM_GATE) | tee $(HEADROOM_TABLE)/table.txt

# sign-off's early checks on the last placed database of the run (global placement in CI)
early:
	test -n "$(PLACED)"
	signoff run signoff/bde.toml -j $(NUM_CORES) -D rev=$(REV) -D design=$(DESIGN) --out build/signoff/early_$(RUN) --early $(PLACED)

# the test command of CI: sign-off groups that need only the sources, the four-state simulation, the flow
# through detailed placement with its checks on the global placement, and the early sign-off on the legal placement
# (global placement leaves cells in the south pin-edge keep-out, whose taps are removed, so its tap check fails there)
# The sign-off groups run beside the flow on their own threads, and the target fails when either side fails.
# CI runs the bench, coverage and mutants of the two latest releases with RTL of their own (1.5 and 1.6), each on its
# own RTL and cases, and the flow of the latest release that runs the flow (1.6; releases 1.2 to 1.5 are ECOs on 1.1).
CI_SIGNOFF_JOBS ?= 4
CI_REV ?= 1.6
# releases with a design file of their own
CI_BENCH_REVS ?= 1.5 1.6
ci:
	mkdir -p build
	$(MAKE) --no-print-directory ci-signoff > build/ci_signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory four-state > build/ci_four_state.log 2>&1 & four_state_pid=$$!; \
	status=0; \
	if $(MAKE) --no-print-directory ci-place RUN=ci REV=$(CI_REV); then \
		$(MAKE) --no-print-directory early RUN=ci REV=$(CI_REV) > build/ci_early.log 2>&1 & early_pid=$$!; \
		$(MAKE) --no-print-directory ci-checks RUN=ci REV=$(CI_REV) || status=1; \
		wait $$early_pid || status=1; \
		cat build/ci_early.log; \
	else status=1; fi; \
	wait $$signoff_pid || status=1; \
	wait $$four_state_pid || status=1; \
	cat build/ci_four_state.log build/ci_signoff.log; \
	if [ $$status -ne 0 ]; then echo "make ci: FAIL"; else echo "make ci: PASS"; fi; \
	exit $$status

# The ECO and fast levels of releases 1.5 and 1.6 share their release's RTL and bench: CI checks the locks and the
# design files of the fast levels of both and of the ECO level of 1.6, made here.
CI_FAST_REVS ?= 1.5 1.6
CI_ECO_REV ?= 1.6
ci-signoff:
	status=0; for rev in $(CI_BENCH_REVS); do \
		signoff run signoff/bde.toml -j $(CI_SIGNOFF_JOBS) -D rev=$$rev -D design=design-$$rev.json \
			--out build/signoff/ci-$$rev --only lock,design,bench,coverage,mutants || status=1; \
	done; \
	for rev in $(CI_FAST_REVS); do \
		$(MAKE) --no-print-directory fast-design REV=$$rev && \
		signoff run signoff/bde_fast.toml -j $(CI_SIGNOFF_JOBS) -D rev=$$rev \
			--out build/signoff/ci-fast-$$rev --only lock,design || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-design REV=$(CI_ECO_REV) && \
	signoff run signoff/bde_eco.toml -j $(CI_SIGNOFF_JOBS) -D rev=$(CI_ECO_REV) \
		--out build/signoff/ci-eco-$(CI_ECO_REV) --only lock,design || status=1; \
	exit $$status

four-state:
	status=0; for rev in $(CI_BENCH_REVS); do \
		tests/four_state.sh --design design-$$rev.json --out build/verif/four_state_$$rev || status=1; \
	done; exit $$status

# synthesis at each accepted window width, from copies of rtl/ under build/
WIDTHS = 24 32 40 48
widths: kit
	for width in $(WIDTHS); do \
		rm -rf build/flow/w$$width/rtl && mkdir -p build/flow/w$$width && cp -r rtl build/flow/w$$width/rtl && \
		sed -i -E "s/(parameter int W = )[0-9]+;/\1$$width;/" build/flow/w$$width/rtl/bde_pkg.sv && \
		grep -q "parameter int W = $$width;" build/flow/w$$width/rtl/bde_pkg.sv || exit 1; \
	done
	pids=""; for width in $(WIDTHS); do \
		$(MAKE) --no-print-directory synth RUN=w$$width NUM_CORES=2 BDE_RTL=$(CURDIR)/build/flow/w$$width/rtl \
			> build/flow/w$$width/synth.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for width in $(WIDTHS); do \
		openroad -python -no_splash -exit scripts/synth_counts.py build/flow/w$$width/results/sky130hd/bde/base/1_synth.odb --label "W=$$width: " || exit 1; \
	done

# cell counts of a run's synthesis
counts:
	openroad -python -no_splash -exit scripts/synth_counts.py $(RESULTS)/1_synth.odb --label "$(RUN): "

clean-run:
	rm -rf $(WORK)
