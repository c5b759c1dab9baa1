# Measurements that sign-off leaves to the project

MEASURE_DIR ?= $(BUILD)/measure
MEASURE_PYTHON := openroad -exit -no_init -threads $(THREADS) -python
# The lane's planned utilization on the plan's basis (the final revision's is 0.472)
MEASURE_LANE_UTILIZATION ?= 0.44
MEASURE_OPENROAD := openroad -exit -no_init -threads $(THREADS)
MEASURE_STA := sta -no_init -exit -threads $(THREADS)
MEASURE_CORNERS := SS FF
MEASURE_LANES := 0 1 2 3 4 5 6 7

# Lane inputs
MEASURE_LANE_FLOORPLAN ?= $(BUILD)/spu_lane/2_floorplan.odb
MEASURE_LANE_PLACE ?= $(BUILD)/spu_lane/4_place.odb
MEASURE_LANE_CTS ?= $(BUILD)/spu_lane/5_cts.odb
MEASURE_LANE_FINAL ?= $(BUILD)/spu_lane/6_final.odb
MEASURE_LANE_NETLIST ?= $(BUILD)/spu_lane/6_final.v
MEASURE_LANE_SPEF ?= $(BUILD)/spu_lane/reports/6_final.spef
MEASURE_LANE_VIEWS ?= $(BUILD)/spu_lane/abstract
MEASURE_LANE_SDC ?= constraints/spu_lane/func.sdc

# Top inputs
MEASURE_TOP_PLACE ?= $(BUILD)/bimini_spu/4_place.odb
MEASURE_TOP_CTS ?= $(BUILD)/bimini_spu/5_cts.odb
MEASURE_TOP_FINAL ?= $(BUILD)/bimini_spu/6_final.odb
MEASURE_TOP_NETLIST ?= $(BUILD)/bimini_spu/6_final.v
# The top writes one SPEF for each corner, named by the corner in place of CORNER.
MEASURE_TOP_SPEF ?= $(BUILD)/bimini_spu/spef/bimini_spu_CORNER.spef
MEASURE_TOP_SDC_DIR ?= constraints/bimini_spu
MEASURE_TOP_PDN ?= $(BUILD)/bimini_spu/3_pdn.odb

# Instance powers of the lane's own sign-off run
MEASURE_LANE_POWER ?= $(BUILD)/signoff/spu_lane/power/instances.tsv

# Development inputs for flat timing
# With MEASURE_ESTIMATE=1 the netlists, parasitics and lane views are written from placed
# databases with wires estimated from placement, and the clocks stay ideal. These figures
# only serve until the routed levels exist.
MEASURE_ESTIMATE ?=
MEASURE_LANE_ESTIMATE_DB ?= $(MEASURE_LANE_PLACE)
MEASURE_TOP_ESTIMATE_DB ?= $(MEASURE_TOP_PLACE)
MEASURE_ESTIMATE_DIR := $(MEASURE_DIR)/estimated
ifeq ($(MEASURE_ESTIMATE),1)
MEASURE_FLAT_LANE_NETLIST := $(MEASURE_ESTIMATE_DIR)/spu_lane.v
MEASURE_FLAT_LANE_SPEF := $(MEASURE_ESTIMATE_DIR)/spu_lane.spef
MEASURE_FLAT_LANE_VIEWS := $(MEASURE_ESTIMATE_DIR)/abstract
MEASURE_FLAT_TOP_NETLIST := $(MEASURE_ESTIMATE_DIR)/bimini_spu.v
MEASURE_FLAT_TOP_SPEF := $(MEASURE_ESTIMATE_DIR)/bimini_spu.spef
MEASURE_FLAT_CLOCKS ?= ideal
MEASURE_FLAT_INPUTS := $(MEASURE_ESTIMATE_DIR)/views.done
else
MEASURE_FLAT_LANE_NETLIST := $(MEASURE_LANE_NETLIST)
MEASURE_FLAT_LANE_SPEF := $(MEASURE_LANE_SPEF)
MEASURE_FLAT_LANE_VIEWS := $(MEASURE_LANE_VIEWS)
MEASURE_FLAT_TOP_NETLIST := $(MEASURE_TOP_NETLIST)
MEASURE_FLAT_TOP_SPEF := $(MEASURE_TOP_SPEF)
MEASURE_FLAT_CLOCKS ?= propagated
MEASURE_FLAT_INPUTS :=
endif

MEASURE_FLAT_DIR := $(MEASURE_DIR)/flat
MEASURE_FLAT_SESSIONS := $(foreach view,flat abstract,$(foreach mode,func shift,$(foreach corner,$(MEASURE_CORNERS),\
	$(view)_$(mode)_$(corner))))

.PHONY: measure-lane measure-lane-bad measure-top measure-top-bad measure-ir-top measure-ir-top-bad
.PHONY: flat-sta flat-sta-bad measure-estimate measure-force

# Run one measurement, note its verdict and go on
# A step that stops without its closing miss line could not run, whatever its exit status.
define measure_step
	@echo "measure-step: $(1)"; mkdir -p $(MEASURE_DIR)/logs; \
	( $(2) ) > $(MEASURE_DIR)/logs/$(1).log 2>&1; status=$$?; \
	grep -E "^(measure|clocks|ir): " $(MEASURE_DIR)/logs/$(1).log; \
	if [ $$status -eq 0 ]; then verdict=0; \
	elif grep -q -E "^(measure|clocks|ir): FAIL, [0-9]+ missed" $(MEASURE_DIR)/logs/$(1).log; then verdict=1; \
	else verdict=2; grep -q "could not run" $(MEASURE_DIR)/logs/$(1).log || tail -3 $(MEASURE_DIR)/logs/$(1).log; fi; \
	echo "$(1) $$verdict" >> $(MEASURE_DIR)/$(3).status; \
	echo "measure-step: $(1) $$(case $$verdict in 0) echo passed;; 1) echo missed its target;; \
		*) echo could not run, see $(MEASURE_DIR)/logs/$(1).log;; esac)"
endef

# Print the verdicts and fail on any step that did not pass
define measure_summary
	@awk '{ print "measure-summary: " ($$2 == 0 ? "PASS " : $$2 == 1 ? "FAIL " : "ERROR ") $$1 } \
		$$2 != 0 { bad++ } END { print "measure-summary: " NR - bad " passed, " bad + 0 " failed"; exit bad > 0 }' \
		$(MEASURE_DIR)/$(1).status
endef

# Clock arrival at the port registers at one corner
define measure_clocks
	$(call measure_step,$(1)-clocks-$(2)-$(3),MEASURE_LEVEL=$(1) MEASURE_CORNER=$(3) MEASURE_INPUT=$(4) \
		MEASURE_SPEF=$(5) MEASURE_SDC=$(6) MEASURE_LANE_LIB=$(MEASURE_LANE_VIEWS)/spu_lane_$(3).lib \
		THREADS=$(THREADS) $(MEASURE_OPENROAD) scripts/measure_clocks.tcl,$(1))
endef

measure-lane:
	@mkdir -p $(MEASURE_DIR) && rm -f $(MEASURE_DIR)/lane.status
	$(call measure_step,lane-floorplan,$(MEASURE_PYTHON) scripts/measure_level.py --level lane --stage floorplan --utilization $(MEASURE_LANE_UTILIZATION) \
		--odb $(MEASURE_LANE_FLOORPLAN),lane)
	$(call measure_step,lane-place,$(MEASURE_PYTHON) scripts/measure_level.py --level lane --stage place --utilization $(MEASURE_LANE_UTILIZATION) \
		--odb $(MEASURE_LANE_PLACE) --base-odb $(MEASURE_LANE_FLOORPLAN),lane)
	$(call measure_step,lane-final,$(MEASURE_PYTHON) scripts/measure_level.py --level lane --stage final --utilization $(MEASURE_LANE_UTILIZATION) \
		--odb $(MEASURE_LANE_FINAL) --base-odb $(MEASURE_LANE_FLOORPLAN),lane)
	$(call measure_clocks,lane,cts,SS,$(MEASURE_LANE_CTS),,$(MEASURE_LANE_SDC))
	$(call measure_clocks,lane,cts,FF,$(MEASURE_LANE_CTS),,$(MEASURE_LANE_SDC))
	$(call measure_clocks,lane,final,SS,$(MEASURE_LANE_FINAL),$(MEASURE_LANE_SPEF),$(MEASURE_LANE_SDC))
	$(call measure_clocks,lane,final,FF,$(MEASURE_LANE_FINAL),$(MEASURE_LANE_SPEF),$(MEASURE_LANE_SDC))
	$(call measure_summary,lane)

measure-top:
	@mkdir -p $(MEASURE_DIR) && rm -f $(MEASURE_DIR)/top.status
	$(call measure_step,top-place,$(MEASURE_PYTHON) scripts/measure_level.py --level top --stage place \
		--odb $(MEASURE_TOP_PLACE) --lane-odb $(MEASURE_LANE_PLACE),top)
	$(call measure_step,top-final,$(MEASURE_PYTHON) scripts/measure_level.py --level top --stage final \
		--odb $(MEASURE_TOP_FINAL) --lane-odb $(MEASURE_LANE_FINAL),top)
	$(call measure_clocks,top,cts,SS,$(MEASURE_TOP_CTS),,$(MEASURE_TOP_SDC_DIR)/func.sdc)
	$(call measure_clocks,top,cts,FF,$(MEASURE_TOP_CTS),,$(MEASURE_TOP_SDC_DIR)/func.sdc)
	$(call measure_clocks,top,final,SS,$(MEASURE_TOP_FINAL),$(subst CORNER,SS,$(MEASURE_TOP_SPEF)),$(MEASURE_TOP_SDC_DIR)/func.sdc)
	$(call measure_clocks,top,final,FF,$(MEASURE_TOP_FINAL),$(subst CORNER,FF,$(MEASURE_TOP_SPEF)),$(MEASURE_TOP_SDC_DIR)/func.sdc)
	$(call measure_summary,top)

# Damaged inputs
# Each check runs on a copy of its input with one fault, and the target passes only when the
# check reports that fault as a miss.
MEASURE_BAD_DIR := $(MEASURE_DIR)/bad
MEASURE_LANE_BAD_INPUT ?= $(MEASURE_LANE_PLACE)
MEASURE_LANE_BAD_CLOCK_INPUT ?= $(MEASURE_LANE_CTS)
MEASURE_TOP_BAD_INPUT ?= $(MEASURE_TOP_PLACE)

# Expect a miss that names the fault
define measure_expect_miss
	@echo "measure-bad: $(1)"; \
	( $(2) ) 2>&1 | tee $(MEASURE_BAD_DIR)/$(1).log | grep --line-buffered -E "^(measure|clocks|flat|ir): " ; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q -E "$(3)" $(MEASURE_BAD_DIR)/$(1).log; then \
		echo "measure-bad: $(1) failed on the fault, as it must"; \
	else echo "measure-bad: $(1) did not report the fault (exit $$status)"; exit 1; fi
endef

measure-lane-bad:
	@mkdir -p $(MEASURE_BAD_DIR)
	$(MEASURE_PYTHON) scripts/damage_database.py --odb $(MEASURE_LANE_BAD_INPUT) \
		--out $(MEASURE_BAD_DIR)/spu_lane_slvt.odb --slvt-fraction 0.4
	$(call measure_expect_miss,lane-slvt,$(MEASURE_PYTHON) scripts/measure_level.py --level lane --stage place \
		--odb $(MEASURE_BAD_DIR)/spu_lane_slvt.odb --base-odb $(MEASURE_LANE_FLOORPLAN),FAIL lane SLVT share)
	$(MEASURE_PYTHON) scripts/damage_database.py --odb $(MEASURE_LANE_BAD_CLOCK_INPUT) \
		--out $(MEASURE_BAD_DIR)/spu_lane_late_clock.odb --late-clock out_valid
	$(call measure_expect_miss,lane-late-clock,MEASURE_LEVEL=lane MEASURE_CORNER=SS \
		MEASURE_INPUT=$(MEASURE_BAD_DIR)/spu_lane_late_clock.odb MEASURE_SDC=$(MEASURE_LANE_SDC) THREADS=$(THREADS) \
		$(MEASURE_OPENROAD) scripts/measure_clocks.tcl,FAIL SS clk port register offset)

measure-top-bad:
	@mkdir -p $(MEASURE_BAD_DIR)
	$(MEASURE_PYTHON) scripts/damage_database.py --odb $(MEASURE_TOP_BAD_INPUT) \
		--out $(MEASURE_BAD_DIR)/bimini_spu_damaged.odb --move-lane u_lane2 --by-um 5 --slvt-fraction 0.4
	$(call measure_expect_miss,top-channel-slvt,$(MEASURE_PYTHON) scripts/measure_level.py --level top --stage place \
		--odb $(MEASURE_BAD_DIR)/bimini_spu_damaged.odb,FAIL channel u_lane0 to u_lane2.*)
	@grep -q "FAIL top's own cells SLVT share" $(MEASURE_BAD_DIR)/top-channel-slvt.log \
		|| { echo "measure-bad: the SLVT share of the damaged top was not reported"; exit 1; }

# Lane IR drop under the top's straps
# The sign-off IR analysis charges a lane's whole current at the middle of its supply pins, so
# this check stands in for it at the lanes: the routed lane, with its cells' own powers, is fed
# only from the top's M7 straps drawn over it at each lane's place.
define measure_ir
	MEASURE_LANE_INPUT=$(MEASURE_LANE_FINAL) MEASURE_LANE_POWER=$(MEASURE_LANE_POWER) MEASURE_TOP_INPUT=$(1) \
	MEASURE_REPORTS=$(2) THREADS=$(THREADS) $(MEASURE_OPENROAD) scripts/measure_ir_top.tcl
endef

measure-ir-top:
	@mkdir -p $(MEASURE_DIR) && rm -f $(MEASURE_DIR)/ir.status
	$(call measure_step,top-ir,$(call measure_ir,$(MEASURE_TOP_PDN),$(MEASURE_DIR)/ir),ir)
	$(call measure_summary,ir)

# The top's grid with every eighth strap pair left, a 43.2 um pitch, must fail
measure-ir-top-bad:
	@mkdir -p $(MEASURE_BAD_DIR)
	$(MEASURE_PYTHON) scripts/damage_database.py --odb $(MEASURE_TOP_PDN) \
		--out $(MEASURE_BAD_DIR)/bimini_spu_sparse_grid.odb --strap-step 8
	$(call measure_expect_miss,top-ir-sparse-grid,$(call measure_ir,$(MEASURE_BAD_DIR)/bimini_spu_sparse_grid.odb,$(strip \
		$(MEASURE_BAD_DIR))/ir),^ir: FAIL .* top's share)

# Flat timing
# Every lane instance reads the lane's SPEF by its path. Each session loads one mode and one
# corner, so make -j runs several at once.
MEASURE_FLAT_LANE_SPEFS ?= $(foreach lane,$(MEASURE_LANES),u_lane$(lane) $(MEASURE_FLAT_LANE_SPEF))

define flat_session
	FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(MEASURE_TOP_SDC_DIR)/$(2).sdc \
	FLAT_TOP_NETLIST=$(MEASURE_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(3),$(MEASURE_FLAT_TOP_SPEF)) \
	FLAT_LANE_NETLIST=$(MEASURE_FLAT_LANE_NETLIST) FLAT_LANE_SPEFS="$(4)" FLAT_BOUNDARY_SPEF=$(5)/boundary_$(3).spef \
	FLAT_LANE_LIB=$(MEASURE_FLAT_LANE_VIEWS)/spu_lane_$(3).lib FLAT_CLOCKS=$(MEASURE_FLAT_CLOCKS) \
	FLAT_REPORTS=$(5) FLAT_RESULT=$(5)/$(1)_$(2)_$(3).result $(MEASURE_STA) scripts/flat_sta.tcl
endef

measure-force:

# Join the top's and the lanes' parts of every net that crosses a lane pin, at one corner
define flat_stitch
	python3 scripts/stitch_spef.py --top $(subst CORNER,$(3),$(MEASURE_FLAT_TOP_SPEF)) \
		--out $(2)/boundary_$(3).spef --lanes $(1)
endef

$(MEASURE_FLAT_DIR)/boundary_%.spef: measure-force $(MEASURE_FLAT_INPUTS)
	@mkdir -p $(MEASURE_FLAT_DIR)
	$(call flat_stitch,$(MEASURE_FLAT_LANE_SPEFS),$(MEASURE_FLAT_DIR),$*)

$(MEASURE_FLAT_DIR)/%.status: measure-force $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_FLAT_DIR)/boundary_$(corner).spef)
	@mkdir -p $(MEASURE_FLAT_DIR)
	@rm -f $(MEASURE_FLAT_DIR)/$*.result
	@echo "flat-sta: $* started"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),\
		$(MEASURE_FLAT_LANE_SPEFS),$(MEASURE_FLAT_DIR)) > $(MEASURE_FLAT_DIR)/$*.log 2>&1; \
		echo $$? > $@; grep -E "^flat: (PASS|FAIL)" $(MEASURE_FLAT_DIR)/$*.log || true; \
		echo "flat-sta: $* done, log $(MEASURE_FLAT_DIR)/$*.log"

flat-sta: $(foreach session,$(MEASURE_FLAT_SESSIONS),$(MEASURE_FLAT_DIR)/$(session).status)
	python3 scripts/flat_compare.py --directory $(MEASURE_FLAT_DIR) --sessions $(MEASURE_FLAT_SESSIONS) \
		$(if $(filter 1,$(MEASURE_ESTIMATE)),--estimated)

# One flat session with every second net left out of lane 3's parasitics, which must fail
MEASURE_BAD_FLAT_DIR := $(MEASURE_BAD_DIR)/flat
MEASURE_BAD_LANE_SPEFS := $(foreach lane,$(MEASURE_LANES),u_lane$(lane) \
	$(if $(filter 3,$(lane)),$(MEASURE_BAD_FLAT_DIR)/spu_lane_half.spef,$(MEASURE_FLAT_LANE_SPEF)))

flat-sta-bad: $(MEASURE_FLAT_INPUTS)
	@mkdir -p $(MEASURE_BAD_FLAT_DIR)
	@test -f $(MEASURE_FLAT_LANE_SPEF) || { echo "measure-bad: no lane parasitics $(MEASURE_FLAT_LANE_SPEF)"; exit 1; }
	awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
		$(MEASURE_FLAT_LANE_SPEF) > $(MEASURE_BAD_FLAT_DIR)/spu_lane_half.spef
	$(call flat_stitch,$(MEASURE_BAD_LANE_SPEFS),$(MEASURE_BAD_FLAT_DIR),SS)
	$(call measure_expect_miss,flat-lane-parasitics,$(call flat_session,flat,func,SS,$(MEASURE_BAD_LANE_SPEFS),$(strip \
		$(MEASURE_BAD_FLAT_DIR))),drivers without parasitics)

# Development views from placed databases
measure-estimate: $(MEASURE_ESTIMATE_DIR)/views.done

$(MEASURE_ESTIMATE_DIR)/views.done: $(MEASURE_LANE_ESTIMATE_DB) $(MEASURE_TOP_ESTIMATE_DB) scripts/estimate_views.tcl
	@mkdir -p $(MEASURE_ESTIMATE_DIR)/abstract
	@rm -f $@ $(MEASURE_ESTIMATE_DIR)/*.v $(MEASURE_ESTIMATE_DIR)/*.spef $(MEASURE_ESTIMATE_DIR)/abstract/*.lib
	for corner in $(MEASURE_CORNERS); do \
		LANE_INPUT=$(MEASURE_LANE_ESTIMATE_DB) LANE_VIEW=$$corner LANE_SDC=$(MEASURE_LANE_SDC) \
		LANE_RESULT=$(MEASURE_ESTIMATE_DIR)/abstract/spu_lane_$$corner.lib \
		$(MEASURE_OPENROAD) flow/spu_lane/abstract.tcl > $(MEASURE_ESTIMATE_DIR)/abstract_$$corner.log 2>&1 \
		|| { echo "measure-estimate: lane view $$corner failed"; exit 1; }; \
	done
	MEASURE_LEVEL=lane MEASURE_INPUT=$(MEASURE_LANE_ESTIMATE_DB) THREADS=$(THREADS) \
		MEASURE_NETLIST=$(MEASURE_ESTIMATE_DIR)/spu_lane.v MEASURE_SPEF=$(MEASURE_ESTIMATE_DIR)/spu_lane.spef \
		$(MEASURE_OPENROAD) scripts/estimate_views.tcl 2>&1 | grep -E "^(estimate|Error)"
	MEASURE_LEVEL=top MEASURE_INPUT=$(MEASURE_TOP_ESTIMATE_DB) THREADS=$(THREADS) \
		MEASURE_LANE_LIB=$(MEASURE_ESTIMATE_DIR)/abstract/spu_lane_SS.lib \
		MEASURE_NETLIST=$(MEASURE_ESTIMATE_DIR)/bimini_spu.v MEASURE_SPEF=$(MEASURE_ESTIMATE_DIR)/bimini_spu.spef \
		$(MEASURE_OPENROAD) scripts/estimate_views.tcl 2>&1 | grep -E "^(estimate|Error)"
	@for file in spu_lane.v spu_lane.spef bimini_spu.v bimini_spu.spef; do \
		test -s $(MEASURE_ESTIMATE_DIR)/$$file || { echo "measure-estimate: $$file was not written"; exit 1; }; done
	@touch $@
