# Chiton-GME: build, test and sign-off entry points

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
SIGNOFF_CORES ?= 4

include flow/flow.mk
include scripts/own.mk

.PHONY: test test-function test-early test-flow test-own model bench signoff clean

# test: what CI runs on every landing
test:
	$(MAKE) -j3 --output-sync=target test-function test-flow test-own
	$(MAKE) test-early

# Sign-off function checks of both levels (lock, design, bench, mutants, coverage)
test-function:
	signoff run signoff/gme_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/gme_slice
	signoff run signoff/gme_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/gme_top

# Slice flow through global placement, with its checks
test-flow:
	$(MAKE) flow-ci
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-cases

# Constraints of each level before routing
test-early:
	$(MAKE) flow-top-synth
	signoff run signoff/gme_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(BUILD)/ci/gme_slice.early
	signoff run signoff/gme_top.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/ci/gme_top.early

# The project's own short checks
test-own:
	tests/unit/fp32_add/run
	tests/xcheck/run
	tests/clocks/run

# model: the Murphi models (outside CI)
model:
	$(MAKE) -C model/murphi

# bench: the sign-off bench of the top on RTL
bench:
	signoff run signoff/gme_top.toml -j $(SIGNOFF_CORES) --only design,bench --out $(BUILD)/bench/signoff

# signoff: every level from its RTL to GDS, then sign-off of each level and the project's own
# scripts on the routed levels. With -j2 the slice's sign-off runs beside the top's flow. Each
# step records its exit status, so that every step runs and the target fails at the end.
SIGNOFF_OUT    = $(BUILD)/signoff
SIGNOFF_RECORD ?= --record
.PHONY: signoff-slice signoff-top signoff-own signoff-handoff

signoff-slice: flow-slice-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/gme_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/gme_slice; \
		echo $$? > $(SIGNOFF_OUT)/gme_slice.status

# The top's lvs takes the slice from the slice's own report on the same GDS
signoff-top: flow-top-final signoff-slice
	signoff run signoff/gme_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/gme_top; \
		echo $$? > $(SIGNOFF_OUT)/gme_top.status

signoff-own: signoff-top
	$(MAKE) own-final; echo $$? > $(SIGNOFF_OUT)/own.status

# The hand-off views come from what the steps above left, whatever their verdicts
signoff-handoff: signoff-own
	$(MAKE) handoff HANDOFF_BUILD=$(BUILD); echo $$? > $(SIGNOFF_OUT)/handoff.status

signoff: signoff-slice signoff-top signoff-own signoff-handoff
	@for step in gme_slice gme_top own handoff; do \
		echo "$$step: exit $$(cat $(SIGNOFF_OUT)/$$step.status)"; \
	done
	@! grep -qv '^0$$' $(SIGNOFF_OUT)/gme_slice.status $(SIGNOFF_OUT)/gme_top.status $(SIGNOFF_OUT)/own.status \
		$(SIGNOFF_OUT)/handoff.status

clean:
	rm -rf $(BUILD)/ci $(BUILD)/bench/signoff
