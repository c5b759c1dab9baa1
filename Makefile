# Bimini-SPU build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all
all: model sim

include mk/model.mk
include mk/sim.mk
include mk/lane.mk
include mk/top.mk
-include mk/top_back.mk
-include mk/own_checks.mk
-include mk/measure.mk
include mk/signoff.mk
-include mk/hash.mk

# Continuous integration
# The function checks of both levels, the lane through global placement with its floorplan
# check, and the early sign-off of both levels. The top is judged on its synthesized netlist,
# with the lane's views written from the lane's quick global placement.
CI_DIR := $(BUILD)/ci
CI_LANE_DB := $(BUILD)/spu_lane/ci/4_1_global.odb
CI_LANE_VIEWS := $(BUILD)/spu_lane/ci/abstract
CI_STEPS := model-test ci-function ci-hash-function ci-lane ci-lane-bad ci-lane-early ci-top-early

.PHONY: ci ci-function ci-hash-function ci-lane ci-lane-bad ci-lane-early ci-lane-views ci-top-early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-function:
	signoff run signoff/spu_lane.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/bimini_spu.toml --only lock,design,bench,mutants,coverage

# The final revision's function checks, on the patched copy
ci-hash-function: hash-copy
	signoff run signoff/spu_lane_hash.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/bimini_spu_hash.toml --only lock,design,bench,mutants,coverage

ci-lane: lane-ci

# Show that the floorplan check fails on a turned macro
ci-lane-bad: $(CI_LANE_DB)
	openroad -exit -no_init -threads $(THREADS) -python scripts/check_lane_floorplan.py --odb $< \
		--settings flow/spu_lane/settings.tcl --stage global --turn-macro 0 \
		&& { echo "ci: the lane floorplan check passed a turned macro"; exit 1; } \
		|| echo "ci: the lane floorplan check failed on a turned macro, as it must"

ci-lane-early: $(CI_LANE_DB)
	signoff run signoff/spu_lane.toml --early $<

# Lane views from the quick global placement, one openroad session for each
ci-lane-views: $(CI_LANE_DB)
	@mkdir -p $(CI_LANE_VIEWS)
	LANE_INPUT=$< LANE_VIEW=lef LANE_RESULT=$(CI_LANE_VIEWS)/spu_lane.lef \
		openroad -exit -no_init -threads $(THREADS) flow/spu_lane/abstract.tcl
	for corner in SS TT FF; do \
		LANE_INPUT=$< LANE_VIEW=$$corner LANE_RESULT=$(CI_LANE_VIEWS)/spu_lane_$$corner.lib \
		LANE_SDC=constraints/spu_lane/func.sdc \
		openroad -exit -no_init -threads $(THREADS) flow/spu_lane/abstract.tcl || exit 1; \
	done

ci-top-early: ci-lane-views
	$(MAKE) --no-print-directory top-synth LANE_ABSTRACT=$(CI_LANE_VIEWS)
	signoff run signoff/bimini_spu.toml --early $(BUILD)/bimini_spu/synth/bimini_spu.v -D lane_views=$(CI_LANE_VIEWS)
