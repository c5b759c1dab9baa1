# Top back end: clock trees to GDS, abstract views and the hand-off folders

TOP_BACK_LOGS := $(TOP_DIR)/logs
TOP_BACK_OPENROAD := openroad -exit -no_init -threads $(THREADS)
TOP_BACK_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_SHIFT_SDC := constraints/bimini_spu/shift.sdc
TOP_SPEF_DIR := $(TOP_DIR)/spef
TOP_ABSTRACT_DIR := $(TOP_DIR)/abstract
LANE_GDS ?= $(LANE_DIR)/6_final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF

TOP_BACK_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/report.tcl $(TOP_SETTINGS) \
	$(TOP_FLOW)/back_settings.tcl $(TOP_FLOW)/load_corners.tcl $(TOP_SDC) /opt/signoff/sdc.tcl \
	$(LANE_ABSTRACT)/spu_lane_SS.lib $(LANE_ABSTRACT)/spu_lane_FF.lib
TOP_ABSTRACT_INPUTS := flow/common/kit.tcl flow/common/checks.tcl $(TOP_SETTINGS) $(TOP_FLOW)/abstract.tcl \
	$(TOP_SDC) /opt/signoff/sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/spu_lane_$(corner).lib)

.PHONY: top-cts top-grt top-grt-repair top-route top-route-fix top-eco top-final top-gds top-abstract top-views lane-views views top-back-times \
	top-back-images top-back-force top-cts-views-bad

top-cts: $(TOP_DIR)/5_cts.odb
top-route-fix: $(TOP_DIR)/6_2_fix.odb
top-eco: $(TOP_DIR)/6_eco.odb
top-grt: $(TOP_DIR)/6_1_grt.odb
top-grt-repair: $(TOP_DIR)/6_1_repair.odb
top-route: $(TOP_DIR)/6_route.odb
top-final: $(foreach view,odb def v,$(TOP_DIR)/6_final.$(view))
top-gds: $(TOP_DIR)/6_final.gds
top-abstract: $(TOP_ABSTRACT_DIR)/bimini_spu.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT_DIR)/bimini_spu_$(corner).lib)

# Hash stamps
# A stamp is rewritten only when the hash of its input files and settings changes, so a stage
# reruns on a change of content and never on a touched file alone. A missing input fails it.
define top_back_stamp
	@mkdir -p $(TOP_STAMPS) $(TOP_BACK_LOGS) $(TOP_REPORTS)
	@set -o pipefail; { sha256sum $(1) && echo "$(2)"; } | sha256sum > $@.new \
		|| { rm -f $@.new; echo "top: an input of $(notdir $(basename $@)) is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage, log it and record its run time
# The log keeps every line, and the console shows the stage's own progress lines as they come.
define top_back_run
	@echo "top: $(1) started"
	@start=$$(date +%s); \
	( $(2) ) 2>&1 | tee $(TOP_BACK_LOGS)/$(1).log | { grep --line-buffered -E "^([a-z_]+: |\[ERROR|Error)" || true; }; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "top: $(1) FAILED, see $(TOP_BACK_LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(TOP_BACK_LOGS)/$(1).time; \
	echo "top: $(1) done in $$(( $$(date +%s) - start )) s"
endef

TOP_BACK_ENV = THREADS=$(THREADS) TOP_REPORTS=$(TOP_REPORTS) TOP_SDC=$(TOP_SDC) LANE_ABSTRACT=$(LANE_ABSTRACT)

top-back-force:

# Clock trees
$(TOP_STAMPS)/5_cts.sha: $(TOP_PLACE_DB) top-back-force
	$(call top_back_stamp,$(TOP_BACK_COMMON) $(TOP_FLOW)/cts.tcl $<,$(THREADS))

$(TOP_DIR)/5_cts.odb: $(TOP_STAMPS)/5_cts.sha
	$(call top_back_run,5_cts,$(TOP_BACK_ENV) TOP_INPUT=$(TOP_PLACE_DB) TOP_RESULT=$@.tmp \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/cts.tcl && mv $@.tmp $@)

# The clock tree stage on lane views written without the lane's tree, which it must refuse
# The views of the lane's quick global placement serve, as continuous integration writes them.
TOP_TREELESS_LANE_VIEWS ?= $(BUILD)/spu_lane/ci/abstract

top-cts-views-bad: $(TOP_PLACE_DB)
	@test -f $(TOP_TREELESS_LANE_VIEWS)/spu_lane_SS.lib || $(MAKE) --no-print-directory ci-lane-views
	@mkdir -p $(TOP_DIR)/bad
	@THREADS=$(THREADS) TOP_SDC=$(TOP_SDC) LANE_ABSTRACT=$(TOP_TREELESS_LANE_VIEWS) TOP_REPORTS=$(TOP_DIR)/bad \
		TOP_INPUT=$(TOP_PLACE_DB) TOP_RESULT=$(TOP_DIR)/bad/5_cts.odb $(TOP_BACK_OPENROAD) $(TOP_FLOW)/cts.tcl \
		> $(TOP_DIR)/bad/5_cts.log 2>&1 \
		&& { echo "top: the clock tree stage took lane views without a tree"; exit 1; } || true
	@grep -q "written without the lane's clock tree" $(TOP_DIR)/bad/5_cts.log \
		|| { echo "top: the clock tree stage failed for another cause, see $(TOP_DIR)/bad/5_cts.log"; exit 1; }
	@echo "top: the clock tree stage refused lane views without a tree, as it must"

# Global route
$(TOP_STAMPS)/6_1_grt.sha: $(TOP_DIR)/5_cts.odb top-back-force
	$(call top_back_stamp,$(TOP_BACK_COMMON) $(TOP_FLOW)/guides.tcl $(TOP_FLOW)/global_route.tcl $<,$(THREADS))

$(TOP_DIR)/6_1_grt.odb: $(TOP_STAMPS)/6_1_grt.sha
	$(call top_back_run,6_1_grt,$(TOP_BACK_ENV) TOP_INPUT=$(TOP_DIR)/5_cts.odb TOP_RESULT=$@.tmp \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/global_route.tcl && mv $@.tmp $@)

# Repair on the global routes, and global route again (a trial stage, not on the way to GDS)
# On the whole run of commit 2bafee6 it took hold at FF from -29.6 ps to -8.8 ps on the guides,
# with 2,143 cells, but global-route overflow rose from 3,979 to 6,225 and the detailed router
# still had 7,979 violations after six iterations (1,497 after four without it), so the route
# stage reads the global route stage's database.
$(TOP_STAMPS)/6_1_repair.sha: $(TOP_DIR)/6_1_grt.odb top-back-force
	$(call top_back_stamp,$(TOP_BACK_COMMON) $(TOP_FLOW)/guides.tcl $(TOP_FLOW)/grt_repair.tcl $<,$(THREADS))

$(TOP_DIR)/6_1_repair.odb: $(TOP_STAMPS)/6_1_repair.sha
	$(call top_back_run,6_1_repair,$(TOP_BACK_ENV) TOP_INPUT=$(TOP_DIR)/6_1_grt.odb TOP_RESULT=$@.tmp \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/grt_repair.tcl && mv $@.tmp $@)

# Detailed route
# ROUTE_THREADS sets the router's thread count apart from the other stages' THREADS, and
# ROUTE_END_ITER the number of its iterations.
ROUTE_THREADS ?= $(THREADS)
ROUTE_END_ITER ?= 30

$(TOP_STAMPS)/6_route.sha: $(TOP_DIR)/6_1_grt.odb top-back-force
	$(call top_back_stamp,flow/common/kit.tcl $(TOP_SETTINGS) $(TOP_FLOW)/back_settings.tcl \
		$(TOP_FLOW)/route.tcl $<,$(ROUTE_THREADS) $(ROUTE_END_ITER))

$(TOP_DIR)/6_route.odb: $(TOP_STAMPS)/6_route.sha
	$(call top_back_run,6_route,THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) TOP_REPORTS=$(TOP_REPORTS) TOP_INPUT=$(TOP_DIR)/6_1_grt.odb \
		TOP_RESULT=$@.tmp openroad -exit -no_init -threads $(ROUTE_THREADS) $(TOP_FLOW)/route.tcl && mv $@.tmp $@)

# Route repair on the routed database (a trial stage, not yet on the way to GDS)
# The signal nets that the router's last markers name are routed again, with every other wire
# kept, on the router's threads and iterations.
$(TOP_STAMPS)/6_2_fix.sha: $(TOP_DIR)/6_route.odb top-back-force
	$(call top_back_stamp,flow/common/kit.tcl $(TOP_SETTINGS) $(TOP_FLOW)/back_settings.tcl \
		$(TOP_FLOW)/route_fix.tcl $<,$(ROUTE_THREADS) $(ROUTE_END_ITER))

$(TOP_DIR)/6_2_fix.odb: $(TOP_STAMPS)/6_2_fix.sha
	$(call top_back_run,6_2_fix,THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) TOP_REPORTS=$(TOP_REPORTS) \
		TOP_INPUT=$(TOP_DIR)/6_route.odb TOP_RESULT=$@.tmp openroad -exit -no_init -threads $(ROUTE_THREADS) \
		$(TOP_FLOW)/route_fix.tcl && mv $@.tmp $@)

# ECO on the routed database
# Setup, hold and slew repaired on extracted wires, then every signal net routed again on the
# first guides, with the router's threads and iterations. The final stage reads its database.
# ECO_INPUT lets another revision start from this build's routed database.
ECO_INPUT ?= $(TOP_DIR)/6_route.odb
# ECO_INSERT_CELLS = 0 keeps the stage to flavour swaps, with nothing to route
ECO_INSERT_CELLS ?= 1
FINAL_INPUT ?= $(TOP_DIR)/6_eco.odb

$(TOP_STAMPS)/6_eco.sha: $(ECO_INPUT) top-back-force
	$(call top_back_stamp,$(TOP_BACK_COMMON) $(TOP_FLOW)/guides.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl $<,$(THREADS) $(ROUTE_THREADS) $(ROUTE_END_ITER) $(ECO_INSERT_CELLS))

$(TOP_DIR)/6_eco.odb: $(TOP_STAMPS)/6_eco.sha
	$(call top_back_run,6_eco,$(TOP_BACK_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) ECO_INSERT_CELLS=$(ECO_INSERT_CELLS) \
		TOP_INPUT=$(ECO_INPUT) TOP_RESULT=$@.tmp $(TOP_BACK_OPENROAD) $(TOP_FLOW)/eco.tcl && mv $@.tmp $@)

# Fill, final views and parasitics
# The database, DEF, netlist and SPEF come from one session and are moved into place together.
$(TOP_STAMPS)/6_final.sha: $(FINAL_INPUT) top-back-force
	$(call top_back_stamp,$(TOP_BACK_COMMON) $(TOP_FLOW)/final.tcl $<,$(THREADS))

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/6_final.sha
	@rm -rf $(TOP_SPEF_DIR).tmp
	$(call top_back_run,6_final,$(TOP_BACK_ENV) TOP_INPUT=$(FINAL_INPUT) TOP_RESULT=$@.tmp \
		TOP_DEF=$(TOP_DIR)/6_final.def.tmp TOP_NETLIST_OUT=$(TOP_DIR)/6_final.v.tmp TOP_SPEF_DIR=$(TOP_SPEF_DIR).tmp \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/final.tcl \
		&& mv $(TOP_DIR)/6_final.def.tmp $(TOP_DIR)/6_final.def && mv $(TOP_DIR)/6_final.v.tmp $(TOP_DIR)/6_final.v \
		&& rm -rf $(TOP_SPEF_DIR) && mv $(TOP_SPEF_DIR).tmp $(TOP_SPEF_DIR) && mv $@.tmp $@)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(TOP_SPEF_DIR)/bimini_spu_$(corner).spef): \
		$(TOP_DIR)/6_final.odb
	@test -f $@ || { echo "top: $@ is missing, remove $< to write it again"; exit 1; }

# GDS with the kit's cells and the lane's layout
$(TOP_STAMPS)/6_stream.sha: $(TOP_DIR)/6_final.def $(LANE_GDS) top-back-force
	$(call top_back_stamp,flow/common/kit.tcl $(TOP_FLOW)/stream.py $(LANE_ABSTRACT)/spu_lane.lef $(LANE_GDS) \
		$(TOP_DIR)/6_final.def)

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/6_stream.sha
	$(call top_back_run,6_stream,TOP_DEF=$(TOP_DIR)/6_final.def TOP_RESULT=$@.tmp LANE_GDS=$(LANE_GDS) \
		LANE_LEF=$(LANE_ABSTRACT)/spu_lane.lef $(TOP_BACK_PYTHON) $(TOP_FLOW)/stream.py && mv $@.tmp $@)

# Abstract views, one session for each view
$(TOP_STAMPS)/abstract.sha: $(TOP_DIR)/6_final.odb top-back-force
	$(call top_back_stamp,$(TOP_ABSTRACT_INPUTS) $(TOP_DIR)/6_final.odb \
		$(foreach corner,$(VIEW_CORNERS),$(TOP_SPEF_DIR)/bimini_spu_$(corner).spef))

$(TOP_ABSTRACT_DIR)/bimini_spu.lef: $(TOP_STAMPS)/abstract.sha
	@mkdir -p $(dir $@)
	$(call top_back_run,7_abstract_lef,TOP_INPUT=$(TOP_DIR)/6_final.odb TOP_VIEW=lef TOP_RESULT=$@.tmp \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/abstract.tcl && mv $@.tmp $@)

$(TOP_ABSTRACT_DIR)/bimini_spu_%.lib: $(TOP_STAMPS)/abstract.sha
	@mkdir -p $(dir $@)
	$(call top_back_run,7_abstract_$*,TOP_INPUT=$(TOP_DIR)/6_final.odb TOP_VIEW=$* TOP_RESULT=$@.tmp \
		TOP_SDC=$(TOP_SDC) TOP_SPEF_DIR=$(TOP_SPEF_DIR) LANE_ABSTRACT=$(LANE_ABSTRACT) \
		$(TOP_BACK_OPENROAD) $(TOP_FLOW)/abstract.tcl && mv $@.tmp $@)

# Hand-off views, one folder for each level
TOP_VIEW_FILES := bimini_spu.gds bimini_spu.lef bimini_spu.v func.sdc shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),bimini_spu_$(corner).lib bimini_spu_$(corner).spef)
LANE_VIEW_FILES := spu_lane.gds spu_lane.lef spu_lane.v spu_lane.spef func.sdc shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),spu_lane_$(corner).lib)

top-views: $(addprefix $(VIEWS_DIR)/bimini_spu/,$(TOP_VIEW_FILES))
	@echo "top: $(words $^) views of bimini_spu in $(VIEWS_DIR)/bimini_spu"

lane-views: $(addprefix $(VIEWS_DIR)/spu_lane/,$(LANE_VIEW_FILES))
	@echo "top: $(words $^) views of spu_lane in $(VIEWS_DIR)/spu_lane"

views: top-views lane-views

define copy_view
$(VIEWS_DIR)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call copy_view,bimini_spu/bimini_spu.gds,$(TOP_DIR)/6_final.gds))
$(eval $(call copy_view,bimini_spu/bimini_spu.lef,$(TOP_ABSTRACT_DIR)/bimini_spu.lef))
$(eval $(call copy_view,bimini_spu/bimini_spu.v,$(TOP_DIR)/6_final.v))
$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call copy_view,bimini_spu/bimini_spu_$(corner).lib,$(TOP_ABSTRACT_DIR)/bimini_spu_$(corner).lib))\
	$(eval $(call copy_view,bimini_spu/bimini_spu_$(corner).spef,$(TOP_SPEF_DIR)/bimini_spu_$(corner).spef)))

$(eval $(call copy_view,spu_lane/spu_lane.gds,$(LANE_DIR)/6_final.gds))
$(eval $(call copy_view,spu_lane/spu_lane.lef,$(LANE_DIR)/abstract/spu_lane.lef))
$(eval $(call copy_view,spu_lane/spu_lane.v,$(LANE_DIR)/6_final.v))

# The lane's final session writes its SPEF among its reports, ahead of its database.
$(VIEWS_DIR)/spu_lane/spu_lane.spef: $(LANE_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(LANE_REPORTS)/6_final.spef $@

$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call copy_view,spu_lane/spu_lane_$(corner).lib,$(LANE_DIR)/abstract/spu_lane_$(corner).lib)))

# Hand-off constraints, written on the final layout
# The SDCs in constraints/ take their port budgets from the sign-off installation's Tcl, which
# the views cannot carry. Each view's SDC is therefore written by a session that has read them
# on the final layout, with every budget's reference pin named, and is then read back in a
# session without that Tcl. Arguments: level, mode, database, SDC, SPEF (CORNER stands for
# each corner), lane views for the top, netlist.
define view_sdc
$(VIEWS_DIR)/$(1)/$(2).sdc: $(3) $(4) $(7) flow/views/write_sdc.tcl flow/views/check_sdc.tcl
	@mkdir -p $$(dir $$@) $(VIEWS_DIR)/work/$(1)_$(2)
	@echo "views: writing $$@"
	@VIEW_INPUT=$(3) VIEW_SDC=$(4) VIEW_SPEF=$(strip $(5)) LANE_ABSTRACT=$(6) VIEW_TITLE="$(1) $(2) mode" VIEW_RESULT=$$@.tmp \
		openroad -exit -no_init -threads $(THREADS) flow/views/write_sdc.tcl > $(VIEWS_DIR)/work/$(1)_$(2)/write.log 2>&1; \
		grep -q '^view_sdc: wrote' $(VIEWS_DIR)/work/$(1)_$(2)/write.log \
		|| { tail -5 $(VIEWS_DIR)/work/$(1)_$(2)/write.log; echo "views: writing $$@ FAILED"; exit 1; }
	@VIEW_SDC=$$@.tmp VIEW_NETLIST=$(7) VIEW_DESIGN=$(1) LANE_ABSTRACT=$(6) VIEW_WORK=$(VIEWS_DIR)/work/$(1)_$(2) \
		sta -no_init -exit flow/views/check_sdc.tcl > $(VIEWS_DIR)/work/$(1)_$(2)/check.log 2>&1; \
		grep '^check_sdc: ' $(VIEWS_DIR)/work/$(1)_$(2)/check.log; \
		grep -q '^check_sdc: pass' $(VIEWS_DIR)/work/$(1)_$(2)/check.log || { echo "views: $$@ FAILED its check"; exit 1; }
	@mv $$@.tmp $$@
endef

$(foreach mode,func shift,\
	$(eval $(call view_sdc,bimini_spu,$(mode),$(TOP_DIR)/6_final.odb,constraints/bimini_spu/$(mode).sdc,\
		$(TOP_SPEF_DIR)/bimini_spu_CORNER.spef,$(LANE_ABSTRACT),$(TOP_DIR)/6_final.v))\
	$(eval $(call view_sdc,spu_lane,$(mode),$(LANE_DIR)/6_final.odb,constraints/spu_lane/$(mode).sdc,\
		$(LANE_REPORTS)/6_final.spef,,$(LANE_DIR)/6_final.v)))

# The check on a copy of the sign-off SDC, which it must refuse
.PHONY: view-sdc-bad
view-sdc-bad: $(TOP_DIR)/6_final.v
	@mkdir -p $(VIEWS_DIR)/work/bad
	@VIEW_SDC=$(TOP_SDC) VIEW_NETLIST=$(TOP_DIR)/6_final.v VIEW_DESIGN=bimini_spu LANE_ABSTRACT=$(LANE_ABSTRACT) \
		VIEW_WORK=$(VIEWS_DIR)/work/bad sta -no_init -exit flow/views/check_sdc.tcl > $(VIEWS_DIR)/work/bad/check.log 2>&1; \
		grep '^check_sdc: FAIL' $(VIEWS_DIR)/work/bad/check.log \
		&& echo "views: the check refused the sign-off SDC, as it must" \
		|| { echo "views: the check took the sign-off SDC"; exit 1; }

# Scan enable timing in the shift mode, at both levels
# Sign-off's slack group judges the slack; these find whether every SE pin is timed from
# scan_en at all, which a constant scan_en would hide.
SCAN_ENABLE_OPENROAD = openroad -exit -no_init -threads $(THREADS) flow/common/scan_enable.tcl
.PHONY: scan-enable-lane scan-enable-top scan-enable-bad
scan-enable-lane: $(LANE_DIR)/6_final.odb
	CHECK_INPUT=$< CHECK_SPEF=$(LANE_REPORTS)/6_final.spef CHECK_SDC=$(LANE_SHIFT_SDC) $(SCAN_ENABLE_OPENROAD) \
		2>&1 | grep '^scan_enable: '; test $${PIPESTATUS[0]} -eq 0

scan-enable-top: $(TOP_DIR)/6_final.odb
	CHECK_INPUT=$< CHECK_SPEF=$(TOP_SPEF_DIR)/bimini_spu_CORNER.spef CHECK_SDC=$(TOP_SHIFT_SDC) \
		LANE_ABSTRACT=$(LANE_ABSTRACT) $(SCAN_ENABLE_OPENROAD) 2>&1 | grep '^scan_enable: '; test $${PIPESTATUS[0]} -eq 0

# The lane's check on a shift SDC that holds scan_en at 1, which it must refuse
scan-enable-bad: $(LANE_DIR)/6_final.odb
	@mkdir -p $(LANE_DIR)/bad
	@{ cat $(LANE_SHIFT_SDC); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(LANE_DIR)/bad/shift.sdc
	@CHECK_INPUT=$< CHECK_SPEF=$(LANE_REPORTS)/6_final.spef CHECK_SDC=$(LANE_DIR)/bad/shift.sdc $(SCAN_ENABLE_OPENROAD) \
		2>&1 | grep '^scan_enable: ' | tee $(LANE_DIR)/bad/scan_enable.log; \
		grep -q '^scan_enable: FAIL' $(LANE_DIR)/bad/scan_enable.log \
		&& echo "scan-enable-bad: the check refused a constant scan_en, as it must" \
		|| { echo "scan-enable-bad: the check took a constant scan_en"; exit 1; }

top-back-times:
	@cat /dev/null $(wildcard $(TOP_BACK_LOGS)/*.time) | awk '{ printf "top: %-18s %6d s\n", $$1, $$2 }'

# Layout pictures after the clock tree and of the final top
top-back-images: $(TOP_DIR)/5_cts.odb $(TOP_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen TOP_INPUT=$(TOP_DIR)/5_cts.odb TOP_RESULT=$(TOP_REPORTS)/bimini_spu_cts.png \
		openroad -no_init -exit $(TOP_FLOW)/stage_image.tcl
	QT_QPA_PLATFORM=offscreen TOP_INPUT=$(TOP_DIR)/6_final.odb TOP_RESULT=$(TOP_REPORTS)/bimini_spu_final.png \
		openroad -no_init -exit $(TOP_FLOW)/stage_image.tcl
