# Full sign-off of every level
# Every level is rebuilt to GDS from the checkout, then the sign-off command and the project's
# own checks run on the result. Each step keeps going after a failure, so that one run shows
# every miss. The summary lists each step with its status and time, and the target fails if
# any step failed.
#
# The steps run in three phases, and the steps of a phase side by side:
#   1. the lane's build to GDS and its views;
#   2. the top's build to GDS, with the lane's sign-off, scan shift, measurements and the
#      four-state simulation beside it;
#   3. the hand-off views, the top's sign-off, scan shift and measurements, and flat timing.
# The thread counts are fixed, since the builds repeat exactly only at a fixed count, and they
# keep the machine's 15 cores busy without oversubscribing them.

SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_LANE_THREADS ?= 6
SIGNOFF_TOP_THREADS ?= 4
SIGNOFF_ROUTE_THREADS ?= 10
SIGNOFF_ROUTE_END_ITER ?= 10
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_TOP_BUILD := THREADS=$(SIGNOFF_TOP_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) \
	ROUTE_END_ITER=$(SIGNOFF_ROUTE_END_ITER)
SIGNOFF_MAKE := $(MAKE) --no-print-directory

SIGNOFF_PHASE1 ?= \
	"lane build:$(SIGNOFF_MAKE) lane-final lane-abstract THREADS=$(SIGNOFF_LANE_THREADS)"
SIGNOFF_PHASE2 ?= \
	"top build:$(SIGNOFF_MAKE) top-gds $(SIGNOFF_TOP_BUILD)" \
	"lane sign-off:signoff run signoff/spu_lane.toml --record -j $(SIGNOFF_LANE_JOBS)" \
	"lane scan shift:$(SIGNOFF_MAKE) scan-sim-lane" \
	"lane measurements:$(SIGNOFF_MAKE) measure-lane THREADS=1" \
	"four-state simulation:$(SIGNOFF_MAKE) xsim"
SIGNOFF_PHASE3 ?= \
	"views:$(SIGNOFF_MAKE) views $(SIGNOFF_TOP_BUILD)" \
	"top sign-off:signoff run signoff/bimini_spu.toml --record -j $(SIGNOFF_TOP_JOBS)" \
	"top scan shift:$(SIGNOFF_MAKE) scan-sim-top SCAN_SIMULATOR=verilator" \
	"top measurements:$(SIGNOFF_MAKE) measure-top THREADS=1" \
	"flat timing:$(SIGNOFF_MAKE) -j 2 flat-sta THREADS=1"

# Run the steps of one phase side by side, each with its own log, and note each one's status
# and time in the summary
define signoff_phase
	for step in $(1); do \
		name=$${step%%:*}; command=$${step#*:}; \
		log=$(SIGNOFF_LOGS)/$$(echo "$$name" | tr ' ' '_').log; \
		( echo "signoff: $$name started"; step_start=$$(date +%s); \
		  if bash -c "$$command" > $$log 2>&1; then status=passed; else status=FAILED; fi; \
		  line="$$name: $$status in $$(( $$(date +%s) - step_start )) s"; \
		  echo "signoff: $$line, log $$log"; echo "$$line" >> $(SIGNOFF_SUMMARY) ) & \
	done; \
	wait
endef

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) $(SIGNOFF_LOGS)
	@: > $(SIGNOFF_SUMMARY)
	@start=$$(date +%s); \
	$(call signoff_phase,$(SIGNOFF_PHASE1)); \
	$(call signoff_phase,$(SIGNOFF_PHASE2)); \
	$(call signoff_phase,$(SIGNOFF_PHASE3)); \
	failed=$$(grep -c ': FAILED in' $(SIGNOFF_SUMMARY)); \
	steps=$$(wc -l < $(SIGNOFF_SUMMARY)); \
	set -- $(SIGNOFF_PHASE1) $(SIGNOFF_PHASE2) $(SIGNOFF_PHASE3); \
	echo "total: $$(( $$(date +%s) - start )) s, $$steps of $$# steps reported, $$failed failed" \
		| tee -a $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0 -a $$steps -eq $$#
