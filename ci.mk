# CONTINUOUS INTEGRATION
# Each check runs for every level, side by side where it can, and ci fails if any of them fails. A
# check that reads a placed layout waits for ci-place, and does not run when ci-place fails.
CI_CHECKS = $(foreach level,$(LEVELS),ci-design-$(level) ci-equivalence-$(level) ci-early-$(level) \
  ci-floorplan-$(level) ci-scan-$(level) ci-reset-x-$(level) ci-read-lanes-$(level) ci-design-eco-$(level))
CHECK_TOOL = openroad -no_init -no_splash -exit

.PHONY: ci ci-eco-sources

ci:
	@$(MAKE) --no-print-directory --keep-going -j 4 $(CI_CHECKS) || { echo "CI failed"; exit 1; }
	@echo "CI passed"

# The design's files, the lock and every bench run on the RTL.
ci-design-%:
	signoff run signoff/midleton_cal_$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-midleton_cal_$*

# The placed netlist against the RTL.
ci-equivalence-%: ci-place
	$(MAKE) --no-print-directory $(call level_args,$*) equivalence

# Each ECO's patched bench on its patched RTL. The patched copies are made once, before any level reads them.
ci-eco-sources:
	for eco in $(ECOS); do $(MAKE) --no-print-directory ECO=$$eco eco-sources || exit 1; done

ci-design-eco-%: ci-eco-sources
	status=0; for eco in $(ECOS); do \
	  signoff run signoff/midleton_cal_$*_$$eco.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-midleton_cal_$*_$$eco || status=1; \
	done; exit $$status

# Constraints and taps of the placed layout, in every mode and corner.
ci-early-%: ci-place
	signoff run signoff/midleton_cal_$*.toml --early build/$*/place.def --out build/signoff/ci-early-midleton_cal_$*

# Outline, pins, routing layers and scan chains of the placed layout.
ci-floorplan-%: ci-place
	@echo "checks/check_floorplan.tcl on build/$*/place.def"
	@KIT=$(firstword $(subst _, ,$*)) PLACED_DEF=build/$*/place.def SCAN_CHAINS=build/$*/scan_chains.tsv \
	  $(CHECK_TOOL) checks/check_floorplan.tcl > build/$*/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN)|passed,' build/$*/check_floorplan.log | sed 's/^/$*: /'; exit $$status

# Every scan chain of the placed netlist shifts a pattern through.
ci-scan-%: ci-place
	$(MAKE) --no-print-directory $(call level_args,$*) check-scan

# The coefficient read of the synthesized netlist, lane by lane.
ci-read-lanes-%: ci-place
	$(MAKE) --no-print-directory $(call level_args,$*) check-read-lanes

# No control output is unknown after the minimum reset, on the RTL and the placed netlist.
ci-reset-x-%: ci-place
	$(MAKE) --no-print-directory $(call level_args,$*) check-reset-x
