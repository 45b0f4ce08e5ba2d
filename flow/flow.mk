# Physical flow of gme_slice and gme_top on OpenROAD-flow-scripts

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_ROOT=$(FLOW_ROOT) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'
SLICE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gme_slice/config.mk
TOP_ORFS   = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gme_top/config.mk SLICE_VIEWS=$(SLICE_VIEWS)

SLICE_RESULTS = $(FLOW_WORK)/results/asap7/gme_slice/base
SLICE_VIEWS   = $(FLOW_WORK)/views/gme_slice
TOP_RESULTS   = $(FLOW_WORK)/results/asap7/gme_top/base

FLOW_OPENROAD = openroad -no_splash -threads $(FLOW_CORES) -exit
FLOW_SCRIPTS  = $(FLOW_ROOT)/flow/scripts

.PHONY: flow-slice-synth flow-slice-floorplan flow-slice-place flow-slice-cts flow-slice-route
.PHONY: flow-slice-final flow-slice-views flow-top-synth flow-top-floorplan flow-top-place
.PHONY: flow-top-cts flow-top-route flow-top-final flow-slice-timing flow-top-timing handoff handoff-cases
.PHONY: flow-ci floorplan-check floorplan-check-top floorplan-check-cases flow-pictures
.PHONY: flow-pictures-routed flow-clean

# flow-slice-synth: synthesis of gme_slice, with its cell count
flow-slice-synth:
	$(SLICE_ORFS) synth
	python3 $(FLOW_SCRIPTS)/cell_count.py $(SLICE_RESULTS)/1_2_yosys.v gme_slice \
		| tee $(FLOW_WORK)/gme_slice.cells.txt

# flow-slice-floorplan: outline, macros, taps, power grid and scan swap of gme_slice
flow-slice-floorplan: flow-slice-synth
	$(SLICE_ORFS) floorplan

# flow-slice-place: timing-driven placement of gme_slice with repair, both corners
flow-slice-place: flow-slice-floorplan
	$(SLICE_ORFS) place

# flow-slice-cts: scan chains in, clock tree with the RAMs on the register tree, setup and hold repair
flow-slice-cts: flow-slice-place
	$(SLICE_ORFS) cts

# flow-slice-route: global route with repair, detailed route and fill of gme_slice
flow-slice-route: flow-slice-cts
	$(SLICE_ORFS) route

# flow-slice-final: final database, netlist, SPEF, GDS and the final timing report of gme_slice
flow-slice-final: flow-slice-route
	$(SLICE_ORFS) finish

# flow-slice-views: abstract LEF, the late and early Liberty models and the mean clock latency a corner
SLICE_VIEW_SOURCE ?= 6_final
flow-slice-views: flow-slice-final
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
		$(SLICE_ORFS) run CORNERS=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS) \
			RUN_SCRIPT=$(FLOW_SCRIPTS)/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# flow-top-synth: synthesis of gme_top to its netlist, with gme_slice as a black box, and its cell count
flow-top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	python3 $(FLOW_SCRIPTS)/cell_count.py $(TOP_RESULTS)/1_2_yosys.v gme_top \
		| tee $(FLOW_WORK)/gme_top.cells.txt

# flow-top-floorplan: outline, slices, run RAMs, pins, bumps and power grid of gme_top
flow-top-floorplan: flow-top-synth flow-slice-views
	$(TOP_ORFS) floorplan

# flow-top-place: scan chains and timing-driven placement of gme_top with repair, both corners
flow-top-place: flow-top-floorplan
	$(TOP_ORFS) place

# flow-top-cts: register trees, matched slice trunks, delayed own trees, setup and hold repair
flow-top-cts: flow-top-place
	$(TOP_ORFS) cts

# flow-top-route: global route with repair, then the repair of every sign-off mode on the
# global routes (mode_repair.tcl, one session a mode), detailed route, the hold ECO of every
# mode on the routed database (hold_eco.tcl), and fill of gme_top.
# The mode repair rewrites 5_1_grt.odb and records its digest, so that it runs once on each
# new global route and not again on its own result; the hold ECO likewise on 5_2_route.odb.
TOP_MODE_STAMP = $(TOP_RESULTS)/5_1_grt.modes
TOP_ECO_STAMP  = $(TOP_RESULTS)/5_2_route.eco
flow-top-route: flow-top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	if [ "$$(sha1sum < $(TOP_RESULTS)/5_1_grt.odb)" != "$$(cat $(TOP_MODE_STAMP) 2>/dev/null)" ]; then \
		$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/mode_repair.tcl MODE_STAGE=5_1_grt MODE_STEP=grt \
			MODE_PARASITICS=global_routing MODE_REPORT=0 RUN_LOG_NAME_STEM=5_1_grt_modes && \
		sha1sum < $(TOP_RESULTS)/5_1_grt.odb > $(TOP_MODE_STAMP); \
	fi
	test -f $(TOP_MODE_STAMP)
	$(TOP_ORFS) route
	if [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" != "$$(cat $(TOP_ECO_STAMP) 2>/dev/null)" ]; then \
		$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/hold_eco.tcl ECO_STAGE=5_2_route \
			RUN_LOG_NAME_STEM=5_2_route_eco && \
		sha1sum < $(TOP_RESULTS)/5_2_route.odb > $(TOP_ECO_STAMP); \
	fi
	test -f $(TOP_ECO_STAMP)
	$(TOP_ORFS) route

# flow-top-final: final database, netlist, SPEF, GDS and the final timing report of gme_top
flow-top-final: flow-top-route
	$(TOP_ORFS) finish

# handoff: the views that chip integration takes, from the final databases and the sign-off
# run in HANDOFF_BUILD, each read back once, with a manifest. Every step runs, and the
# target fails at the end where one failed.
HANDOFF         ?= $(FLOW_ROOT)/build/handoff
HANDOFF_BUILD   ?= $(FLOW_ROOT)/build
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS  = slow:SS typical:TT fast:FF
HANDOFF_TOP      = $(HANDOFF_BUILD)/signoff/gme_top
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA      = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPT   = python3 $(FLOW_ROOT)/scripts/handoff.py

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/gme_top $(HANDOFF)/test
	status=0; \
	$(HANDOFF_SCRIPT) collect --build $(HANDOFF_BUILD) --out $(HANDOFF) || status=1; \
	VIEW_DIR=$(HANDOFF)/gme_top VIEW_ODB=$(HANDOFF_TOP)/layout/final.odb \
		VIEW_SLICE_LIB=$(HANDOFF)/gme_slice/gme_slice_slow.lib \
		$(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/top_views.tcl > $(HANDOFF_WORK)/top_views.log 2>&1 \
		|| { echo "FAIL top abstract, see $(HANDOFF_WORK)/top_views.log"; status=1; }; \
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%:*}; name=$${pair#*:}; \
		VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/gme_top VIEW_WORK=$(HANDOFF_WORK) \
		VIEW_SPEF=$(HANDOFF_TOP)/parasitics/$$name.spef VIEW_SDC=$(HANDOFF_TOP)/timing/func/$$name/effective.sdc \
		VIEW_TOP_NETLIST=$(HANDOFF)/gme_top/gme_top.v VIEW_SLICE_NETLIST=$(HANDOFF)/gme_slice/gme_slice.v \
		VIEW_SLICE_SPEF=$(HANDOFF_BUILD)/signoff/gme_slice/parasitics/$$name.spef \
		$(HANDOFF_STA) $(FLOW_SCRIPTS)/top_model.tcl > $(HANDOFF_WORK)/top_model_$$corner.log 2>&1 \
			|| { echo "FAIL top timing models at $$corner, see $(HANDOFF_WORK)/top_model_$$corner.log"; status=1; }; \
	done; \
	for mode in func capture shift; do \
		MODE_NAME=$$mode MODE_SDC=$(HANDOFF_TOP)/timing/$$mode/SS/effective.sdc \
		MODE_OUT=$(HANDOFF)/gme_top/gme_top_$$mode.sdc MODE_NETLIST=$(HANDOFF)/gme_top/gme_top.v \
		MODE_SLICE_LIB=$(HANDOFF)/gme_slice/gme_slice_slow.lib \
		$(HANDOFF_STA) $(FLOW_SCRIPTS)/mode_sdc.tcl > $(HANDOFF_WORK)/mode_sdc_$$mode.log 2>&1 \
			|| { echo "FAIL $$mode SDC, see $(HANDOFF_WORK)/mode_sdc_$$mode.log"; status=1; }; \
	done; \
	python3 $(FLOW_ROOT)/scripts/scan_map.py --top $(HANDOFF)/gme_top/gme_top.v --slice $(HANDOFF)/gme_slice/gme_slice.v \
		--out $(HANDOFF)/test/gme_top_scan_map.tsv --source "gme_top/gme_top.v and gme_slice/gme_slice.v of the hand-off" \
		> $(HANDOFF_WORK)/scan_map.log 2>&1 || { cat $(HANDOFF_WORK)/scan_map.log; status=1; }; \
	for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; name=$${pair#*:}; \
		SCAN_CORNER=$$corner SCAN_WORK=$(HANDOFF_WORK) SCAN_OUT=$(HANDOFF)/test/gme_top_scan_timing.tsv \
		SCAN_NETLIST=$(HANDOFF)/gme_top/gme_top.v SCAN_SLICE_LIB=$(HANDOFF)/gme_slice/gme_slice_$$corner.lib \
		SCAN_SPEF=$(HANDOFF)/gme_top/gme_top_$$corner.spef SCAN_SDC=$(HANDOFF_TOP)/timing/shift/$$name/effective.sdc \
		$(HANDOFF_STA) $(FLOW_ROOT)/scripts/scan_timing.tcl > $(HANDOFF_WORK)/scan_timing_$$corner.log 2>&1 \
			|| { echo "FAIL scan timing at $$corner, see $(HANDOFF_WORK)/scan_timing_$$corner.log"; status=1; }; \
	done; \
	$(HANDOFF_SCRIPT) power --build $(HANDOFF_BUILD) --out $(HANDOFF) || status=1; \
	OWN_WORK=$(HANDOFF_WORK) OWN_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) HANDOFF_BUILD=$(HANDOFF_BUILD) \
		$(FLOW_ROOT)/scripts/own_run.sh handoff_readback $(FLOW_ROOT)/scripts/handoff_readback.tcl || status=1; \
	$(HANDOFF_SCRIPT) manifest --build $(HANDOFF_BUILD) --out $(HANDOFF) --work $(HANDOFF_WORK) || status=1; \
	exit $$status

# handoff-cases: each bad case under tests/cases/handoff must fail its hand-off check, on
# the views that make handoff left
handoff-cases:
	status=0; \
	for case in $(FLOW_ROOT)/tests/cases/handoff/*.case; do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_BUILD=$(HANDOFF_BUILD) OWN_WORK=$(HANDOFF)/cases OWN_THREADS=$(HANDOFF_THREADS) \
			$(FLOW_ROOT)/scripts/handoff_case.sh $$case || status=1; \
	done; \
	exit $$status

# flow-slice-timing, flow-top-timing: timing of every sign-off mode at TIMING_STAGE, one session a corner
TIMING_STAGE ?= 6_final
define mode_timing
	python3 $(FLOW_SCRIPTS)/mode_sdcs.py $(FLOW_ROOT)/signoff/$(2).toml | while read mode sdcs; do \
		for corner in slow fast; do \
			$(1) run CORNERS=$$corner MODE_NAME=$$mode "MODE_SDCS=$$sdcs" TIMING_STAGE=$(TIMING_STAGE) \
				RUN_SCRIPT=$(FLOW_SCRIPTS)/mode_timing.tcl \
				RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$${mode}_$$corner \
				| grep -A4 "^Mode " || exit 1; \
		done; \
	done
endef

flow-slice-timing:
	$(call mode_timing,$(SLICE_ORFS),gme_slice)

flow-top-timing:
	$(call mode_timing,$(TOP_ORFS),gme_top)

# flow-ci: gme_slice through global placement, failing on the setup, macro and supply checks
flow-ci: flow-slice-floorplan
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CI_STAGE=3_3_place_gp

# floorplan-check: placed slice and its settings against the floorplan and scan targets
FLOORPLAN_ODB ?= $(firstword $(wildcard $(SLICE_RESULTS)/3_place.odb) $(SLICE_RESULTS)/3_3_place_gp.odb)
floorplan-check:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_SETTINGS=$(FLOW_ROOT)/flow/gme_slice/config.mk \
		$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# floorplan-check-top: placed top and its settings against the same targets
floorplan-check-top:
	FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_SETTINGS=$(FLOW_ROOT)/flow/gme_top/config.mk \
		$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# floorplan-check-cases: each bad settings file under tests/cases/floorplan must fail the check
floorplan-check-cases:
	for case in $(FLOW_ROOT)/tests/cases/floorplan/*.mk; do \
		if FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_SETTINGS=$$case \
			$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/$$(basename $$case).log 2>&1; then \
			echo "FAIL $$case passed the floorplan check"; exit 1; \
		else \
			grep -h "^FAIL" $(FLOW_WORK)/$$(basename $$case).log; echo "ok $$case rejected"; \
		fi; \
	done

# flow-pictures: PNG of each placed level in build/flow
flow-pictures:
	LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb LAYOUT_BOXES=$(FLOW_WORK)/gme_slice_placed.boxes \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/layout_boxes.tcl
	LAYOUT_BOXES=$(FLOW_WORK)/gme_slice_placed.boxes LAYOUT_PNG=$(FLOW_WORK)/gme_slice_placed.png \
		LAYOUT_WIDTH=900 LAYOUT_HEIGHT=840 klayout -b -r $(FLOW_SCRIPTS)/save_picture.py
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_BOXES=$(FLOW_WORK)/gme_top_placed.boxes \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/layout_boxes.tcl
	LAYOUT_BOXES=$(FLOW_WORK)/gme_top_placed.boxes LAYOUT_PNG=$(FLOW_WORK)/gme_top_placed.png \
		LAYOUT_WIDTH=1600 LAYOUT_HEIGHT=520 klayout -b -r $(FLOW_SCRIPTS)/save_picture.py

# flow-pictures-routed: PNG of each routed level in build/flow, drawn from its GDS
flow-pictures-routed:
	LAYOUT_GDS=$(SLICE_RESULTS)/6_final.gds LAYOUT_PNG=$(FLOW_WORK)/gme_slice_routed.png LAYOUT_TOP_METAL=6 \
		LAYOUT_WIDTH=900 LAYOUT_HEIGHT=840 klayout -b -r $(FLOW_SCRIPTS)/gds_picture.py
	LAYOUT_GDS=$(TOP_RESULTS)/6_final.gds LAYOUT_PNG=$(FLOW_WORK)/gme_top_routed.png LAYOUT_TOP_METAL=7 \
		LAYOUT_WIDTH=1600 LAYOUT_HEIGHT=520 klayout -b -r $(FLOW_SCRIPTS)/gds_picture.py

# flow-clean: remove the flow build
flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/views
