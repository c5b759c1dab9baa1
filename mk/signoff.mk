# Full sign-off of every level
# Every level is rebuilt to GDS from the checkout, then the sign-off command and the project's
# own checks run on the result. Each step keeps going after a failure, so that one run shows
# every miss, and the target fails if any step failed.

SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# Thread counts
# They are fixed, since the builds repeat exactly only at a fixed count. The lane's count is
# also the one that wrote the frozen lane views, which the top's sign-off compares with the
# rebuilt ones.
SIGNOFF_LANE_THREADS ?= 6
SIGNOFF_TOP_THREADS ?= 4
SIGNOFF_ROUTE_THREADS ?= 10
SIGNOFF_FINAL_ROUTE_THREADS ?= 5
SIGNOFF_ROUTE_END_ITER ?= 20
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_SCAN_JOBS ?= 4
SIGNOFF_FLAT_JOBS ?= 2
SIGNOFF_TOP_BUILD := THREADS=$(SIGNOFF_TOP_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) \
	ROUTE_END_ITER=$(SIGNOFF_ROUTE_END_ITER)
# Every step pins the lane's thread count, so that no step that reaches the lane's files
# rebuilds the lane at another count (the top's stream once did, at the top's four threads).
SIGNOFF_MAKE := $(MAKE) --no-print-directory LANE_THREADS=$(SIGNOFF_LANE_THREADS)

# Steps off the critical path run at a lower priority. The lane's build and the top's detailed
# route together ask for 16 threads, and the checks of phase 3 for more than the 15 cores, so
# the top's build and sign-off keep their cores and the others take what is left.
SIGNOFF_NICE := nice -n 10

# Phases
# The top's route reads the frozen lane views and runs beside the lanes' builds in phase 1. In
# phase 2 the top's ECO stage, final stage and GDS, which takes in the lane's GDS, run beside
# the final top's build, which starts from the base top's routed database and the final lane's
# views and GDS; the two ECO stages' detailed routes share the cores, 10 and 5 threads. Phase 3
# holds the top's sign-off, the longest step, and beside it the lanes' sign-offs and a chain of
# the own checks. The sign-off runs start together, because the top's run reads the lane's
# report only in its levels check, which reports among the last, about two hours after the
# lane's run has ended.
SIGNOFF_FINAL_TOP_BUILD := THREADS=$(SIGNOFF_TOP_THREADS) ROUTE_THREADS=$(SIGNOFF_FINAL_ROUTE_THREADS) \
	ROUTE_END_ITER=$(SIGNOFF_ROUTE_END_ITER)
SIGNOFF_PHASE1 ?= \
	"lane build:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) -j 4 lane-final lane-abstract" \
	"final lane build:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) -j 4 hash-lane" \
	"top route:$(SIGNOFF_MAKE) top-route $(SIGNOFF_TOP_BUILD)"
SIGNOFF_PHASE2 ?= \
	"top build:$(SIGNOFF_MAKE) top-gds $(SIGNOFF_TOP_BUILD)" \
	"final top build:$(SIGNOFF_MAKE) hash-top $(SIGNOFF_FINAL_TOP_BUILD)"
SIGNOFF_PHASE3 ?= \
	"top sign-off:signoff run signoff/bimini_spu.toml --record -j $(SIGNOFF_TOP_JOBS)" \
	"lane sign-off:$(SIGNOFF_NICE) signoff run signoff/spu_lane.toml --record -j $(SIGNOFF_LANE_JOBS)" \
	"final lane sign-off:$(SIGNOFF_NICE) signoff run signoff/spu_lane_hash.toml --record -j $(SIGNOFF_LANE_JOBS)"
# The scan enable checks and the final revision's own checks read the tops' databases, whose
# stage stamps hold the builds' thread counts, so they get the builds' counts: with THREADS=1
# the scan enable step of the whole run of commit 8a06b22 started the base top's detailed route
# again on one thread (runs/top_seventeenth_pass.rst).
# The project's own checks of phase 3 run one after another, beside the two sign-off runs. Run
# side by side with them, they had the kernel's OOM killer stop the top's sign-off at 13.7 GB
# in the whole run of commit af2b340 (eleventh pass), and in turn they take about 2,400 s of the
# top's sign-off's 4,800 s or so. The top IR check waits for the lane's sign-off. The final
# revision's top sign-off comes last, so that two runs of about 14 GB overlap only in the base
# run's last part.
SIGNOFF_PHASE3_CHAIN ?= \
	"four-state simulation:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) xsim" \
	"lane measurements:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) measure-lane THREADS=1" \
	"top measurements:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) measure-top THREADS=1" \
	"views:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) views $(SIGNOFF_TOP_BUILD)" \
	"scan enable timing:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) scan-enable-lane scan-enable-top scan-enable-bad $(SIGNOFF_TOP_BUILD)" \
	"flat timing:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) -j $(SIGNOFF_FLAT_JOBS) flat-sta THREADS=1" \
	"lane scan shift:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) scan-sim-lane SCAN_SIMULATOR=verilator SCAN_JOBS=$(SIGNOFF_SCAN_JOBS)" \
	"top scan shift:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) scan-sim-top SCAN_SIMULATOR=verilator SCAN_JOBS=$(SIGNOFF_SCAN_JOBS)" \
	"top IR drop:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) signoff-ir-top" \
	"final views:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) hash-views $(SIGNOFF_TOP_BUILD)" \
	"final own checks:$(SIGNOFF_NICE) $(SIGNOFF_MAKE) -j $(SIGNOFF_FLAT_JOBS) hash-checks SCAN_SIMULATOR=verilator SCAN_JOBS=$(SIGNOFF_SCAN_JOBS) $(SIGNOFF_FINAL_TOP_BUILD)" \
	"final top sign-off:signoff run signoff/bimini_spu_hash.toml --record -j $(SIGNOFF_TOP_JOBS)"

# The lane IR check under the top's straps reads the power file of the lane's sign-off, so it
# starts once that step has written its summary line in this run.
.PHONY: signoff-ir-top
signoff-ir-top:
	@marker=$$(grep -n '^phases [123] to 3 started' $(SIGNOFF_SUMMARY) | tail -1 | cut -d: -f1); \
	echo "signoff-ir-top: waiting for the lane's sign-off"; \
	until tail -n +$${marker:-1} $(SIGNOFF_SUMMARY) | grep -q '^lane sign-off: '; do sleep 60; done
	$(SIGNOFF_MAKE) measure-ir-top THREADS=1

# Run one step with its own log
# The summary line of a step gives its status, its time, and its start and end in seconds from
# the start of the run.
define signoff_step
	name=$${step%%:*}; command=$${step#*:}; \
	log=$(SIGNOFF_LOGS)/$$(echo "$$name" | tr ' ' '_').log; \
	step_start=$$(date +%s); echo "signoff: $$name started at +$$(( step_start - run_start )) s"; \
	if bash -c "$$command" > $$log 2>&1; then status=passed; else status=FAILED; fi; \
	step_end=$$(date +%s); \
	line="$$name: $$status in $$(( step_end - step_start )) s, from +$$(( step_start - run_start )) to +$$(( step_end - run_start )) s"; \
	echo "signoff: $$line, log $$log"; echo "$$line" >> $(SIGNOFF_SUMMARY)
endef

# Run the steps of one phase side by side, and the steps of its chain, if any, one after another
# beside them
define signoff_phase
	for step in $(1); do \
		( $(signoff_step) ) & \
	done; \
	( for step in $(2); do $(signoff_step); done ) & \
	wait
endef

# SIGNOFF_FROM = 2 or 3 starts at that phase, on a build whose earlier phases have run, for a
# whole run that was cut short. The build stages are content-stamped, so nothing
# is rebuilt; the summary keeps the earlier lines, and the check counts the steps after the
# marker line of this invocation.
SIGNOFF_FROM ?= 1
SIGNOFF_SELECTED := $(if $(filter 1,$(SIGNOFF_FROM)),$(SIGNOFF_PHASE1)) \
	$(if $(filter 1 2,$(SIGNOFF_FROM)),$(SIGNOFF_PHASE2)) $(SIGNOFF_PHASE3) $(SIGNOFF_PHASE3_CHAIN)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) $(SIGNOFF_LOGS)
	@case "$(SIGNOFF_FROM)" in 1|2|3) ;; *) echo "signoff: SIGNOFF_FROM must be 1, 2 or 3"; exit 1;; esac
	@if [ "$(SIGNOFF_FROM)" = 1 ]; then : > $(SIGNOFF_SUMMARY); fi
	@echo "phases $(SIGNOFF_FROM) to 3 started $$(date -u +%Y-%m-%dT%H:%M:%SZ) at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
		| tee -a $(SIGNOFF_SUMMARY)
	@run_start=$$(date +%s); \
	for phase in 1 2 3; do \
		[ $$phase -ge $(SIGNOFF_FROM) ] || continue; \
		phase_start=$$(date +%s); \
		case $$phase in \
		1) $(call signoff_phase,$(SIGNOFF_PHASE1)) ;; \
		2) $(call signoff_phase,$(SIGNOFF_PHASE2)) ;; \
		3) $(call signoff_phase,$(SIGNOFF_PHASE3),$(SIGNOFF_PHASE3_CHAIN)) ;; \
		esac; \
		phase_end=$$(date +%s); \
		echo "phase $$phase: $$(( phase_end - phase_start )) s, from +$$(( phase_start - run_start )) to +$$(( phase_end - run_start )) s" \
			| tee -a $(SIGNOFF_SUMMARY); \
	done; \
	recent=$$(sed -n '/^phases [123] to 3 started/h; /^phases [123] to 3 started/!H; $${x;p}' $(SIGNOFF_SUMMARY)); \
	failed=$$(echo "$$recent" | grep -c ': FAILED in'); \
	steps=$$(echo "$$recent" | grep -c ': \(passed\|FAILED\) in'); \
	set -- $(SIGNOFF_SELECTED); \
	echo "total: $$(( $$(date +%s) - run_start )) s, $$steps of $$# steps reported, $$failed failed" \
		| tee -a $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0 -a $$steps -eq $$#
