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
SIGNOFF_ROUTE_END_ITER ?= 20
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_TOP_BUILD := THREADS=$(SIGNOFF_TOP_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) \
	ROUTE_END_ITER=$(SIGNOFF_ROUTE_END_ITER)
# Every step pins the lane's thread count, so that no step that reaches the lane's files
# rebuilds the lane at another count (the top's stream once did, at the top's four threads).
SIGNOFF_MAKE := $(MAKE) --no-print-directory LANE_THREADS=$(SIGNOFF_LANE_THREADS)

SIGNOFF_PHASE1 ?= \
	"lane build:$(SIGNOFF_MAKE) lane-final lane-abstract"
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
	"top IR drop:$(SIGNOFF_MAKE) measure-ir-top THREADS=1" \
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

# SIGNOFF_FROM = 2 or 3 starts at that phase, on a build whose earlier phases have run, for a
# whole run that a session's end cut short. The build stages are content-stamped, so nothing
# is rebuilt; the summary keeps the earlier lines, and the check counts the steps after the
# marker line of this invocation.
SIGNOFF_FROM ?= 1
SIGNOFF_SELECTED := $(if $(filter 1,$(SIGNOFF_FROM)),$(SIGNOFF_PHASE1)) \
	$(if $(filter 1 2,$(SIGNOFF_FROM)),$(SIGNOFF_PHASE2)) $(SIGNOFF_PHASE3)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) $(SIGNOFF_LOGS)
	@case "$(SIGNOFF_FROM)" in 1|2|3) ;; *) echo "signoff: SIGNOFF_FROM must be 1, 2 or 3"; exit 1;; esac
	@if [ "$(SIGNOFF_FROM)" = 1 ]; then : > $(SIGNOFF_SUMMARY); fi
	@echo "phases $(SIGNOFF_FROM) to 3 started $$(date -u +%Y-%m-%dT%H:%M:%SZ) at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
		| tee -a $(SIGNOFF_SUMMARY)
	@start=$$(date +%s); \
	for phase in 1 2 3; do \
		[ $$phase -ge $(SIGNOFF_FROM) ] || continue; \
		phase_start=$$(date +%s); \
		case $$phase in \
		1) $(call signoff_phase,$(SIGNOFF_PHASE1)) ;; \
		2) $(call signoff_phase,$(SIGNOFF_PHASE2)) ;; \
		3) $(call signoff_phase,$(SIGNOFF_PHASE3)) ;; \
		esac; \
		echo "phase $$phase: $$(( $$(date +%s) - phase_start )) s" | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	recent=$$(sed -n '/^phases [123] to 3 started/h; /^phases [123] to 3 started/!H; $${x;p}' $(SIGNOFF_SUMMARY)); \
	failed=$$(echo "$$recent" | grep -c ': FAILED in'); \
	steps=$$(echo "$$recent" | grep -c ': \(passed\|FAILED\) in'); \
	set -- $(SIGNOFF_SELECTED); \
	echo "total: $$(( $$(date +%s) - start )) s, $$steps of $$# steps reported, $$failed failed" \
		| tee -a $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0 -a $$steps -eq $$#
