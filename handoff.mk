# HAND-OFF VIEWS
# The views are written from the final layout as it stands. A missing final output stops the target, which
# starts no layout stage, so that a hand-off never rebuilds the block that it describes.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_INPUTS = $(addprefix $(BUILD_DIR)/final.,odb def v gds spef) $(wildcard $(BUILD_DIR)/final_*.spef)
HANDOFF_SCRIPTS = $(addprefix $(FLOW_DIR)/common/,handoff.tcl handoff_liberty.tcl handoff_check_lef.tcl \
  handoff_check_sdc.tcl handoff_check_liberty.tcl)
HANDOFF_CHECKS = $(addprefix $(BUILD_DIR)/reports/handoff_,lef.checks.txt \
  $(foreach corner,$(HANDOFF_CORNERS),parasitics_$(corner).checks.txt) \
  $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).checks.txt) liberty.checks.txt)
HANDOFF_SCAN = $(HANDOFF_DIR)/midleton_cal_$(LEVEL).scan_chains.txt
HANDOFF_POWER = $(HANDOFF_DIR)/midleton_cal_$(LEVEL).power.txt
LEF_READER = openroad -no_init -no_splash -exit
LIBERTY_READER = sta -no_init -no_splash -exit
NETLIST_READER = sta -no_init -no_splash -exit

export HANDOFF_DIR

# This file may be read before the flow's first target, which stays the default goal.
default_goal_before_handoff := $(.DEFAULT_GOAL)

.PHONY: handoff

handoff: $(lastword $(HANDOFF_CHECKS)) $(HANDOFF_SCAN) $(HANDOFF_POWER)
	@ls -l $(HANDOFF_DIR)

$(STAMP_DIR)/handoff.md5: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "$(LEVEL): $$file is missing; the hand-off needs the final layout of make final"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS) $(SDC_FILES) $(COMMON) $(HANDOFF_SCRIPTS),$(TOOL_VERSIONS))

# Each timing view is written in a session of its own, with only its corner loaded, and fails on a net without
# parasitics at that corner. The views are then read back: the abstract against the routed block, each mode's
# constraints and the timing views against the final netlist.
$(lastword $(HANDOFF_CHECKS)): $(STAMP_DIR)/handoff.md5
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR) $(@D)
	$(LAYOUT) $(FLOW_DIR)/common/handoff.tcl > $(LOG_DIR)/handoff.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(NETLIST_READER) $(FLOW_DIR)/common/handoff_check_sdc.tcl \
	    > $(LOG_DIR)/handoff_check_sdc_$$mode.log 2>&1 || { tail -5 $(LOG_DIR)/handoff_check_sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(LAYOUT) $(FLOW_DIR)/common/handoff_liberty.tcl > $(LOG_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	$(LEF_READER) $(FLOW_DIR)/common/handoff_check_lef.tcl > $(LOG_DIR)/handoff_check_lef.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff_check_lef.log; exit 1; }
	$(LIBERTY_READER) $(FLOW_DIR)/common/handoff_check_liberty.tcl > $(LOG_DIR)/handoff_check_liberty.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff_check_liberty.log; exit 1; }

# SCAN CHAINS
# The chain list of the flow, with the lengths and polarity of the scan test's table, is traced in the final
# netlist from each scan_in port to its scan_out port.
$(HANDOFF_SCAN): $(lastword $(HANDOFF_CHECKS)) $(BUILD_DIR)/scan_chains.tsv tests/scan_chain_table.tcl \
  $(FLOW_DIR)/common/handoff_scan.tcl
	tclsh tests/scan_chain_table.tcl $(BUILD_DIR)/scan_chains.tsv $(HANDOFF_DIR)/midleton_cal.v \
	  $(BUILD_DIR)/reports/handoff_scan_chains.svh
	HANDOFF_SCAN=$@ HANDOFF_SCAN_TABLE=$(BUILD_DIR)/reports/handoff_scan_chains.svh \
	  $(NETLIST_READER) $(FLOW_DIR)/common/handoff_scan.tcl > $(LOG_DIR)/handoff_scan.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/handoff_scan.log; exit 1; }

# POWER
# The figures are those of the power and clock gating checks, which run again when their inputs change. The
# file is written anew at every hand-off, since it names the commit of the checkout.
HANDOFF_LAYOUT_STAMPS = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,synth floorplan global_place place cts \
  global_route route final gds))

$(HANDOFF_POWER): $(lastword $(HANDOFF_CHECKS)) $(POWER_REPORT) $(GATING_REPORT) $(FLOW_DIR)/common/handoff_power.tcl \
  FORCE
	POWER_REPORT=$(POWER_REPORT) GATING_REPORT=$(GATING_REPORT) HANDOFF_POWER=$@ \
	  HANDOFF_LAYOUT_STAMPS="$(HANDOFF_LAYOUT_STAMPS)" HANDOFF_CHECK_STAMPS="$(POWER_STAMP) $(GATING_STAMP)" \
	  tclsh $(FLOW_DIR)/common/handoff_power.tcl

.DEFAULT_GOAL := $(default_goal_before_handoff)
