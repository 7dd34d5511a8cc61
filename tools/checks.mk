# POWER AND CLOCK GATING
# Both checks read the final netlist where the flow has written one, else a netlist written from the
# placed layout. CHECKS_STAGE=place picks the placed layout while a final one exists.
CHECKS_STAGE ?= $(if $(wildcard $(BUILD_DIR)/final.v),final,place)
POWER_DIR = $(BUILD_DIR)/power
GATING_DIR = $(BUILD_DIR)/gating
NETLIST ?= $(if $(filter final,$(CHECKS_STAGE)),$(BUILD_DIR)/final.v,$(POWER_DIR)/place.v)
POWER_LAYOUT = $(BUILD_DIR)/$(CHECKS_STAGE).def
POWER_SPEF = $(if $(filter final,$(CHECKS_STAGE)),$(BUILD_DIR)/final.spef)
POWER_RUNS = workload frozen idle
POWER_TIMEOUT ?= 1800
POWER_PERIOD_NS_asap7 = 0.889
POWER_PERIOD_NS_sg13g2 = 5.46
POWER_PERIOD_NS_asap7_fast = 0.8
POWER_TOOL = openroad -no_init -no_splash -exit

# This file is read before the flow's first target, which stays the default goal.
default_goal_before_checks := $(.DEFAULT_GOAL)

.PHONY: check-power check-gating power-activity

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# they get copies of those models under their own names, without the shared primitives.
ASAP7_RVT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
POWER_CELL_MODELS_asap7 = $(POWER_DIR)/cells/asap7_cells.v
POWER_CELL_MODELS_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

$(POWER_DIR)/cells/asap7_cells.v: $(ASAP7_RVT_MODELS)
	@test -n "$(ASAP7_RVT_MODELS)" || { echo "no ASAP7 cell models under \$$FLOW_HOME/platforms/asap7"; exit 1; }
	@mkdir -p $(@D)
	{ cat $(ASAP7_RVT_MODELS) && for threshold in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(ASAP7_RVT_MODELS) \
	  || exit 1; done; } > $@.new
	mv $@.new $@

# PLACED NETLIST
$(POWER_DIR)/place.v: $(BUILD_DIR)/place.odb
	@mkdir -p $(@D)
	NETLIST_SOURCE=$< NETLIST_OUTPUT=$@.new laypnr -no_init -no_splash -threads 1 -exit checks/netlist.tcl \
	  > $(POWER_DIR)/place_netlist.log 2>&1 || { tail -20 $(POWER_DIR)/place_netlist.log; exit 1; }
	mv $@.new $@

$(POWER_DIR)/vcd_activity: checks/vcd_activity.c
	@mkdir -p $(@D)
	cc -O2 -Wall -Werror -o $@ $<

# POWER
# The inputs are copied first, so that a flow run alongside cannot change them during the check. The
# three runs go two at a time, each a simulator and a converter.
check-power: $(NETLIST) $(POWER_DIR)/vcd_activity $(POWER_CELL_MODELS_$(KIT))
	@test -n "$(POWER_PERIOD_NS_$(LEVEL))" || { echo "no clock period for level '$(LEVEL)'"; exit 1; }
	@for file in $(POWER_LAYOUT) $(POWER_SPEF); do \
	  test -f $$file || { echo "$(LEVEL) power: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(POWER_DIR)/inputs $(POWER_DIR)/activity $(POWER_DIR)/power.txt
	@mkdir -p $(POWER_DIR)/inputs
	@echo "$(LEVEL) power on $(NETLIST) and $(POWER_LAYOUT) $(POWER_SPEF)"
	@cp $(NETLIST) $(POWER_DIR)/inputs/netlist.v
	@cp $(POWER_LAYOUT) $(POWER_DIR)/inputs/layout.def
	@$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_DIR)/inputs/layout.spef,true)
	@cd $(POWER_DIR)/inputs && md5sum * | tee md5.txt | sed 's/^/  /'
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 power-activity
	@start=$$(date +%s); \
	KIT_DIR=$(KIT_DIR) POWER_SOURCES="$(NETLIST) on $(POWER_LAYOUT)" POWER_LAYOUT=$(POWER_DIR)/inputs/layout.def \
	  POWER_SPEF=$(if $(POWER_SPEF),$(POWER_DIR)/inputs/layout.spef) POWER_SDC=$(SDC) \
	  POWER_ACTIVITY_DIR=$(POWER_DIR)/activity POWER_REPORT=$(POWER_DIR)/power.txt \
	  $(POWER_TOOL) checks/power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; \
	echo "$(LEVEL) power analysis: exit $$status after $$(($$(date +%s) - start)) s"; \
	if [ -f $(POWER_DIR)/power.txt ]; then sed 's/^/  /' $(POWER_DIR)/power.txt; \
	else grep -E '^Error' $(POWER_DIR)/power.log | sed 's/^/  /'; \
	  echo "$(LEVEL) power: FAIL, see $(POWER_DIR)/power.log"; fi; \
	exit $$status

power-activity: $(addprefix $(POWER_DIR)/activity/,$(addsuffix .saif,$(POWER_RUNS)))

$(POWER_DIR)/activity/%.saif:
	@bash tools/checks/activity.sh $* $(POWER_PERIOD_NS_$(LEVEL)) $(@D) $(POWER_DIR)/vcd_activity $(POWER_TIMEOUT) \
	  --cache $(POWER_DIR)/cache -nospecify -f tb/files.f $(POWER_DIR)/inputs/netlist.v \
	  $(addprefix -v ,$(POWER_CELL_MODELS_$(KIT))) --top midleton_cal_tb

# CLOCK GATING
check-gating: $(NETLIST)
	@rm -rf $(GATING_DIR)
	@mkdir -p $(GATING_DIR)
	@echo "$(LEVEL) clock gating on $(NETLIST)"
	@cp $(NETLIST) $(GATING_DIR)/netlist.v
	@cd $(GATING_DIR) && md5sum netlist.v | tee md5.txt | sed 's/^/  /'
	@start=$$(date +%s); \
	KIT_DIR=$(KIT_DIR) GATING_SOURCE=$(NETLIST) GATING_NETLIST=$(GATING_DIR)/netlist.v \
	  GATING_REPORT=$(GATING_DIR)/gating.txt $(POWER_TOOL) checks/gating.tcl > $(GATING_DIR)/gating.log 2>&1; \
	status=$$?; \
	echo "$(LEVEL) clock gating: exit $$status after $$(($$(date +%s) - start)) s"; \
	if [ -f $(GATING_DIR)/gating.txt ]; then sed 's/^/  /' $(GATING_DIR)/gating.txt; \
	else grep -E '^Error' $(GATING_DIR)/gating.log | sed 's/^/  /'; \
	  echo "$(LEVEL) clock gating: FAIL, see $(GATING_DIR)/gating.log"; fi; \
	exit $$status

# HAND-OFF FIGURES
# The hand-off reads both reports, and each check runs again when its inputs or tools change. A failed
# check leaves no report or a failing one, which the hand-off refuses.
POWER_REPORT = $(POWER_DIR)/power.txt
GATING_REPORT = $(GATING_DIR)/gating.txt
POWER_STAMP = $(STAMP_DIR)/power.md5
GATING_STAMP = $(STAMP_DIR)/gating.md5
ANALYSIS_VERSION = openroad $(strip $(shell openroad -version 2>&1 | head -1))
POWER_VERSIONS = $(shell poppy --version 2>&1 | head -1) $(ANALYSIS_VERSION)
POWER_MODELS = $(if $(filter asap7,$(KIT)),$(ASAP7_RVT_MODELS),$(POWER_CELL_MODELS_$(KIT)))

$(POWER_STAMP): FORCE
	$(call stamp,$(NETLIST) $(POWER_LAYOUT) $(POWER_SPEF) $(SDC_FILES) $(KIT_DIR)/settings.tcl checks/power.tcl \
	  checks/vcd_activity.c tools/checks/activity.sh tools/checks.mk tb/files.f $(sort $(wildcard tb/*.sv)) \
	  $(RTL_FILES) $(POWER_MODELS),$(POWER_VERSIONS) $(POWER_PERIOD_NS_$(LEVEL)))

$(GATING_STAMP): FORCE
	$(call stamp,$(NETLIST) $(KIT_DIR)/settings.tcl checks/gating.tcl tools/checks.mk,$(ANALYSIS_VERSION))

$(POWER_REPORT): $(POWER_STAMP)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power

$(GATING_REPORT): $(GATING_STAMP)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-gating

.DEFAULT_GOAL := $(default_goal_before_checks)
