# Top targets

TOP_DIR := $(BUILD)/bimini_spu
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_FLOW := flow/bimini_spu
# The lane's frozen views (make lane-abstract-freeze), so that no top stage waits for the lane's build
LANE_ABSTRACT ?= abstract/spu_lane
DESIGN_JSON ?= design.json
TOP_SDC := constraints/bimini_spu/func.sdc
OPENROAD ?= openroad
TOP_TIME := /usr/bin/time -f %e
TOP_PYTHON ?= python3

TOP_NETLIST := $(TOP_DIR)/synth/bimini_spu.v
TOP_FLOORPLAN_DB := $(TOP_DIR)/2_floorplan.odb
TOP_PDN_DB := $(TOP_DIR)/3_pdn.odb
TOP_PLACE_DB := $(TOP_DIR)/4_place.odb

COMMON_FLOW_FILES := flow/common/kit.tcl
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

export TOP_REPORTS TOP_NETLIST TOP_FLOORPLAN_DB TOP_PDN_DB TOP_PLACE_DB TOP_SDC LANE_ABSTRACT THREADS

.PHONY: top-synth top-floorplan top-pdn top-place top-early-input top-check top-check-fails top-image
.PHONY: FORCE

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_DB)
top-pdn: $(TOP_PDN_DB)
top-place: $(TOP_PLACE_DB)

# signoff run signoff/bimini_spu.toml --early $(TOP_PLACE_DB)
top-early-input: $(TOP_PLACE_DB)
	@echo "top-early-input: $(TOP_PLACE_DB)"

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so
# each stage reruns on a change of content and never on a file date alone.
define update_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(TOP_STAMPS)/synth.sha: FORCE
	$(call update_stamp,$$($(TOP_PYTHON) $(TOP_FLOW)/top_files.py $(DESIGN_JSON) bimini_spu spu_lane) \
	    $(DESIGN_JSON) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/top_files.py $(COMMON_FLOW_FILES) \
	    flow/common/cg_cell_map.v $(LANE_ABSTRACT)/spu_lane_SS.lib,synth)

$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call update_stamp,$(TOP_NETLIST) $(LANE_ABSTRACT)/spu_lane.lef $(TOP_FLOW)/floorplan.py \
	    $(TOP_SETTINGS) $(COMMON_FLOW_FILES),floorplan)

$(TOP_STAMPS)/pdn.sha: $(TOP_FLOORPLAN_DB) FORCE
	$(call update_stamp,$(TOP_FLOORPLAN_DB) $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS) \
	    $(COMMON_FLOW_FILES),pdn)

$(TOP_STAMPS)/place.sha: $(TOP_PDN_DB) FORCE
	$(call update_stamp,$(TOP_PDN_DB) $(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_SDC) \
	    $(LANE_ABSTRACT)/spu_lane_SS.lib flow/common/scan.tcl $(COMMON_FLOW_FILES),place threads $(THREADS))

# Synthesis
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_DIR)/synth $(TOP_REPORTS)
	@echo "top-synth: $$($(TOP_PYTHON) $(TOP_FLOW)/top_files.py $(DESIGN_JSON) bimini_spu spu_lane | wc -l) RTL files"
	SYNTH_FILES="$$($(TOP_PYTHON) $(TOP_FLOW)/top_files.py $(DESIGN_JSON) bimini_spu spu_lane | tr '\n' ' ')" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_PERIOD_PS=1000 \
	    $(TOP_TIME) -o $(TOP_REPORTS)/synth.time yosys -q -l $(TOP_REPORTS)/synth.log -c $(TOP_FLOW)/synth.tcl
	mv $@.tmp $@
	@echo "top-synth: done in $$(cat $(TOP_REPORTS)/synth.time) s"

# Floorplan
$(TOP_FLOORPLAN_DB): $(TOP_STAMPS)/floorplan.sha
	@mkdir -p $(TOP_REPORTS)
	$(TOP_TIME) -o $(TOP_REPORTS)/floorplan.time $(OPENROAD) -python -no_init -threads $(THREADS) \
	    -log $(TOP_REPORTS)/floorplan.log -exit $(TOP_FLOW)/floorplan.py
	@echo "top-floorplan: done in $$(cat $(TOP_REPORTS)/floorplan.time) s"

# Power grid
$(TOP_PDN_DB): $(TOP_STAMPS)/pdn.sha
	$(TOP_TIME) -o $(TOP_REPORTS)/pdn.time $(OPENROAD) -no_init -threads $(THREADS) \
	    -log $(TOP_REPORTS)/pdn.log -exit $(TOP_FLOW)/pdn.tcl
	@echo "top-pdn: done in $$(cat $(TOP_REPORTS)/pdn.time) s"

# Placement
$(TOP_PLACE_DB): $(TOP_STAMPS)/place.sha
	$(TOP_TIME) -o $(TOP_REPORTS)/place.time $(OPENROAD) -no_init -threads $(THREADS) \
	    -log $(TOP_REPORTS)/place.log -exit $(TOP_FLOW)/place.tcl
	@echo "top-place: done in $$(cat $(TOP_REPORTS)/place.time) s"

# Floorplan and scan targets on the placed top
top-check: $(TOP_PLACE_DB)
	$(OPENROAD) -python -no_init -exit scripts/check_top_floorplan.py $(TOP_PLACE_DB)

# The same check on a copy with a lane flipped, a channel widened and a pin moved must fail.
top-check-fails: $(TOP_PLACE_DB)
	@if CHECK_TOP_DAMAGE=1 $(OPENROAD) -python -no_init -exit scripts/check_top_floorplan.py $(TOP_PLACE_DB); then \
	    echo "top-check-fails: the check passed a damaged floorplan"; exit 1; \
	else echo "top-check-fails: the check failed the damaged floorplan, as it must"; fi

# Layout picture
top-image: $(TOP_PLACE_DB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_FLOW)/image.tcl

FORCE:
