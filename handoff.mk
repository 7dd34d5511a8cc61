# HAND-OFF VIEWS
# The views are written from the final layout as it stands. A missing final output stops the target, which
# starts no layout stage, so that a hand-off never rebuilds the block that it describes.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_INPUTS = $(addprefix $(BUILD_DIR)/final.,odb def v gds spef) $(wildcard $(BUILD_DIR)/final_*.spef)
HANDOFF_SCRIPTS = $(sort $(wildcard $(FLOW_DIR)/common/handoff*.tcl))
HANDOFF_CHECKS = $(BUILD_DIR)/reports/handoff_lef.checks.txt $(BUILD_DIR)/reports/handoff_liberty.checks.txt
LEF_READER = openroad -no_init -no_splash -exit
LIBERTY_READER = sta -no_init -no_splash -exit

export HANDOFF_DIR

# This file may be read before the flow's first target, which stays the default goal.
default_goal_before_handoff := $(.DEFAULT_GOAL)

.PHONY: handoff

handoff: $(lastword $(HANDOFF_CHECKS))

$(STAMP_DIR)/handoff.md5: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "$(KIT): $$file is missing; the hand-off needs the final layout of make final"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS) $(SDC_FILES) $(COMMON) $(HANDOFF_SCRIPTS),$(TOOL_VERSIONS))

# Each timing view is written in a session of its own, with only its corner loaded. The views are then read
# back, the abstract against the routed block and the timing views against the final netlist.
$(lastword $(HANDOFF_CHECKS)): $(STAMP_DIR)/handoff.md5
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR) $(@D)
	$(LAYOUT) $(FLOW_DIR)/common/handoff.tcl > $(LOG_DIR)/handoff.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(LAYOUT) $(FLOW_DIR)/common/handoff_liberty.tcl > $(LOG_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	$(LEF_READER) $(FLOW_DIR)/common/handoff_check_lef.tcl > $(LOG_DIR)/handoff_check_lef.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff_check_lef.log; exit 1; }
	$(LIBERTY_READER) $(FLOW_DIR)/common/handoff_check_liberty.tcl > $(LOG_DIR)/handoff_check_liberty.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/handoff_check_liberty.log; exit 1; }
	@ls -l $(HANDOFF_DIR)

.DEFAULT_GOAL := $(default_goal_before_handoff)
