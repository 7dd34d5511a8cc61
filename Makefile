KIT ?= asap7
KITS = asap7 sg13g2
THREADS ?= 8
PLACE_SEED ?= 1
RTL_DIR ?= rtl

# LEVELS
# A level is a kit with its constraints, and a speed grade is a level of one kit at another clock. The
# 1.25 GHz grade of ASAP7 is made with KIT=asap7 GRADE=fast, and its level is asap7_fast.
GRADE ?=
LEVEL = $(KIT)$(if $(GRADE),_$(GRADE))
LEVELS = asap7 sg13g2 asap7_fast
level_args = KIT=$(firstword $(subst _, ,$(1))) GRADE=$(word 2,$(subst _, ,$(1)))
level_shell_args = KIT=$${level%%_*} GRADE=$$(expr "$$level" : '[^_]*_\(.*\)')

SDC = constraints/$(LEVEL)/func.sdc
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(if $(GRADE),$(wildcard constraints/$(KIT)/common.sdc)))
BUILD_DIR = build/$(LEVEL)
FLOW_DIR = flow
KIT_DIR = $(FLOW_DIR)/$(KIT)
SYNTH_DIR = $(BUILD_DIR)/synth
STAMP_DIR = $(BUILD_DIR)/stamps
LOG_DIR = $(BUILD_DIR)/logs
VIEWER = openroad -no_init -no_splash -exit

include tools/tools.mk
include model/model.mk

RTL_FILES = $(RTL_DIR)/cal_pkg.sv \
  $(filter-out $(RTL_DIR)/cal_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/$(KIT)/*.sv))

export KIT GRADE LEVEL THREADS PLACE_SEED SDC BUILD_DIR FLOW_DIR KIT_DIR SYNTH_DIR RTL_FILES

COMMON = $(addprefix $(FLOW_DIR)/common/,init.tcl design.tcl scan.tcl ties.tcl spares.tcl report.tcl) \
  $(KIT_DIR)/settings.tcl $(KIT_DIR)/setup.tcl $(LAYOUT_STEPS)

.PHONY: synth floorplan global_place place cts global_route route final signoff release check check-exceptions \
  ci-place clean FORCE

synth: $(SYNTH_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.def
global_place: $(BUILD_DIR)/global_place.def
place: $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png
cts: $(BUILD_DIR)/cts.def
global_route: $(BUILD_DIR)/global_route.def
route: $(BUILD_DIR)/route.def
final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

# STAMPS
# A stamp holds the md5 of a stage's inputs and settings, and is rewritten only when that changes, so
# that a stage reruns for new content and not for the new dates of a fresh checkout.
# The new stamp takes the shell's process number, so that makes side by side never share it.
define stamp
	@mkdir -p $(@D); { md5sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(STAMP_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) $(KIT_DIR)/settings.tcl,$(TOOL_VERSIONS))

$(STAMP_DIR)/floorplan.md5: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$< $(SDC_FILES) $(COMMON) $(addprefix $(FLOW_DIR)/common/,floorplan.tcl pins.tcl regions.tcl) \
	  $(KIT_DIR)/floorplan.tcl,$(TOOL_VERSIONS) $(THREADS))

$(STAMP_DIR)/global_place.md5: $(BUILD_DIR)/floorplan.def FORCE
	$(call stamp,$(BUILD_DIR)/floorplan.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/global_place.tcl \
	  $(FLOW_DIR)/common/regions.tcl,$(TOOL_VERSIONS) $(THREADS) $(PLACE_SEED))

$(STAMP_DIR)/place.md5: $(BUILD_DIR)/global_place.def FORCE
	$(call stamp,$(BUILD_DIR)/global_place.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/place.tcl \
	  $(FLOW_DIR)/common/regions.tcl $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

$(STAMP_DIR)/cts.md5: $(BUILD_DIR)/place.def FORCE
	$(call stamp,$(BUILD_DIR)/place.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/regions.tcl $(KIT_DIR)/clock.tcl $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

$(STAMP_DIR)/global_route.md5: $(BUILD_DIR)/cts.def FORCE
	$(call stamp,$(BUILD_DIR)/cts.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/global_route.tcl \
	  $(FLOW_DIR)/common/regions.tcl $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

$(STAMP_DIR)/route.md5: $(BUILD_DIR)/global_route.def FORCE
	$(call stamp,$(BUILD_DIR)/global_route.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/route.tcl \
	  $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

$(STAMP_DIR)/final.md5: $(BUILD_DIR)/route.def FORCE
	$(call stamp,$(BUILD_DIR)/route.odb $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/final.tcl \
	  $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

# STAGES
$(SYNTH_DIR)/synth.v: $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; exit 1; }

$(BUILD_DIR)/%.def: $(STAMP_DIR)/%.md5
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) $(FLOW_DIR)/common/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || { tail -30 $(LOG_DIR)/$*.log; exit 1; }

# GDS
# The routed DEF is streamed with the kit's cell layouts, which stay instances of their own cells.
PYTHON ?= $(PYTHON_EXE)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SG13G2_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_VIEWS_asap7 = --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --gds $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_VIEWS_sg13g2 = --tech $(SG13G2_DIR)/sg13g2.lyt --map $(SG13G2_DIR)/sg13g2.map \
  --lef $(SG13G2_DIR)/lef/sg13g2_tech.lef $(SG13G2_DIR)/lef/sg13g2_stdcell.lef \
  --gds $(SG13G2_DIR)/gds/sg13g2_stdcell.gds

$(STAMP_DIR)/gds.md5: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$< scripts/gds_merge.py,$(GDS_VIEWS_$(KIT)))

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds.md5
	$(PYTHON) scripts/gds_merge.py --def $(BUILD_DIR)/final.def --top midleton_cal --output $@ $(GDS_VIEWS_$(KIT)) \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -30 $(LOG_DIR)/gds.log; exit 1; }

# PICTURES
$(STAMP_DIR)/picture_%.md5: $(BUILD_DIR)/%.def FORCE
	$(call stamp,$< $(FLOW_DIR)/common/picture.tcl $(KIT_DIR)/settings.tcl,)

$(BUILD_DIR)/%.png: $(STAMP_DIR)/picture_%.md5
	PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/common/picture.tcl \
	  > $(LOG_DIR)/picture_$*.log 2>&1 || { tail -30 $(LOG_DIR)/picture_$*.log; exit 1; }

# REGIONS AND CONGESTION
# The cells of the globally routed layout by placement region, and the same with the global route's edges
# over the adjusted capacity.
PICTURE_LEFS_asap7 = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_LEFS_sg13g2 = $(SG13G2_DIR)/lef/sg13g2_stdcell.lef
REGION_PICTURES = $(BUILD_DIR)/regions.png $(BUILD_DIR)/congestion.png

.PHONY: pictures
pictures: $(REGION_PICTURES) $(BUILD_DIR)/spares.png

$(REGION_PICTURES): $(BUILD_DIR)/global_route.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS_$(KIT)) --output $(BUILD_DIR)/regions.png
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS_$(KIT)) \
	  --congestion $(BUILD_DIR)/reports/global_route.congestion.rpt --output $(BUILD_DIR)/congestion.png

# Global routing of the same netlist on the global placements of other seeds, each in a folder of its own, with
# its edges over the adjusted capacity and its pictures. The flow's own placement is seed 1.
OTHER_SEEDS = 2 3 4

.PHONY: congestion-seeds
congestion-seeds:
	@for seed in $(OTHER_SEEDS); do \
	  $(MAKE) --no-print-directory BUILD_DIR=build/$(LEVEL)_seed$$seed PLACE_SEED=$$seed \
	    build/$(LEVEL)_seed$$seed/congestion.png > /dev/null || exit 1; \
	  printf '%s seed %s: %s gcell edges over the adjusted capacity\n' $(LEVEL) $$seed \
	    $$(grep -c '^violation type' build/$(LEVEL)_seed$$seed/reports/global_route.congestion.rpt); \
	done

# The final layout with each spare cell drawn large in white over the placed cells.
$(BUILD_DIR)/spares.png: $(BUILD_DIR)/final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS_$(KIT)) --mark '^spare_' --output $@

# BUDGETS
# Cell area of the final layout by class, and its power by class at the three load points, from the power
# check's own views and activity.
.PHONY: budgets
budgets: $(BUILD_DIR)/final.def $(POWER_REPORT)
	python3 scripts/area_budget.py $(addprefix --lef ,$(PICTURE_LEFS_$(KIT))) final=$(BUILD_DIR)/final.def \
	  > $(BUILD_DIR)/reports/area_budget.txt
	KIT_DIR=$(KIT_DIR) POWER_LAYOUT=$(POWER_DIR)/inputs/layout.def \
	  POWER_SPEF=$(if $(POWER_SPEF),$(POWER_DIR)/inputs/layout.spef) POWER_SDC=$(SDC) \
	  POWER_ACTIVITY_DIR=$(POWER_DIR)/activity POWER_BUDGET_REPORT=$(BUILD_DIR)/reports/power_budget.txt \
	  $(POWER_TOOL) scripts/power_budget.tcl > $(LOG_DIR)/power_budget.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/power_budget.log; exit 1; }
	@cat $(BUILD_DIR)/reports/area_budget.txt $(BUILD_DIR)/reports/power_budget.txt

# CLOCK SLEW
# The highest slew at a register's clock pin at each corner of the final layout, and its register.
.PHONY: clock-slew
clock-slew: $(BUILD_DIR)/final.def
	@rm -f $(BUILD_DIR)/reports/clock_slew.txt
	for corner in slow typical fast; do \
	  KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD_DIR) CORNER=$$corner SDC=$(SDC) $(VIEWER) scripts/clock_slew.tcl \
	    > $(LOG_DIR)/clock_slew_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/clock_slew_$$corner.log; exit 1; }; \
	  tail -1 $(LOG_DIR)/clock_slew_$$corner.log >> $(BUILD_DIR)/reports/clock_slew.txt; \
	done
	@cat $(BUILD_DIR)/reports/clock_slew.txt

# CHECKS
# The placed design fails on an unconstrained endpoint, a constraint that matches nothing, a supply pin
# without a net or a name that a cell and a net share.
check: $(BUILD_DIR)/place.def
	@awk '$$1 !~ /^#/ { print "$(LEVEL): " $$0; if ($$2 != 0) failed = 1 } END { exit failed }' \
	  $(BUILD_DIR)/reports/global_place.checks.txt $(BUILD_DIR)/reports/place.checks.txt

ci-place:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory $(level_shell_args) place check || exit 1; done

# COEFFICIENT READ
# The synthesized netlist keeps the coefficient read lane by lane: words of two lanes meet only as whole lane
# results (specification, Floorplan).
.PHONY: check-read-lanes
check-read-lanes: $(SYNTH_DIR)/synth.v
	@python3 checks/read_lanes.py --netlist $< --lef $(PICTURE_LEFS_$(KIT)) --package $(RTL_DIR)/cal_pkg.sv \
	  > $(LOG_DIR)/read_lanes.log 2>&1; status=$$?; sed 's/^/$(LEVEL): /' $(LOG_DIR)/read_lanes.log; exit $$status

# EXCEPTION REACH
# Each exception's endpoints, and no path between registers of one clock under any exception, on the final
# netlist in each mode. Like the other checks it reads the final layout as it stands and builds nothing.
REACH_DIR = $(BUILD_DIR)/reach
REACH_SPEF = $(firstword $(wildcard $(BUILD_DIR)/final_slow.spef) $(BUILD_DIR)/final.spef)

check-exceptions:
	@for file in $(BUILD_DIR)/final.v $(REACH_SPEF); do \
	  test -s $$file || { echo "$(LEVEL) exception reach: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(REACH_DIR)
	@status=0; for mode in func shift; do \
	  rm -f $(REACH_DIR)/$$mode.txt; \
	  KIT_DIR=$(KIT_DIR) REACH_NETLIST=$(BUILD_DIR)/final.v REACH_SPEF=$(REACH_SPEF) \
	    REACH_SDC=$(dir $(SDC))$$mode.sdc REACH_REPORT=$(REACH_DIR)/$$mode.txt \
	    sta -no_init -exit -threads $(THREADS) checks/exception_reach.tcl > $(REACH_DIR)/$$mode.log 2>&1 || status=1; \
	  tail -1 $(REACH_DIR)/$$mode.txt 2>/dev/null || echo "$(LEVEL) exception reach $$mode: FAIL, no report"; \
	done; exit $$status

# TIE WIRE
# The routed wire of every tie net of the final layout against the bound per tied pin. Only SG13G2 sets a
# bound, and the check fails on a kit without one.
.PHONY: check-ties
check-ties: $(BUILD_DIR)/final.def
	@mkdir -p $(BUILD_DIR)/reports
	@KIT=$(KIT) FINAL_DEF=$(BUILD_DIR)/final.def TIE_WIRE_REPORT=$(BUILD_DIR)/reports/tie_wire.txt \
	  $(VIEWER) checks/tie_wire.tcl > $(LOG_DIR)/tie_wire.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) tie wire' $(LOG_DIR)/tie_wire.log | sed 's/^/$(LEVEL): /' \
	  || echo "$(LEVEL) tie wire: FAIL, see $(LOG_DIR)/tie_wire.log"; exit $$status

# SPARE CELLS
# The spare groups of the final layout against the kit's plan: cells and masters, tied inputs and open
# outputs in the DEF and the netlist, placement in the core, and the reach from every register to a group.
SPARE_LEFS_asap7 = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(PICTURE_LEFS_asap7)
SPARE_LEFS_sg13g2 = $(SG13G2_DIR)/lef/sg13g2_tech.lef $(PICTURE_LEFS_sg13g2)

# A metal-only change names its change list here, and the spare cells that it connects are checked as the
# list connects them. The list has a block for each level.
SPARES_USED ?=

.PHONY: check-spares
check-spares: $(BUILD_DIR)/final.def
	@mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	@python3 checks/check_spares.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v \
	  --lef $(SPARE_LEFS_$(KIT)) --settings $(KIT_DIR)/settings.tcl --regions $(FLOW_DIR)/common/regions.tcl \
	  $(if $(GRADE),--grade $(GRADE)) $(if $(SPARES_USED),--used $(SPARES_USED) --level $(LEVEL) --levels $(LEVELS)) \
	  --report $(BUILD_DIR)/reports/spares.txt > $(LOG_DIR)/spares.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LOG_DIR)/spares.log | sed 's/^/$(LEVEL): /' \
	  || echo "$(LEVEL) spares: FAIL, see $(LOG_DIR)/spares.log"; exit $$status

# SIGN-OFF
# Every level to GDS with its hand-off views, and each ECO made on that layout with its own views, then the
# sign-off command on the level and each ECO, and the project's own checks of what the command does not measure,
# on every layout. The levels and their ECOs run side by side, and signoff fails if any of them fails. The
# hand-off runs the power and gating checks and fails on a figure over its limit. The stamps rebuild every stage
# whose inputs changed, and all of them in a clean checkout. make release passes --release to the sign-off
# command, except on an ECO with open items in signoff/pending, which --release fails by definition; there
# SIGNOFF OPEN exits 0 only when every failure is on the pending list.
# ECOS names the ECOs made on the current base layers, and is empty until a change is asked for as an ECO.
ECOS =
SIGNOFF_FLAGS ?=

# Sign-off runs side by side are bounded by memory as well as by cores: a run waits for one of SIGNOFF_SLOTS slots.
# One run peaked at 9.5 GB of resident memory on SG13G2 and less on ASAP7 (run record "Release 3.0"), so each slot
# gets SIGNOFF_RUN_GB with a quarter more in hand, out of the machine's memory less SIGNOFF_RESERVE_GB for the layouts
# and the project's own checks that run beside them. A machine of 47 GB gets three slots.
SIGNOFF_RUN_GB = 10
SIGNOFF_RESERVE_GB = 8
MEMORY_GB := $(shell awk '/^MemTotal:/ { print int($$2 / 1048576) }' /proc/meminfo)
SIGNOFF_SLOTS ?= $(shell echo $$(( ($(MEMORY_GB) - $(SIGNOFF_RESERVE_GB)) * 4 / (5 * $(SIGNOFF_RUN_GB)) )) | \
  awk '{ print ($$1 < 1) ? 1 : $$1 }')
signoff_in_slot = scripts/memory_slot.sh $(SIGNOFF_SLOTS) build/signoff/slots signoff run
LEVEL_CHECKS_asap7 = python3 checks/check_vt_share.py build/$(1)/final.def
LEVEL_CHECKS_sg13g2 = $(PYTHON_EXE) checks/check_topmetal2.py build/$(1)/final.gds && \
  $(MAKE) -j1 --no-print-directory KIT=sg13g2 check-ties

release: SIGNOFF_FLAGS = --release
release: signoff

signoff:
	@for eco in $(ECOS); do $(MAKE) --no-print-directory ECO=$$eco eco-sources || exit 1; done
	@$(MAKE) --no-print-directory --keep-going -j $(words $(LEVELS) $(LEVELS)) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  $(foreach level,$(LEVELS),signoff-base-$(level) signoff-eco-$(level)) || { echo "signoff failed"; exit 1; }
	@echo "signoff passed on $(LEVELS) and their ECOs"

# A level's layout and views come first, and its own sign-off and that of its ECOs then run side by side. Within
# each, make runs one step at a time, as the stages leave files that no rule names.
signoff-build-%:
	$(MAKE) -j1 --no-print-directory $(call level_args,$*) final handoff

signoff-base-%: signoff-build-%
	status=0; \
	$(signoff_in_slot) signoff/midleton_cal_$*.toml $(SIGNOFF_FLAGS) --out build/signoff/midleton_cal_$* || status=1; \
	for check in check-scan check-reset-x check-exceptions check-spares check-read-lanes; do \
	  $(MAKE) -j1 --no-print-directory $(call level_args,$*) $$check || status=1; \
	done; \
	$(call LEVEL_CHECKS_$(firstword $(subst _, ,$*)),$*) || status=1; \
	exit $$status

signoff-eco-%: signoff-build-%
	status=0; for eco in $(ECOS); do \
	  $(MAKE) -j1 --no-print-directory $(call level_args,$*) ECO=$$eco eco eco-handoff || exit 1; \
	  flags="$(SIGNOFF_FLAGS)"; grep -q "^midleton_cal_$*_$$eco:" signoff/pending && flags=; \
	  $(signoff_in_slot) signoff/midleton_cal_$*_$$eco.toml $$flags --out build/signoff/midleton_cal_$*_$$eco \
	    || status=1; \
	  $(MAKE) -j1 --no-print-directory $(call level_args,$*) ECO=$$eco eco-checks || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Stamps made by pattern rules are kept, so that their stage does not run again.
.PRECIOUS: $(STAMP_DIR)/picture_%.md5

include ci.mk
include handoff.mk
include eco.mk
