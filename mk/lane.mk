# Lane flow: spu_lane from synthesis to GDS, and its abstract

LANE_DIR := $(BUILD)/spu_lane
LANE_JSON ?= designs/spu_lane.json
LANE_FLOW := flow/spu_lane
LANE_COMMON := flow/common
LANE_SDC := constraints/spu_lane/func.sdc
LANE_SHIFT_SDC := constraints/spu_lane/shift.sdc
LANE_LOGS := $(LANE_DIR)/logs
LANE_REPORTS := $(LANE_DIR)/reports
LANE_CI_DIR := $(LANE_DIR)/ci
# The lane's own thread count. Its stage stamps hold it, since a stage's result depends on it,
# so a target of another level that reaches the lane's files (the top's stream, the views)
# must be given the lane's count, or it rebuilds the lane at its own.
LANE_THREADS ?= $(THREADS)
LANE_OPENROAD := openroad -exit -no_init -threads $(LANE_THREADS)
LANE_PYTHON := openroad -exit -no_init -threads $(LANE_THREADS) -python
LANE_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# The RTL file list comes from the lane's design description, and nothing stands in for it
LANE_TOP := $(shell python3 -c 'import json; print(json.load(open("$(LANE_JSON)"))["top"])' 2>/dev/null)
LANE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_JSON)"))["files"]))' 2>/dev/null)

LANE_KIT := $(LANE_COMMON)/kit.tcl
LANE_SYNTH_INPUTS := $(LANE_JSON) $(LANE_FILES) $(LANE_KIT) $(LANE_COMMON)/synth.tcl $(LANE_COMMON)/cg_cell_map.v
LANE_FLOORPLAN_INPUTS := $(LANE_KIT) $(LANE_COMMON)/settings.py $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/floorplan.py
LANE_PDN_INPUTS := $(LANE_KIT) $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/pdn.tcl $(LANE_COMMON)/checks.tcl
LANE_GLOBAL_INPUTS := $(LANE_KIT) $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/load.tcl $(LANE_FLOW)/global_place.tcl \
	$(LANE_COMMON)/corners.tcl $(LANE_COMMON)/scan.tcl $(LANE_COMMON)/checks.tcl $(LANE_COMMON)/report.tcl $(LANE_SDC)
LANE_PLACE_INPUTS := $(LANE_GLOBAL_INPUTS) $(LANE_FLOW)/place.tcl
LANE_BACK_INPUTS := $(LANE_KIT) $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/load_corners.tcl $(LANE_COMMON)/corners.tcl \
	$(LANE_COMMON)/checks.tcl $(LANE_COMMON)/report.tcl $(LANE_SDC)
LANE_CTS_INPUTS := $(LANE_BACK_INPUTS) $(LANE_FLOW)/cts.tcl
LANE_GRT_INPUTS := $(LANE_BACK_INPUTS) $(LANE_FLOW)/global_route.tcl
LANE_ROUTE_INPUTS := $(LANE_BACK_INPUTS) $(LANE_FLOW)/route.tcl
LANE_FINAL_INPUTS := $(LANE_BACK_INPUTS) $(LANE_FLOW)/final.tcl
LANE_STREAM_INPUTS := $(LANE_FLOW)/stream.py
LANE_ABSTRACT_INPUTS := $(LANE_KIT) $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/view_arcs.py \
	$(LANE_COMMON)/corners.tcl $(LANE_COMMON)/checks.tcl $(LANE_SDC)

LANE_CHECK := scripts/check_lane_floorplan.py

.PHONY: lane-synth lane-floorplan lane-pdn lane-global lane-place lane-cts lane-route lane-final lane-abstract \
	lane-ci lane-outline lane-check lane-check-bad lane-constraints-bad lane-abstract-bad lane-times lane-force

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-pdn: $(LANE_DIR)/3_pdn.odb
lane-global: $(LANE_DIR)/4_1_global.odb
lane-place: $(LANE_DIR)/4_place.odb
lane-cts: $(LANE_DIR)/5_cts.odb
lane-route: $(LANE_DIR)/6_route.odb
lane-final: $(foreach view,odb def gds v,$(LANE_DIR)/6_final.$(view))
lane-abstract: $(LANE_DIR)/abstract/spu_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/abstract/spu_lane_$(corner).lib)

# Hash stamps
# A stamp is rewritten only when the hash of its input files and settings changes, so a stage
# reruns on a change of content and never on a touched file alone.
define lane_stamp
	@test -n "$(LANE_FILES)" || { echo "lane: $(LANE_JSON) is missing or lists no files"; exit 1; }
	@mkdir -p $(dir $@) $(LANE_LOGS) $(LANE_REPORTS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane: inputs of $(patsubst $(LANE_DIR)/%,%,$(basename $@)) changed"; fi
endef

# Run a stage, log it and record its run time
# The log keeps every line, and the console shows the stage's own progress lines as they come.
define lane_run
	@echo "lane: $(1) started"
	@start=$$(date +%s); \
	( $(2) ) 2>&1 | tee $(LANE_LOGS)/$(1).log | { grep --line-buffered -E "^([a-z]+: |\[ERROR|Error)" || true; }; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "lane: $(1) FAILED, see $(LANE_LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(LANE_LOGS)/$(1).time; \
	echo "lane: $(1) done in $$(( $$(date +%s) - start )) s"
endef

lane-force:

$(LANE_DIR)/1_synth.hash: lane-force
	$(call lane_stamp,$(LANE_SYNTH_INPUTS),$(LANE_TOP))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.hash
	$(call lane_run,1_synth,TMPDIR=/tmp SYNTH_TOP=$(LANE_TOP) SYNTH_FILES="$(LANE_FILES)" SYNTH_NETLIST=$@.tmp \
		SYNTH_REPORTS=$(LANE_REPORTS)/synth SYNTH_PERIOD_PS=1000 yosys -c $(LANE_COMMON)/synth.tcl && mv $@.tmp $@)

$(LANE_DIR)/2_floorplan.hash: $(LANE_DIR)/1_synth.v lane-force
	$(call lane_stamp,$(LANE_FLOORPLAN_INPUTS) $<)

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.hash
	$(call lane_run,2_floorplan,LANE_NETLIST=$(LANE_DIR)/1_synth.v LANE_RESULT=$@.tmp \
		LANE_REPORT=$(LANE_REPORTS)/2_floorplan.rpt $(LANE_PYTHON) $(LANE_FLOW)/floorplan.py && mv $@.tmp $@)

$(LANE_DIR)/3_pdn.hash: $(LANE_DIR)/2_floorplan.odb lane-force
	$(call lane_stamp,$(LANE_PDN_INPUTS) $<)

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/3_pdn.hash
	$(call lane_run,3_pdn,LANE_INPUT=$(LANE_DIR)/2_floorplan.odb LANE_RESULT=$@.tmp \
		$(LANE_OPENROAD) $(LANE_FLOW)/pdn.tcl && mv $@.tmp $@)

$(LANE_DIR)/4_1_global.hash: $(LANE_DIR)/3_pdn.odb lane-force
	$(call lane_stamp,$(LANE_GLOBAL_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/4_1_global.odb: $(LANE_DIR)/4_1_global.hash
	$(call lane_run,4_1_global,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/3_pdn.odb LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/global_place.tcl && mv $@.tmp $@)

$(LANE_DIR)/4_place.hash: $(LANE_DIR)/4_1_global.odb lane-force
	$(call lane_stamp,$(LANE_PLACE_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/4_place.hash
	$(call lane_run,4_place,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/4_1_global.odb LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/place.tcl && mv $@.tmp $@)

$(LANE_DIR)/5_cts.hash: $(LANE_DIR)/4_place.odb lane-force
	$(call lane_stamp,$(LANE_CTS_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/5_cts.hash
	$(call lane_run,5_cts,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/4_place.odb LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/cts.tcl && mv $@.tmp $@)

$(LANE_DIR)/6_1_grt.hash: $(LANE_DIR)/5_cts.odb lane-force
	$(call lane_stamp,$(LANE_GRT_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/6_1_grt.odb: $(LANE_DIR)/6_1_grt.hash
	$(call lane_run,6_1_grt,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/5_cts.odb LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/global_route.tcl && mv $@.tmp $@)

$(LANE_DIR)/6_route.hash: $(LANE_DIR)/6_1_grt.odb lane-force
	$(call lane_stamp,$(LANE_ROUTE_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/6_route.odb: $(LANE_DIR)/6_route.hash
	$(call lane_run,6_route,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/6_1_grt.odb LANE_RESULT=$@.tmp \
		LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/route.tcl && mv $@.tmp $@)

# Fill and final views
# The database, DEF and netlist come from one session and are moved into place together.
$(LANE_DIR)/6_final.hash: $(LANE_DIR)/6_route.odb lane-force
	$(call lane_stamp,$(LANE_FINAL_INPUTS) $<,$(LANE_THREADS))

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/6_final.hash
	$(call lane_run,6_final,THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/6_route.odb LANE_RESULT=$@.tmp \
		LANE_DEF=$(LANE_DIR)/6_final.def.tmp LANE_NETLIST=$(LANE_DIR)/6_final.v.tmp LANE_SDC=$(LANE_SDC) \
		LANE_REPORTS=$(LANE_REPORTS) $(LANE_OPENROAD) $(LANE_FLOW)/final.tcl \
		&& mv $(LANE_DIR)/6_final.def.tmp $(LANE_DIR)/6_final.def && mv $(LANE_DIR)/6_final.v.tmp $(LANE_DIR)/6_final.v \
		&& mv $@.tmp $@)

$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v: $(LANE_DIR)/6_final.odb
	@test -f $@ || { echo "lane: $@ is missing, remove $< to write it again"; exit 1; }

$(LANE_DIR)/6_stream.hash: $(LANE_DIR)/6_final.def lane-force
	$(call lane_stamp,$(LANE_KIT) $(LANE_STREAM_INPUTS) $<)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_stream.hash
	$(call lane_run,6_stream,LANE_DEF=$(LANE_DIR)/6_final.def LANE_RESULT=$@.tmp LANE_TOP=$(LANE_TOP) \
		$(LANE_KLAYOUT_PYTHON) $(LANE_FLOW)/stream.py && mv $@.tmp $@)

# Abstract views, one session for each view
# They come from the final database. A make run that starts before the lane is routed must
# not fall back to placement, so the source is fixed.
LANE_ABSTRACT_SOURCE := $(LANE_DIR)/6_final.odb
LANE_VIEW_NOTE := Generated by make lane-abstract (flow/spu_lane/abstract.tcl) and copied into abstract/spu_lane by make lane-abstract-freeze. Do not edit.
LANE_LEF_HEADER := \# $(LANE_VIEW_NOTE)
LANE_LIB_HEADER := /* $(LANE_VIEW_NOTE) */

$(LANE_DIR)/abstract.hash: $(LANE_ABSTRACT_SOURCE) lane-force
	$(call lane_stamp,$(LANE_ABSTRACT_INPUTS) $<)

$(LANE_DIR)/abstract/spu_lane.lef: $(LANE_DIR)/abstract.hash
	@mkdir -p $(dir $@)
	$(call lane_run,5_abstract_lef,LANE_INPUT=$(LANE_ABSTRACT_SOURCE) LANE_VIEW=lef LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl \
		&& { echo '$(LANE_LEF_HEADER)'; cat $@.tmp; } > $@ && rm $@.tmp)

$(LANE_DIR)/abstract/spu_lane_%.lib: $(LANE_DIR)/abstract.hash
	@mkdir -p $(dir $@)
	$(call lane_run,5_abstract_$*,LANE_INPUT=$(LANE_ABSTRACT_SOURCE) LANE_VIEW=$* LANE_RESULT=$@.tmp \
		LANE_SDC=$(LANE_SDC) $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl && mv $@.tmp $@)

# The view's arcs from a copy of the slow corner's measurements with one nominal setup arc
# moved by 1 ps, which must fail
lane-abstract-bad: $(LANE_DIR)/abstract/spu_lane_SS.lib
	@mkdir -p $(LANE_DIR)/abstract/bad
	awk '!moved && $$1 == "nominal" && $$3 == "setup" { $$5 = $$5 + 1; moved = 1 } { print }' \
		$(LANE_DIR)/abstract/spu_lane_SS.arcs > $(LANE_DIR)/abstract/bad/spu_lane_SS.arcs
	python3 $(LANE_FLOW)/view_arcs.py --model $(LANE_DIR)/abstract/spu_lane_SS.model \
		--arcs $(LANE_DIR)/abstract/bad/spu_lane_SS.arcs --out $(LANE_DIR)/abstract/bad/spu_lane_SS.lib \
		&& { echo "lane: the view's arcs passed a moved nominal arc"; exit 1; } \
		|| echo "lane: the view's arcs failed on the moved nominal arc, as it must"

# Frozen abstract views
# The top's stages read the lane's views from abstract/spu_lane, so that the top's build need not
# wait for the lane's. This target copies the views that lane-abstract wrote into that folder and
# builds nothing itself. The sign-off of the top compares the copies with the views of the lane
# that it rebuilt ([[rebuilt]] in signoff/bimini_spu.toml), which takes the LEF line by line, so
# the LEF carries its header from lane-abstract on.
LANE_FROZEN_DIR := abstract/spu_lane
LANE_FREEZE_SOURCE ?= $(LANE_DIR)/abstract
LANE_VIEW_NAMES := spu_lane.lef $(foreach corner,SS TT FF,spu_lane_$(corner).lib)

.PHONY: lane-abstract-freeze

lane-abstract-freeze:
	@mkdir -p $(LANE_FROZEN_DIR)
	@for view in $(LANE_VIEW_NAMES); do \
		test -s $(LANE_FREEZE_SOURCE)/$$view || { echo "lane: no view $(LANE_FREEZE_SOURCE)/$$view, run make lane-abstract"; exit 1; }; \
	done
	@for view in $(LANE_VIEW_NAMES); do \
		case $$view in *.lef) header='$(LANE_LEF_HEADER)';; *) header='$(LANE_LIB_HEADER)';; esac; \
		{ echo "$$header"; grep -v -x -F -e "$$header" $(LANE_FREEZE_SOURCE)/$$view; } > $(LANE_FROZEN_DIR)/$$view.tmp \
			&& mv $(LANE_FROZEN_DIR)/$$view.tmp $(LANE_FROZEN_DIR)/$$view || exit 1; \
		echo "lane: froze $$view in $(LANE_FROZEN_DIR)"; \
	done

# Outline derivation from the synthesized netlist, run once to fix the outline in the settings
lane-outline: $(LANE_DIR)/1_synth.v
	LANE_NETLIST=$< $(LANE_PYTHON) $(LANE_FLOW)/outline.py

# Floorplan and scan targets on the placed lane
lane-check: $(LANE_DIR)/4_place.odb
	$(LANE_PYTHON) $(LANE_CHECK) --odb $< --settings $(LANE_FLOW)/settings.tcl

# The same check on a copy of the placed lane with one macro turned, which must fail
lane-check-bad: $(LANE_DIR)/4_place.odb
	$(LANE_PYTHON) $(LANE_CHECK) --odb $< --settings $(LANE_FLOW)/settings.tcl --turn-macro 0 \
		&& { echo "lane: the check passed a turned macro"; exit 1; } \
		|| echo "lane: the check failed on the turned macro, as it must"

# The constraint check on a copy of the functional SDC that names a missing port, which must fail
lane-constraints-bad: $(LANE_CI_DIR)/4_1_global.odb
	@mkdir -p $(LANE_CI_DIR)/bad
	@{ cat $(LANE_SDC); echo 'set_input_delay 0 -clock clk [get_ports in_missing]'; } > $(LANE_CI_DIR)/bad/func.sdc
	LANE_INPUT=$< LANE_SDC=$(LANE_CI_DIR)/bad/func.sdc LANE_REPORT=$(LANE_CI_DIR)/bad/check_setup.rpt \
		$(LANE_OPENROAD) $(LANE_FLOW)/check_mode.tcl \
		&& { echo "lane: the constraint check passed a missing port"; exit 1; } \
		|| echo "lane: the constraint check failed on the missing port, as it must"

# Continuous integration: synthesis through a quick global placement, with every check
$(LANE_CI_DIR)/4_1_global.hash: $(LANE_DIR)/3_pdn.odb lane-force
	$(call lane_stamp,$(LANE_GLOBAL_INPUTS) $<,$(LANE_THREADS) quick)

$(LANE_CI_DIR)/4_1_global.odb: $(LANE_CI_DIR)/4_1_global.hash
	$(call lane_run,4_1_global_quick,LANE_QUICK=1 THREADS=$(LANE_THREADS) LANE_INPUT=$(LANE_DIR)/3_pdn.odb \
		LANE_RESULT=$@.tmp LANE_SDC=$(LANE_SDC) LANE_REPORTS=$(LANE_CI_DIR)/reports \
		$(LANE_OPENROAD) $(LANE_FLOW)/global_place.tcl && mv $@.tmp $@)

lane-ci: $(LANE_CI_DIR)/4_1_global.odb
	$(call lane_run,4_1_shift_check,LANE_INPUT=$< LANE_SDC=$(LANE_SHIFT_SDC) \
		LANE_REPORT=$(LANE_CI_DIR)/reports/shift_check_setup.rpt $(LANE_OPENROAD) $(LANE_FLOW)/check_mode.tcl)
	$(LANE_PYTHON) $(LANE_CHECK) --odb $< --settings $(LANE_FLOW)/settings.tcl --stage global
	@$(MAKE) --no-print-directory lane-times

lane-times:
	@cat /dev/null $(wildcard $(LANE_LOGS)/*.time) | awk '{ printf "lane: %-18s %6d s\n", $$1, $$2 }'

# Layout picture of the placed lane
lane-image: $(LANE_DIR)/4_place.odb
	@mkdir -p $(LANE_REPORTS)
	QT_QPA_PLATFORM=offscreen LANE_INPUT=$< LANE_RESULT=$(LANE_REPORTS)/spu_lane_place.png \
		openroad -no_init -exit $(LANE_FLOW)/image.tcl
