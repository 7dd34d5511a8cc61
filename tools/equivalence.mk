# EQUIVALENCE
# The placed netlist is proved equal to the RTL in two jobs: the synthesized netlist against the RTL,
# guided by the stages of its synthesis, and the placed netlist against the synthesized one. Only a proof
# passes. A difference, an undecided point, a refused input or a spent budget fails.
EQUIVALENCE_CHECK = eqcheck
EQUIVALENCE_DIR = $(BUILD_DIR)/eq
EQUIVALENCE_TOP = midleton_cal
EQUIVALENCE_CLOCKS = clk ring_clk
EQUIVALENCE_CONSTANTS = scan_en=0
EQUIVALENCE_REMOVED_OUTPUTS = scan_out
EQUIVALENCE_JOBS = synthesis layout
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 300

EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/in
export EQUIVALENCE_TOP EQUIVALENCE_CLOCKS EQUIVALENCE_CONSTANTS EQUIVALENCE_REMOVED_OUTPUTS EQUIVALENCE_THREADS \
  EQUIVALENCE_BUDGET EQUIVALENCE_INPUTS EQUIVALENCE_DIR

# This file is read before the flow's first target, which stays the default goal.
default_goal_before_equivalence := $(.DEFAULT_GOAL)

.PHONY: equivalence

# The checker refuses a path through a symbolic link and inputs beside its job, so it runs in the real
# folder, with every input in the folder below. The folder is emptied first, so that no input of an
# earlier build is proved.
equivalence: $(BUILD_DIR)/place.def
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_INPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	$(SYNTHESIS) tools/equivalence/reference.tcl > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -30 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	EQUIVALENCE_SOURCE=$(SYNTH_DIR)/synth.v EQUIVALENCE_NETLIST=$(EQUIVALENCE_INPUTS)/synth.v \
	  $(LAYOUT) tools/equivalence/netlist.tcl > $(EQUIVALENCE_DIR)/synth_netlist.log 2>&1 \
	  || { tail -30 $(EQUIVALENCE_DIR)/synth_netlist.log; exit 1; }
	EQUIVALENCE_SOURCE=$(BUILD_DIR)/place.odb EQUIVALENCE_NETLIST=$(EQUIVALENCE_INPUTS)/place.v \
	  $(LAYOUT) tools/equivalence/netlist.tcl > $(EQUIVALENCE_DIR)/place_netlist.log 2>&1 \
	  || { tail -30 $(EQUIVALENCE_DIR)/place_netlist.log; exit 1; }
	tclsh tools/equivalence/jobs.tcl
	@cd -P $(EQUIVALENCE_DIR) && failed=0 && for job in $(EQUIVALENCE_JOBS); do \
	  start=$$(date +%s); \
	  $(EQUIVALENCE_CHECK) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  verdict=$$(grep -h 'Verdict:' $$job.out | tail -1 | sed 's/^.*Verdict: //'); \
	  echo "$(LEVEL) equivalence, $$job: exit $$status after $$(($$(date +%s) - start)) s, $${verdict:-no verdict}"; \
	  if [ $$status -ne 0 ]; then \
	    failed=1; grep -h 'diagnosis:' $$job.out | head -6 | sed 's/^.*diagnosis: /  /'; \
	    echo "  see $(EQUIVALENCE_DIR)/$$job.log"; \
	  fi; \
	done; exit $$failed

.DEFAULT_GOAL := $(default_goal_before_equivalence)
