# sim targets

SIM_DIR := $(BUILD)/sim
SIM_PYTHON ?= python3
RTL_FILES := rtl/spu_pkg.sv $(filter-out rtl/spu_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/sim/*.sv)
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# Runs of each bench, one plusargs entry per line
LANE_RUNS := \
	"+test=workload" \
	"+test=random +seed=1" \
	"+test=random +seed=2" \
	"+test=random +seed=3" \
	"+test=backtoback" \
	"+test=r2" \
	"+test=r3" \
	"+test=fullpart" \
	"+test=reset_core" \
	"+test=reset_ring" \
	"+test=apply" \
	"+test=ring"

LANE_RETIRE_RUNS := \
	"+test=retire"

TOP_RUNS := \
	"+test=workload" \
	"+test=backpressure" \
	"+test=random +seed=1" \
	"+test=random +seed=2" \
	"+test=skew" \
	"+test=reset_core" \
	"+test=reset_ring" \
	"+test=ring" \
	"+test=apply" \
	"+test=apply_reset" \
	"+test=boundary" \
	"+test=handshake"

TOP_RESET_RUNS := \
	"+test=release"

# Pass end cost at the top, a measurement that make sim leaves out
TOP_PASS_RUNS := \
	"+test=pass_end" \
	"+test=pass_end +tuples=8"

# Runs with a fault planted in the bench, each of which must fail
LANE_FAULT_RUNS := \
	"+test=apply +fault=late_mark" \
	"+test=workload +fault=duplicate_line"

LANE_RETIRE_FAULT_RUNS := \
	"+test=retire +fault=late_line"

TOP_FAULT_RUNS := \
	"+test=workload +fault=lost_line" \
	"+test=workload +fault=duplicate_line" \
	"+test=boundary +fault=late_return"

TOP_RESET_FAULT_RUNS := \
	"+test=release +fault=early_ready"

.PHONY: sim sim-lane sim-lane-retire sim-top sim-top-reset sim-top-pass sim-faults cases

sim: sim-lane sim-lane-retire sim-top sim-top-reset

# Vectors from the reference model
cases:
	$(SIM_PYTHON) tests/gen_cases.py --out tests/cases

# Build a bench and run every entry from the repository root, as sign-off does.
# Verilator's closing report and FIGURE lines are skipped when reading the verdict.
define run_bench
	@mkdir -p $(SIM_DIR)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module $(1)_tb --Mdir $(SIM_DIR)/$(1)/obj -o $(1)_tb \
		$(RTL_FILES) tb/$(1)_tb.sv > $(SIM_DIR)/$(1)/build.log 2>&1 \
		|| { tail -30 $(SIM_DIR)/$(1)/build.log; exit 1; }
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(2); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/$(1)/obj/$(1)_tb $$run +period_ns=1 > $(SIM_DIR)/$(1)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v "^- \|^FIGURE " $(SIM_DIR)/$(1)/$$name.log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] \
			&& ! grep -q "BENCH FAIL\|%Error\|%Fatal" $(SIM_DIR)/$(1)/$$name.log; then \
			printf "PASS  %-28s %6.2f s\n" $$name $$seconds; \
		else \
			printf "FAIL  %-28s %6.2f s\n" $$name $$seconds; \
			grep -m 5 "BENCH FAIL\|%Error\|%Fatal" $(SIM_DIR)/$(1)/$$name.log | sed 's/^/      /'; \
			status=1; \
		fi; \
	done; \
	printf "%s: all runs %.2f s\n" $(1) $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status
endef

sim-lane:
	$(call run_bench,spu_lane,$(LANE_RUNS))

sim-lane-retire:
	$(call run_bench,spu_lane_retire,$(LANE_RETIRE_RUNS))

sim-top:
	$(call run_bench,bimini_spu,$(TOP_RUNS))

sim-top-reset:
	$(call run_bench,bimini_spu_reset,$(TOP_RESET_RUNS))

sim-top-pass:
	$(call run_bench,bimini_spu_pass,$(TOP_PASS_RUNS))

# Show that the bench checks fail on a planted fault
define run_faults
	@status=0; \
	for run in $(2); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		$(SIM_DIR)/$(1)/obj/$(1)_tb $$run +period_ns=1 > $(SIM_DIR)/$(1)/$$name.log 2>&1; \
		verdict=$$(grep -v "^- \|^FIGURE " $(SIM_DIR)/$(1)/$$name.log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ]; then \
			printf "MISSED %-40s the run passed with the fault\n" $$name; status=1; \
		else \
			printf "CAUGHT %-40s %s\n" $$name "$$(grep -m 1 "BENCH FAIL\|%Error" $(SIM_DIR)/$(1)/$$name.log | cut -c1-80)"; \
		fi; \
	done; \
	exit $$status
endef

sim-faults: sim-lane sim-lane-retire sim-top sim-top-reset
	$(call run_faults,spu_lane,$(LANE_FAULT_RUNS))
	$(call run_faults,spu_lane_retire,$(LANE_RETIRE_FAULT_RUNS))
	$(call run_faults,bimini_spu,$(TOP_FAULT_RUNS))
	$(call run_faults,bimini_spu_reset,$(TOP_RESET_FAULT_RUNS))
