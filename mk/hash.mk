# Final revision: hash mode on a patched copy of the base

HASH_ECO := eco/hash
HASH_DIR := $(BUILD)/hash
HASH_SIM_DIR := $(HASH_DIR)/sim
HASH_LANE_JSON := designs/spu_lane_hash.json
HASH_PATCH_ORDER := rtl.patch tb.patch

# The hash runs of both benches come with the final revision's tests
-include $(HASH_ECO)/runs.mk

.PHONY: hash-copy hash-sim hash-sim-lane hash-sim-top hash-sim-top-pass hash-sim-faults hash-compare hash-compare-bad hash-synth \
	hash-smoke hash-smoke-bad hash-lane

# Copy and patch
# The copy is made afresh each time, so a patch never lands on an earlier result. rtl.patch
# and tb.patch are both required, in that order. Fuzz is off, so a patch whose context has moved
# fails instead of landing in the wrong place.
hash-copy:
	@test -f $(HASH_ECO)/rtl.patch || { echo "hash: $(HASH_ECO)/rtl.patch is missing"; exit 1; }
	@rm -rf $(HASH_DIR)/rtl $(HASH_DIR)/tb $(HASH_DIR)/tests
	@mkdir -p $(HASH_DIR)/tests
	@cp -r rtl tb $(HASH_DIR)/
	@cp -r tests/cases $(HASH_DIR)/tests/
	@for name in $(HASH_PATCH_ORDER); do \
		file=$(HASH_ECO)/$$name; \
		test -f $$file || { echo "hash: $$file is missing"; exit 1; }; \
		if patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(HASH_DIR) < $$file > $(HASH_DIR)/$$name.log 2>&1; then \
			echo "hash: applied $$name"; \
		else \
			sed 's/^/      /' $(HASH_DIR)/$$name.log; \
			echo "hash: $$name does not apply to the base"; \
			exit 1; \
		fi; \
	done

# Bench sources of the patched copy, in the order of the base's
HASH_RTL_FILES = $(HASH_DIR)/rtl/spu_pkg.sv $(filter-out $(HASH_DIR)/rtl/spu_pkg.sv,$(wildcard $(HASH_DIR)/rtl/*.sv)) \
	$(wildcard $(HASH_DIR)/rtl/sim/*.sv)

# Build a bench of the patched copy and run every entry from the repository root, as sign-off
# does. The verdict is read as the base's run_bench reads it.
define hash_bench
	@mkdir -p $(HASH_SIM_DIR)/$(1)
	@echo "hash: building the $(1) bench"
	@verilator $(VERILATOR_FLAGS) --top-module $(1)_tb --Mdir $(HASH_SIM_DIR)/$(1)/obj -o $(1)_tb \
		$(HASH_RTL_FILES) $(HASH_DIR)/tb/$(1)_tb.sv > $(HASH_SIM_DIR)/$(1)/build.log 2>&1 \
		|| { tail -30 $(HASH_SIM_DIR)/$(1)/build.log; exit 1; }
	@status=0; count=0; \
	for run in $(2); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		log=$(HASH_SIM_DIR)/$(1)/$$name.log; \
		start=$$(date +%s.%N); \
		$(HASH_SIM_DIR)/$(1)/obj/$(1)_tb $$run +period_ns=1 > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v "^- \|^FIGURE " $$log | tail -n 1); \
		count=$$((count + 1)); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
			printf "PASS  %-28s %6.2f s\n" $$name $$seconds; \
		else \
			printf "FAIL  %-28s %6.2f s\n" $$name $$seconds; \
			grep -m 5 "BENCH FAIL\|%Error\|%Fatal" $$log | sed 's/^/      /'; \
			status=1; \
		fi; \
	done; \
	echo "hash: $(1), $$count runs on the patched copy"; \
	exit $$status
endef

# Both benches with the base's runs and the hash runs
hash-sim: hash-sim-lane hash-sim-top

hash-sim-lane: hash-copy
	$(call hash_bench,spu_lane,$(LANE_RUNS) $(HASH_LANE_RUNS))

hash-sim-top: hash-copy
	$(call hash_bench,bimini_spu,$(TOP_RUNS) $(HASH_TOP_RUNS))

hash-sim-top-pass: hash-copy
	$(call hash_bench,bimini_spu_pass,$(TOP_PASS_RUNS))

# Show that the hash runs' checks fail on a fault planted in the bench
# The benches built by hash-sim are reused, and a run that passes with its fault fails the target.
define hash_faults
	@test -x $(HASH_SIM_DIR)/$(1)/obj/$(1)_tb || { echo "hash: run make hash-sim first"; exit 1; }
	@test -n '$(2)' || { echo "hash: no fault runs listed for $(1)"; exit 1; }
	@status=0; \
	for run in $(2); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		log=$(HASH_SIM_DIR)/$(1)/$$name.log; \
		$(HASH_SIM_DIR)/$(1)/obj/$(1)_tb $$run +period_ns=1 > $$log 2>&1; \
		verdict=$$(grep -v "^- \|^FIGURE " $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ]; then \
			printf "MISSED %-40s the run passed with the fault\n" $$name; status=1; \
		else \
			printf "CAUGHT %-40s %s\n" $$name "$$(grep -m 1 "BENCH FAIL\|%Error" $$log | cut -c1-80)"; \
		fi; \
	done; \
	exit $$status
endef

hash-sim-faults:
	$(call hash_faults,spu_lane,$(HASH_LANE_FAULT_RUNS))
	$(call hash_faults,bimini_spu,$(HASH_TOP_FAULT_RUNS))

# Compare the base's runs between the base and the patched copy
# Every line of a run's log but Verilator's closing report must be equal, FIGURE lines too. A
# missing log fails, so make sim and make hash-sim must have run first.
define hash_compare
	@status=0; \
	for run in $(3); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		base=$(1)/$$name.log; \
		patched=$(2)/$$name.log; \
		if [ ! -f $$base ] || [ ! -f $$patched ]; then \
			printf "MISSING %-28s %s\n" $$name "$$(ls $$base $$patched 2>&1 >/dev/null | head -1)"; \
			status=1; \
		elif diff <(grep -v "^- " $$base) <(grep -v "^- " $$patched) > $(2)/$$name.diff; then \
			printf "SAME    %-28s %s\n" $$name "$$(grep -c . < <(grep -v '^- ' $$base)) lines"; \
			rm -f $(2)/$$name.diff; \
		else \
			printf "DIFFER  %-28s see %s\n" $$name $(2)/$$name.diff; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

hash-compare:
	$(call hash_compare,$(SIM_DIR)/spu_lane,$(HASH_SIM_DIR)/spu_lane,$(LANE_RUNS))
	$(call hash_compare,$(SIM_DIR)/bimini_spu,$(HASH_SIM_DIR)/bimini_spu,$(TOP_RUNS))
	@echo "hash: every base run gives the same output on the patched copy"

# The same comparison on a copy of the lane's workload log with one FIGURE figure changed,
# which must fail
hash-compare-bad:
	@rm -rf $(HASH_SIM_DIR)/bad
	@mkdir -p $(HASH_SIM_DIR)/bad
	@test -f $(HASH_SIM_DIR)/spu_lane/test=workload.log || { echo "hash: run make hash-sim-lane first"; exit 1; }
	@sed 's/^\(FIGURE lane_tuples_per_cycle\) .*/\1 2.999/' $(HASH_SIM_DIR)/spu_lane/test=workload.log \
		> $(HASH_SIM_DIR)/bad/test=workload.log
	@$(MAKE) --no-print-directory hash-compare-bad-run \
		&& { echo "hash: the comparison passed a changed figure"; exit 1; } \
		|| echo "hash: the comparison failed on the changed figure, as it must"

.PHONY: hash-compare-bad-run
hash-compare-bad-run:
	$(call hash_compare,$(SIM_DIR)/spu_lane,$(HASH_SIM_DIR)/bad,"+test=workload")

# Synthesize the patched lane with the base's script and rules, into its own folder
# The file list is the variant's design description, read against this build folder.
HASH_LANE_FILES = $(patsubst build/hash/%,$(HASH_DIR)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(HASH_LANE_JSON)"))["files"]))'))
HASH_LANE_STAT := $(HASH_DIR)/spu_lane/reports/synth/synth_stat.txt
BASE_LANE_STAT := $(BUILD)/spu_lane/reports/synth/synth_stat.txt

hash-synth: hash-copy
	@$(MAKE) --no-print-directory lane-synth
	@$(MAKE) --no-print-directory lane-synth BUILD=$(HASH_DIR) LANE_JSON=$(HASH_LANE_JSON) \
		LANE_FILES="$(HASH_LANE_FILES)"
	@python3 scripts/compare_synth.py --base $(BASE_LANE_STAT) --final $(HASH_LANE_STAT)

# Lay out the patched lane with the base's lane flow, floorplan, pin order and grid, into
# build/hash/spu_lane: GDS and the views. LANE_THREADS pins the thread count as for the base.
hash-lane: hash-copy
	@$(MAKE) --no-print-directory lane-final lane-abstract BUILD=$(HASH_DIR) LANE_JSON=$(HASH_LANE_JSON) \
		LANE_FILES="$(HASH_LANE_FILES)"

# Lay out the final revision's top
# The top's RTL is unchanged, so the final top starts from the base top's routed database, with
# every cell, pin and wire, and its ECO stage repairs it on the final lane's views and routes it
# again; the final stage times it on those views and streams it with the final lane's GDS. The
# top's synthesis of the patched copy is what sign-off's equivalence check compares the
# netlist with, and the frozen group compares it with the base top's final database.
HASH_TOP_ARGS = BUILD=$(HASH_DIR) DESIGN_JSON=designs/bimini_spu_hash.json \
	LANE_ABSTRACT=$(HASH_DIR)/spu_lane/abstract LANE_GDS=$(HASH_DIR)/spu_lane/6_final.gds \
	LANE_JSON=$(HASH_LANE_JSON) LANE_FILES="$(HASH_LANE_FILES)" ECO_INPUT=$(TOP_DIR)/6_route.odb

.PHONY: hash-top hash-views
hash-top: hash-copy
	@test -f $(TOP_DIR)/6_route.odb || { echo "hash: the base top's $(TOP_DIR)/6_route.odb is missing, run make top-final"; exit 1; }
	@test -f $(HASH_DIR)/spu_lane/abstract/spu_lane_SS.lib || { echo "hash: the final lane's views are missing, run make hash-lane"; exit 1; }
	@$(MAKE) --no-print-directory top-synth top-gds $(HASH_TOP_ARGS)

# Hand-off views of the final revision, in build/hash/views
# The patched copy is not made again here, since the final revision's sign-off runs read it.
hash-views:
	@test -f $(HASH_DIR)/bimini_spu/6_final.gds || { echo "hash: the final top is missing, run make hash-top"; exit 1; }
	@$(MAKE) --no-print-directory views $(HASH_TOP_ARGS)

# The project's own checks on the final revision
# The top's measurements are left out, since the final top keeps the base top's tree and
# databases, which the base's measurements read. The lane's utilization is measured against the
# final revision's figure in the plan.
.PHONY: hash-checks
hash-checks:
	@test -f $(HASH_DIR)/bimini_spu/6_final.v || { echo "hash: the final top is missing, run make hash-top"; exit 1; }
	@status=0; \
	for target in scan-sim-lane scan-sim-top measure-lane flat-sta scan-enable-lane scan-enable-top; do \
		$(MAKE) --no-print-directory $$target $(HASH_TOP_ARGS) MEASURE_LANE_UTILIZATION=0.472 \
			|| { echo "hash: $$target FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory xsim $(HASH_TOP_ARGS) XSIM_TOP_NETLIST=$(HASH_DIR)/bimini_spu/6_final.v \
		|| { echo "hash: xsim FAILED"; status=1; }; \
	$(MAKE) --no-print-directory hash-rtl-match || { echo "hash: hash-rtl-match FAILED"; status=1; }; \
	exit $$status

# Own proof of the final lane's netlist against its RTL
# The sign-off command's rtl group pairs registers by name, and synthesis packs the entries of
# three of the lane's register arrays into words named after the array, eight entries a word in
# the final revision (sixteen for one array in the base), so the group compares the wrong
# bits there. This proof maps each word bit back to its entry from the synthesis log.
HASH_RTL_MATCH := $(HASH_DIR)/rtl_match
HASH_LANE_NETLIST := $(HASH_DIR)/spu_lane/1_synth.v
HASH_LANE_SYNTH_LOG := $(HASH_DIR)/spu_lane/logs/1_synth.log
HASH_DAMAGED_FLOP := u_back.u_fill_pointers.free[1][0]$$_SDFF_PP0_
HASH_DAMAGE_SOURCE := u_back.u_fill_pointers.free[1][1]$$_SDFF_PP0_

.PHONY: hash-rtl-match hash-rtl-match-bad
hash-rtl-match:
	@test -f $(HASH_LANE_NETLIST) || { echo "hash: $(HASH_LANE_NETLIST) is missing, run make hash-lane"; exit 1; }
	scripts/rtl_match/rtl_match.sh $(HASH_LANE_JSON) $(HASH_LANE_NETLIST) $(HASH_LANE_SYNTH_LOG) $(HASH_RTL_MATCH)/final

# The proof must fail on the netlist with one fill-pointer flop rewired to its neighbour's input
hash-rtl-match-bad:
	@test -f $(HASH_LANE_NETLIST) || { echo "hash: $(HASH_LANE_NETLIST) is missing, run make hash-lane"; exit 1; }
	@mkdir -p $(HASH_RTL_MATCH)
	python3 scripts/rtl_match/damage_flop.py --netlist $(HASH_LANE_NETLIST) --flop '$(HASH_DAMAGED_FLOP)' \
		--source '$(HASH_DAMAGE_SOURCE)' --out $(HASH_RTL_MATCH)/1_synth_damaged.v
	@if scripts/rtl_match/rtl_match.sh $(HASH_LANE_JSON) $(HASH_RTL_MATCH)/1_synth_damaged.v $(HASH_LANE_SYNTH_LOG) \
			$(HASH_RTL_MATCH)/damaged; then \
		echo "hash: the proof passed a damaged netlist"; exit 1; \
	else \
		echo "hash: the proof failed on the damaged netlist, as it must"; \
	fi

# Directed smoke run of hash mode on one lane
# It runs on the patched copy, and on the base's RTL, which has no hash mode and must fail it.
define hash_smoke_run
	@mkdir -p $(HASH_SIM_DIR)/$(1)
	@verilator $(VERILATOR_FLAGS) --top-module hash_smoke_tb --Mdir $(HASH_SIM_DIR)/$(1)/obj -o hash_smoke_tb \
		$(2) $(HASH_ECO)/smoke_tb.sv > $(HASH_SIM_DIR)/$(1)/build.log 2>&1 \
		|| { tail -30 $(HASH_SIM_DIR)/$(1)/build.log; exit 1; }
	@$(HASH_SIM_DIR)/$(1)/obj/hash_smoke_tb > $(HASH_SIM_DIR)/$(1)/run.log 2>&1; \
	grep -v "^- " $(HASH_SIM_DIR)/$(1)/run.log | sed 's/^/      /'; \
	verdict=$$(grep -v "^- " $(HASH_SIM_DIR)/$(1)/run.log | tail -n 1); \
	test "$$verdict" = "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $(HASH_SIM_DIR)/$(1)/run.log
endef

hash-smoke: hash-copy
	$(call hash_smoke_run,smoke,$(HASH_RTL_FILES))
	@echo "hash: smoke run passed"

hash-smoke-bad:
	@$(MAKE) --no-print-directory hash-smoke-base \
		&& { echo "hash: the smoke run passed on the base's RTL"; exit 1; } \
		|| echo "hash: the smoke run failed on the base's RTL, as it must"

.PHONY: hash-smoke-base
hash-smoke-base:
	$(call hash_smoke_run,smoke_base,$(RTL_FILES))
