# SCAN SHIFT AND RESET SIMULATIONS
# A missing input, a crash or a time-out fails a check, as a miss does.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600
CHECK_SIMULATE = sh tools/checks/simulate.sh
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim
RESET_X_DIR = $(BUILD_DIR)/reset_x

# Both clocks shift at the scan rate, and the reset run clocks the sample domain at its own period.
SHIFT_PERIOD_NS_asap7 = 10
SHIFT_PERIOD_NS_sg13g2 = 40
CLOCK_PERIOD_NS_asap7 = 0.889
CLOCK_PERIOD_NS_sg13g2 = 5.46
CLOCK_PERIOD_NS_asap7_fast = 0.8

# The final netlist where the flow has written one, else one written from the placed layout.
SCAN_NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(SCAN_SIM_DIR)/place.v)
RESET_X_NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(RESET_X_DIR)/place.v)
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/scan_chains.tsv

# This file is read before the flow's first target, which stays the default goal.
default_goal_before_checks_sim := $(.DEFAULT_GOAL)

.PHONY: check-scan check-reset-x

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so they get renamed copies of those models.
ASAP7_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SG13G2_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
check_cell_models = $(if $(filter asap7,$(KIT)),$(1)/asap7_cells.v,$(SG13G2_CELL_MODELS))

$(SCAN_SIM_DIR)/asap7_cells.v $(RESET_X_DIR)/asap7_cells.v: $(ASAP7_CELL_MODELS)
	@test -n "$(ASAP7_CELL_MODELS)" || { echo "no ASAP7 cell models under \$$FLOW_HOME/platforms/asap7"; exit 1; }
	@mkdir -p $(@D)
	for threshold in R L SL; do \
	  for file in $(ASAP7_CELL_MODELS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$file || exit 1; done; \
	done > $@.new
	mv $@.new $@

# PLACED NETLIST
# Written as the equivalence check writes its netlists, but with the scan outputs kept.
$(SCAN_SIM_DIR)/place.v $(RESET_X_DIR)/place.v: $(BUILD_DIR)/place.odb
	@mkdir -p $(@D)
	EQUIVALENCE_SOURCE=$< EQUIVALENCE_NETLIST=$@ EQUIVALENCE_REMOVED_OUTPUTS= \
	  laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit tools/equivalence/netlist.tcl \
	  > $(@D)/place_netlist.log 2>&1 || { tail -20 $(@D)/place_netlist.log; exit 1; }

# SCAN SHIFT
# The netlist and the chain list are copied first, so that a flow run alongside cannot change them
# during the check.
check-scan: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(call check_cell_models,$(SCAN_SIM_DIR))
	@test -n "$(SHIFT_PERIOD_NS_$(KIT))" || { echo "no shift period for kit '$(KIT)'"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	@rm -f $(SCAN_SIM_DIR)/scan_chains.svh $(SCAN_SIM_DIR)/scan_shift.log
	@echo "$(LEVEL) scan shift on $(SCAN_NETLIST) with $(SCAN_CHAIN_LIST)"
	@cp $(SCAN_NETLIST) $(SCAN_SIM_DIR)/netlist.v
	@cp $(SCAN_CHAIN_LIST) $(SCAN_SIM_DIR)/scan_chains.tsv
	@tclsh tests/scan_chain_table.tcl $(SCAN_SIM_DIR)/scan_chains.tsv $(SCAN_SIM_DIR)/netlist.v \
	  $(SCAN_SIM_DIR)/scan_chains.svh
	@$(CHECK_SIMULATE) "$(LEVEL) scan shift" $(SCAN_SIM_DIR)/scan_shift.log "SCAN SHIFT PASS" $(CHECK_TIMEOUT) \
	  $(CHECK_THREADS) -nospecify --timescale 1ns/1ps -I $(SCAN_SIM_DIR) tests/scan_shift_tb.sv \
	  $(SCAN_SIM_DIR)/netlist.v $(addprefix -v ,$(call check_cell_models,$(SCAN_SIM_DIR))) --top scan_shift_tb \
	  +shift_period_ns=$(SHIFT_PERIOD_NS_$(KIT))

# RESET FROM UNKNOWN
# Both runs go ahead, and the check fails if either fails.
check-reset-x: $(RESET_X_NETLIST) $(call check_cell_models,$(RESET_X_DIR))
	@test -n "$(CLOCK_PERIOD_NS_$(LEVEL))" || { echo "no clock period for level '$(LEVEL)'"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@rm -f $(RESET_X_DIR)/rtl.log $(RESET_X_DIR)/netlist.log
	@echo "$(LEVEL) reset from unknown on $(RTL_DIR) and $(RESET_X_NETLIST)"
	@cp $(RESET_X_NETLIST) $(RESET_X_DIR)/netlist.v
	@status=0; \
	$(CHECK_SIMULATE) "$(LEVEL) reset from unknown, RTL" $(RESET_X_DIR)/rtl.log "RESET X PASS" $(CHECK_TIMEOUT) \
	  $(CHECK_THREADS) -nospecify --timescale 1ns/1ps tests/reset_x_tb.sv $(RTL_FILES) \
	  $(addprefix -v ,$(call check_cell_models,$(RESET_X_DIR))) --top reset_x_tb \
	  +period_ns=$(CLOCK_PERIOD_NS_$(LEVEL)) || status=1; \
	$(CHECK_SIMULATE) "$(LEVEL) reset from unknown, netlist" $(RESET_X_DIR)/netlist.log "RESET X PASS" $(CHECK_TIMEOUT) \
	  $(CHECK_THREADS) -nospecify --timescale 1ns/1ps tests/reset_x_tb.sv $(RESET_X_DIR)/netlist.v \
	  $(addprefix -v ,$(call check_cell_models,$(RESET_X_DIR))) --top reset_x_tb \
	  +period_ns=$(CLOCK_PERIOD_NS_$(LEVEL)) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(default_goal_before_checks_sim)
