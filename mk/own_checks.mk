# Scan shift and four-state simulations

OWN_DIR ?= $(BUILD)/own_checks
OWN_PYTHON ?= python3
SCAN_SIMULATOR ?= icarus
SCAN_JOBS ?= 2
SCAN_LANE_NETLIST ?= $(BUILD)/spu_lane/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/bimini_spu/6_final.v
XSIM_LANE_NETLIST ?= $(BUILD)/spu_lane/1_synth.v
XSIM_TOP_NETLIST ?=
SCAN_SHIFT := $(OWN_PYTHON) scripts/scan_shift.py --simulator $(SCAN_SIMULATOR) --jobs $(SCAN_JOBS)
XSIM := $(OWN_PYTHON) scripts/xsim.py $(if $(XSIM_TOP_NETLIST),--top-netlist $(XSIM_TOP_NETLIST))

.PHONY: scan-sim-lane scan-sim-lane-bad scan-sim-top scan-sim-top-bad xsim xsim-bad netlist-from-odb

# Shift every chain of the lane, and of the top with its lanes
scan-sim-lane:
	$(SCAN_SHIFT) --top spu_lane --netlist $(SCAN_LANE_NETLIST) --work $(OWN_DIR)/scan_lane

# The top's run takes each lane as shift registers of the chains traced in the lane's netlist
# (SCAN_TOP_LANES=model), since the lanes' own gates shift in scan-sim-lane; with
# SCAN_TOP_LANES=netlist it simulates the lanes' gates too, which took 12,744 s on a placed top.
SCAN_TOP_LANES ?= model
SCAN_TOP_LANE_ARGS := $(if $(filter model,$(SCAN_TOP_LANES)),--block-model spu_lane)

scan-sim-top:
	$(SCAN_SHIFT) --top bimini_spu --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
		$(SCAN_TOP_LANE_ARGS) --work $(OWN_DIR)/scan_top

# The same on a copy with the scan enable of one flop tied low, which must fail
scan-sim-lane-bad:
	$(SCAN_SHIFT) --top spu_lane --netlist $(SCAN_LANE_NETLIST) --work $(OWN_DIR)/scan_lane_bad \
		--tie-scan-enable 1 \
		&& { echo "scan-sim-lane-bad: the check passed a broken chain"; exit 1; } \
		|| echo "scan-sim-lane-bad: the check failed on the broken chain, as it must"

scan-sim-top-bad:
	$(SCAN_SHIFT) --top bimini_spu --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
		$(SCAN_TOP_LANE_ARGS) --work $(OWN_DIR)/scan_top_bad --tie-scan-enable 2 \
		&& { echo "scan-sim-top-bad: the check passed a broken chain"; exit 1; } \
		|| echo "scan-sim-top-bad: the check failed on the broken chain, as it must"

# Reset both domains and each alone, and look for unknown control outputs
# The top is simulated from its RTL, or from its gate netlist when XSIM_TOP_NETLIST is set.
xsim:
	$(XSIM) --lane-netlist $(XSIM_LANE_NETLIST) --work $(OWN_DIR)/xsim

# The same with the reset of the lane's output valid register removed, which must fail
xsim-bad:
	$(XSIM) --lane-netlist $(XSIM_LANE_NETLIST) --work $(OWN_DIR)/xsim_bad --drop-reset out_valid \
		&& { echo "xsim-bad: the check passed a register without reset"; exit 1; } \
		|| echo "xsim-bad: the check failed on the register without reset, as it must"

# Write a netlist from a placed or routed database (make netlist-from-odb ODB=... NETLIST=...)
netlist-from-odb:
	@test -n "$(ODB)" -a -n "$(NETLIST)" || { echo "netlist-from-odb: set ODB and NETLIST"; exit 1; }
	@mkdir -p $(dir $(NETLIST))
	NETLIST_ODB=$(ODB) NETLIST_RESULT=$(NETLIST) openroad -exit -no_init -threads $(THREADS) scripts/odb_netlist.tcl
