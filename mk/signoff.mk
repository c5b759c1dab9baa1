# Full sign-off of every level
# Every level is rebuilt to GDS from the checkout, then the sign-off command and the project's
# own checks run on the result. Each step keeps going after a failure, so that one run shows
# every miss. The summary lists each step with its status and time, and the target fails if
# any step failed.

SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_STEPS ?= \
	"lane build:$(MAKE) --no-print-directory lane-final lane-abstract THREADS=$(THREADS)" \
	"top build:$(MAKE) --no-print-directory top-gds THREADS=$(THREADS)" \
	"views:$(MAKE) --no-print-directory views THREADS=$(THREADS)" \
	"lane sign-off:signoff run signoff/spu_lane.toml --record" \
	"top sign-off:signoff run signoff/bimini_spu.toml" \
	"lane scan shift:$(MAKE) --no-print-directory scan-sim-lane" \
	"top scan shift:$(MAKE) --no-print-directory scan-sim-top" \
	"four-state simulation:$(MAKE) --no-print-directory xsim" \
	"lane measurements:$(MAKE) --no-print-directory measure-lane" \
	"top measurements:$(MAKE) --no-print-directory measure-top" \
	"flat timing:$(MAKE) --no-print-directory flat-sta"

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	@: > $(SIGNOFF_SUMMARY)
	@start=$$(date +%s); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		name=$${step%%:*}; command=$${step#*:}; \
		echo "signoff: $$name started"; \
		step_start=$$(date +%s); \
		if bash -c "$$command"; then status=passed; else status=FAILED; failed=$$((failed + 1)); fi; \
		line="$$name: $$status in $$(( $$(date +%s) - step_start )) s"; \
		echo "signoff: $$line"; echo "$$line" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "total: $$(( $$(date +%s) - start )) s, $$failed steps failed" | tee -a $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0
