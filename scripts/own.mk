# The project's own sign-off scripts, for the targets that signoff does not measure

OWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_WORK    ?= $(OWN_ROOT)/build/own
OWN_THREADS ?= 3
OWN_CASES    = $(OWN_ROOT)/tests/cases/own

# Inputs. OWN_STAGE names a flow stage (6_final, 4_cts, 3_place); left empty, each
# level gives its newest. The results folders choose a flow variant of a level.
OWN_STAGE         ?=
OWN_SLICE_RESULTS ?= $(OWN_ROOT)/build/flow/results/asap7/gme_slice/base
OWN_TOP_RESULTS   ?= $(OWN_ROOT)/build/flow/results/asap7/gme_top/base

# Instance power of each level's sustained run, as signoff's power check writes it
IR_POWER_GME_SLICE ?= $(OWN_ROOT)/build/signoff/gme_slice/power/instances.tsv
IR_POWER_GME_TOP   ?= $(OWN_ROOT)/build/signoff/gme_top/power/instances.tsv

OWN_INPUTS = OWN_STAGE=$(OWN_STAGE) OWN_RESULTS_GME_SLICE=$(OWN_SLICE_RESULTS) \
	OWN_RESULTS_GME_TOP=$(OWN_TOP_RESULTS) OWN_THREADS=$(OWN_THREADS)
OWN_RUN      = $(OWN_INPUTS) OWN_WORK=$(OWN_WORK) $(OWN_ROOT)/scripts/own_run.sh
OWN_CASE_RUN = $(OWN_INPUTS) OWN_WORK=$(OWN_WORK)/cases $(OWN_ROOT)/scripts/own_case.sh
SCAN_RUN     = SCAN_STAGE=$(OWN_STAGE) SCAN_TOP_RESULTS=$(OWN_TOP_RESULTS) \
	SCAN_SLICE_RESULTS=$(OWN_SLICE_RESULTS) SCAN_THREADS=$(OWN_THREADS) $(OWN_ROOT)/tests/scan/run

.PHONY: own-signoff own-final own-flat-timing own-clock-report own-area-report own-ir-report \
	own-shift-sim own-clock-edges own-cases own-cases-final

# own-signoff: every own script; each one runs even when an earlier one failed
own-signoff:
	status=0; \
	for target in own-flat-timing own-clock-report own-area-report own-ir-report own-shift-sim own-clock-edges; do \
		$(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own.mk $$target || status=1; \
	done; \
	exit $$status

# own-final: the same on the routed levels, from 6_final of each
own-final:
	$(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own.mk own-signoff OWN_STAGE=6_final \
		OWN_WORK=$(OWN_WORK)/final

# own-flat-timing: setup and hold of both levels linked flat, every mode, both corners
own-flat-timing:
	$(OWN_RUN) flat_timing $(OWN_ROOT)/scripts/flat_timing.tcl

# own-clock-report: core insertion, skew and its split, port registers, shift phase
# separation, clock-path slew
own-clock-report:
	$(OWN_RUN) clock_report $(OWN_ROOT)/scripts/clock_report.tcl

# own-area-report: slice utilization, slice channels, hold buffer area and SLVT share
own-area-report:
	$(OWN_RUN) area_report $(OWN_ROOT)/scripts/area_report.tcl

# own-ir-report: static IR of both levels for the functional peak and shift, at 1.25x
own-ir-report:
	IR_POWER_GME_SLICE=$(IR_POWER_GME_SLICE) IR_POWER_GME_TOP=$(IR_POWER_GME_TOP) \
		$(OWN_RUN) ir_report $(OWN_ROOT)/scripts/ir_report.tcl

# own-shift-sim: scan shift through every chain with the four phases, on the netlists
# of OWN_STAGE
own-shift-sim:
	SCAN_WORK=$(OWN_WORK)/shift_sim $(SCAN_RUN)

# own-clock-edges: controller edges at every clock root, in simulation
own-clock-edges:
	$(OWN_ROOT)/tests/clocks/run

# own-cases: each bad case must fail its script with the expected miss. The clock
# case needs a clock tree at both levels, and the annotation case both levels
# routed. One mode and corner is enough for the timing cases, since each bad case
# shows there.
own-cases:
	status=0; \
	OWN_CASE=$(OWN_CASES)/area_slice_moved.tcl $(OWN_CASE_RUN) area_report \
		$(OWN_ROOT)/scripts/area_report.tcl "a channel between slices is" || status=1; \
	OWN_CASE=$(OWN_CASES)/flat_slice3_derated.tcl OWN_MODES=func OWN_CORNERS=slow $(OWN_CASE_RUN) flat_timing \
		$(OWN_ROOT)/scripts/flat_timing.tcl "worst setup endpoint u_slice3/" || status=1; \
	OWN_CASE=$(OWN_CASES)/flat_boundary_one_level.tcl OWN_MODES=capture OWN_CORNERS=fast $(OWN_CASE_RUN) flat_timing \
		$(OWN_ROOT)/scripts/flat_timing.tcl "nets through a slice pin carry one level" || status=1; \
	IR_BUMP_FILE=$(OWN_CASES)/ir_corner_bumps.toml $(OWN_CASE_RUN) ir_report \
		$(OWN_ROOT)/scripts/ir_report.tcl "gme_top func VDD drop [0-9][0-9]" || status=1; \
	OWN_CASE=$(OWN_CASES)/clock_slice3_late.tcl OWN_MODES=shift OWN_CORNERS=slow $(OWN_CASE_RUN) clock_report \
		$(OWN_ROOT)/scripts/clock_report.tcl "shift_ph3 to shift_ph0 [-0-9.]* ps apart" || status=1; \
	OWN_CASE=$(OWN_CASES)/clock_ram_late.tcl OWN_MODES=func OWN_CORNERS=slow $(OWN_CASE_RUN) clock_report \
		$(OWN_ROOT)/scripts/clock_report.tcl "func_slow_core_insertion 1[0-9][0-9][0-9]\.[0-9] ps, over 600 ps" || status=1; \
	exit $$status

# own-cases-final: the bad cases on the routed levels
own-cases-final:
	$(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own.mk own-cases OWN_STAGE=6_final \
		OWN_WORK=$(OWN_WORK)/final
