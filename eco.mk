# ECO
# A change asked for as an ECO leaves the released RTL, testbench and scripts as they are. Its RTL and bench
# changes are the patches eco/NAME_rtl.patch and eco/NAME_tb.patch, applied to copies under build/, and
# make ECO=NAME KIT=k eco takes the routed database of the release to a new final layout in build/k_NAME,
# with the file names of a base level so that the hand-off and the checks read it as they read the base.
# With no ECO named these rules are left out.
ECO ?=
ifneq ($(ECO),)
# An ECO starts from a released level's database, and a speed grade is not one.
ifneq ($(GRADE),)
$(error An ECO works on the released levels only, not on GRADE=$(GRADE))
endif
ifneq ($(filter $(KIT)_$(ECO),$(LEVELS)),)
$(error ECO=$(ECO) would build into the folder of level $(KIT)_$(ECO))
endif
ECO_PATCHES = eco/$(ECO)_rtl.patch $(wildcard eco/$(ECO)_tb.patch)
ECO_SOURCE_DIR = build/eco_$(ECO)
ECO_BUILD_DIR = build/$(KIT)_$(ECO)
ECO_STAMP_DIR = $(ECO_BUILD_DIR)/stamps
ECO_LOG_DIR = $(ECO_BUILD_DIR)/logs
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(RTL_FILES))
ECO_LAYOUT_ENV = BUILD_DIR=$(ECO_BUILD_DIR) ECO_RELEASE_DIR=$(BUILD_DIR)

.PHONY: eco eco-sources eco-handoff eco-checks

# The hand-off and the checks of the ECO run in a make of their own, on the ECO's folder, where these rules
# would name the same files as the base level's.
ifeq ($(BUILD_DIR),build/$(KIT))

eco: $(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.gds $(ECO_BUILD_DIR)/final.png

# PATCHED SOURCES
# The copies are made again whenever the RTL, the testbench or a patch changes.
eco-sources: $(ECO_SOURCE_DIR)/applied

$(ECO_SOURCE_DIR)/sources.md5: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*)) $(ECO_PATCHES),)

$(ECO_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/sources.md5
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $@
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE_DIR) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO_STAMP_DIR)/synth.md5: $(ECO_SOURCE_DIR)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) $(KIT_DIR)/settings.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD_DIR)/synth/synth.v: $(ECO_STAMP_DIR)/synth.md5
	@mkdir -p $(@D) $(ECO_LOG_DIR)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(ECO_LOG_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_LOG_DIR)/synth.log; exit 1; }

# NETLIST WITH THE RELEASED SCAN
$(ECO_STAMP_DIR)/netlist.md5: $(ECO_BUILD_DIR)/synth/synth.v $(BUILD_DIR)/final.def FORCE
	$(call stamp,$< $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.tsv $(COMMON) \
	  $(FLOW_DIR)/common/eco_netlist.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD_DIR)/synth_scan.v: $(ECO_STAMP_DIR)/netlist.md5
	$(ECO_LAYOUT_ENV) ECO_SYNTH_NETLIST=$(ECO_BUILD_DIR)/synth/synth.v ECO_SCAN_NETLIST=$@ \
	  $(LAYOUT) $(FLOW_DIR)/common/eco_netlist.tcl > $(ECO_LOG_DIR)/netlist.log 2>&1 \
	  || { tail -30 $(ECO_LOG_DIR)/netlist.log; exit 1; }

# ECO ON THE ROUTED RELEASE DATABASE
$(ECO_STAMP_DIR)/route.md5: $(ECO_BUILD_DIR)/synth_scan.v FORCE
	$(call stamp,$< $(BUILD_DIR)/final.def $(BUILD_DIR)/scan_chains.tsv $(SDC_FILES) $(COMMON) \
	  $(FLOW_DIR)/common/eco_layout.tcl $(FLOW_DIR)/common/regions.tcl $(KIT_DIR)/eco.tcl $(ECO_STEPS),$(TOOL_VERSIONS) $(THREADS))

$(ECO_BUILD_DIR)/route.def: $(ECO_STAMP_DIR)/route.md5
	$(ECO_LAYOUT_ENV) ECO_SCAN_NETLIST=$(ECO_BUILD_DIR)/synth_scan.v \
	  $(LAYOUT) $(FLOW_DIR)/common/eco_layout.tcl > $(ECO_LOG_DIR)/route.log 2>&1 \
	  || { tail -30 $(ECO_LOG_DIR)/route.log; exit 1; }

# FINAL VIEWS
# The base level's final stage reads the ECO's routed database as its own.
$(ECO_STAMP_DIR)/final.md5: $(ECO_BUILD_DIR)/route.def FORCE
	$(call stamp,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/common/final.tcl $(KIT_DIR)/eco.tcl,$(TOOL_VERSIONS) $(THREADS))

$(ECO_BUILD_DIR)/final.def: $(ECO_STAMP_DIR)/final.md5
	BUILD_DIR=$(ECO_BUILD_DIR) $(LAYOUT) $(FLOW_DIR)/common/final.tcl > $(ECO_LOG_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_LOG_DIR)/final.log; exit 1; }

$(ECO_STAMP_DIR)/gds.md5: $(ECO_BUILD_DIR)/final.def FORCE
	$(call stamp,$< scripts/gds_merge.py,$(GDS_VIEWS_$(KIT)))

$(ECO_BUILD_DIR)/final.gds: $(ECO_STAMP_DIR)/gds.md5
	$(PYTHON) scripts/gds_merge.py --def $(ECO_BUILD_DIR)/final.def --top midleton_cal --output $@ $(GDS_VIEWS_$(KIT)) \
	  > $(ECO_LOG_DIR)/gds.log 2>&1 || { tail -30 $(ECO_LOG_DIR)/gds.log; exit 1; }

$(ECO_STAMP_DIR)/picture_final.md5: $(ECO_BUILD_DIR)/final.def FORCE
	$(call stamp,$< $(FLOW_DIR)/common/picture.tcl $(KIT_DIR)/settings.tcl,)

$(ECO_BUILD_DIR)/final.png: $(ECO_STAMP_DIR)/picture_final.md5
	PICTURE_DEF=$(ECO_BUILD_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) \
	  $(FLOW_DIR)/common/picture.tcl > $(ECO_LOG_DIR)/picture_final.log 2>&1 \
	  || { tail -30 $(ECO_LOG_DIR)/picture_final.log; exit 1; }

# HAND-OFF AND CHECKS OF THE ECO LAYOUT
# The base level's targets run on the ECO's folder with the patched RTL, and like them build no layout. The
# power file names the stamps of both the release layout and the ECO. make handoff writes the views of both
# layouts, and those of the ECO are the hand-off of the release.
ECO_MAKE = $(MAKE) --no-print-directory KIT=$(KIT) BUILD_DIR=$(ECO_BUILD_DIR) RTL_DIR=$(ECO_SOURCE_DIR)/rtl \
  HANDOFF_LAYOUT_STAMPS="$(HANDOFF_LAYOUT_STAMPS) $(addprefix $(ECO_STAMP_DIR)/,synth.md5 netlist.md5 route.md5 \
  final.md5 gds.md5)"

eco-handoff:
	$(ECO_MAKE) handoff

eco-checks:
	status=0; for check in check-scan check-reset-x check-exceptions; do \
	  $(ECO_MAKE) $$check || status=1; done; exit $$status

handoff: eco-handoff

endif
endif
