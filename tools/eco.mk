# KIT RELEASE
# The release's files are written from the installed kit into the build
# folder and never committed.
ECO_DIR := $(BUILD_DIR)/eco
RELEASE_DIR := $(ECO_DIR)/kit
RELEASE_FILES := $(RELEASE_DIR)/corners.tcl
ECO_ENV := BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	ECO_HOOKS=tools/hooks/eco.tcl ECO_KIT=$(RELEASE_DIR) ECO_DIR=$(ECO_DIR) ECO_FINISH=1 ECO_KEEP_CLOCKS=1

.PHONY: release release_timing rules_sample eco eco_banned eco_changes eco_checks

release: $(RELEASE_FILES)
$(RELEASE_FILES): scripts/kit_release.py $(SRAM_LIBS)
	$(PYTHON) scripts/kit_release.py $(RELEASE_DIR) --sram-libs $(LAYOUT_DIR)/kit

# PARASITICS
# OpenROAD extracts each layout from its DEF with the corner file's rules
# (the release's, unless a third argument names another folder), as
# sign-off does; laypnr's own extraction read up to 12% apart from it on
# single nets.
define eco_extract
	mkdir -p $(dir $(2))
	BUILD_DIR=$(BUILD_DIR) ECO_KIT=$(or $(3),$(RELEASE_DIR)) EXTRACT_DEF=$(1) EXTRACT_OUT=$(2) \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit eco/extract.tcl > $(2)_extract.log 2>&1 \
		|| (tail -20 $(2)_extract.log; exit 1)
endef

define eco_timing
	$(ECO_ENV) TIMING_DB=$(1) TIMING_PARASITICS=$(2) TIMING_REPORT=$(3) \
		$(LAYPNR) -exit eco/timing.tcl > $(basename $(3)).log 2>&1 \
		|| (tail -30 $(basename $(3)).log; exit 1)
	cat $(3)
endef

ECO_SCRIPTS := eco/load.tcl eco/report.tcl eco/changes.tcl eco/eco.tcl tools/hooks/eco.tcl flow/chain_ends.tcl flow/scan_rules.tcl

# TIMING UNDER THE RELEASE
# Any routed database of the flow that has its DEF beside it can be timed
# with the release's capacitance: RELEASE_LAYOUT names the database,
# RELEASE_TIMING the folder for the figures.
RELEASE_LAYOUT ?= $(BUILD_DIR)/final/btag.odb
RELEASE_TIMING ?= $(ECO_DIR)/timing_$(notdir $(patsubst %/,%,$(dir $(RELEASE_LAYOUT))))
release_timing: $(RELEASE_FILES) $(RELEASE_LAYOUT) eco/extract.tcl eco/load.tcl eco/report.tcl eco/timing.tcl
	$(call eco_extract,$(RELEASE_LAYOUT:.odb=.def),$(RELEASE_TIMING)/btag)
	$(call eco_timing,$(RELEASE_LAYOUT),$(RELEASE_TIMING)/btag,$(RELEASE_TIMING)/timing.txt)

# ECO STAGE
# The stage reads the frozen routed database and writes only under eco/, so
# the frozen flow's results stay as make built them. It runs in two rounds,
# each on the wires extracted after the one before.
eco: $(ECO_DIR)/final/timing.txt $(ECO_DIR)/final/btag.gds

$(ECO_DIR)/before/btag_slow.spef: $(BUILD_DIR)/final/btag.odb $(RELEASE_FILES) eco/extract.tcl
	$(call eco_extract,$(BUILD_DIR)/final/btag.def,$(ECO_DIR)/before/btag)

$(ECO_DIR)/before/timing.txt: $(ECO_DIR)/before/btag_slow.spef eco/timing.tcl eco/load.tcl eco/report.tcl
	$(call eco_timing,$(BUILD_DIR)/final/btag.odb,$(ECO_DIR)/before/btag,$@)

$(ECO_DIR)/round1/btag.odb: $(BUILD_DIR)/final/btag.odb $(ECO_DIR)/before/timing.txt $(LAYOUT_SDC) $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_INPUT=$(BUILD_DIR)/final/btag.odb ECO_PARASITICS=$(ECO_DIR)/before/btag ECO_ROUND=round1 \
		/usr/bin/time -f 'eco round1: %e s, %M kB' -o $(ECO_DIR)/round1_time.txt \
		$(LAYPNR) -exit eco/eco.tcl > $(ECO_DIR)/round1.log 2>&1 \
		|| (tail -40 $(ECO_DIR)/round1.log; exit 1)
	grep -E '^eco:' $(ECO_DIR)/round1.log
	cat $(ECO_DIR)/round1_time.txt

$(ECO_DIR)/round1/btag_slow.spef: $(ECO_DIR)/round1/btag.odb eco/extract.tcl
	$(call eco_extract,$(ECO_DIR)/round1/btag.def,$(ECO_DIR)/round1/btag)

$(ECO_DIR)/final/btag.odb: $(ECO_DIR)/round1/btag_slow.spef
	$(ECO_ENV) ECO_INPUT=$(ECO_DIR)/round1/btag.odb ECO_PARASITICS=$(ECO_DIR)/round1/btag ECO_ROUND=final \
		/usr/bin/time -f 'eco final: %e s, %M kB' -o $(ECO_DIR)/final_time.txt \
		$(LAYPNR) -exit eco/eco.tcl > $(ECO_DIR)/final.log 2>&1 \
		|| (tail -40 $(ECO_DIR)/final.log; exit 1)
	grep -E '^eco:' $(ECO_DIR)/final.log
	cat $(ECO_DIR)/final_time.txt

$(ECO_DIR)/final/btag.def $(ECO_DIR)/final/btag.v: $(ECO_DIR)/final/btag.odb ;

$(ECO_DIR)/final/btag_slow.spef: $(ECO_DIR)/final/btag.odb eco/extract.tcl
	$(call eco_extract,$(ECO_DIR)/final/btag.def,$(ECO_DIR)/final/btag)

$(ECO_DIR)/final/timing.txt: $(ECO_DIR)/final/btag_slow.spef eco/timing.tcl
	$(call eco_timing,$(ECO_DIR)/final/btag.odb,$(ECO_DIR)/final/btag,$@)

$(ECO_DIR)/final/btag.gds: $(ECO_DIR)/final/btag.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(ECO_DIR)/final/btag.def -rd gds=$@ \
		-rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(ECO_DIR)/final/gds.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/final/gds.log; rm -f $@; exit 1)
	grep '^stream_gds' $(ECO_DIR)/final/gds.log

# ECO TARGETS
# No instance of a banned cell may remain, in the DEF or in the netlist,
# and the changed instances must stay within the budget.
eco_banned: $(ECO_DIR)/final/btag.odb $(RELEASE_FILES) scripts/banned_cells.py
	$(PYTHON) scripts/banned_cells.py --banned $(RELEASE_DIR)/banned.txt $(ECO_DIR)/final/btag.def
	$(PYTHON) scripts/banned_cells.py --banned $(RELEASE_DIR)/banned.txt $(ECO_DIR)/final/btag.v

eco_changes: $(ECO_DIR)/final/btag.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py --report $(ECO_DIR)/changes.txt $(BUILD_DIR)/final/btag.def $(ECO_DIR)/final/btag.def

eco_checks: rules_sample eco_banned eco_changes

# SCALED RULES ON SAMPLE NETS
# Two met2 wires must gain exactly 12% of capacitance and a met5 wire none,
# with every resistance unchanged.
rules_sample: $(RELEASE_FILES) scripts/rules_sample.tcl tests/cases/rc_sample.def
	SAMPLE_OUT=$(ECO_DIR)/rules_sample RELEASE_DIR=$(RELEASE_DIR) \
		$(LAYPNR) -exit scripts/rules_sample.tcl > $(ECO_DIR)/rules_sample.log 2>&1 \
		|| (grep -E '^rules_sample|rror' $(ECO_DIR)/rules_sample.log; exit 1)
	grep '^rules_sample' $(ECO_DIR)/rules_sample.log

# HAND-OFF VIEWS
# The frozen design's views, written from the ECO's database, with each
# corner's parasitics extracted by the release's rules.
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_FILES := $(ECO_VIEW_DIR)/btag.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/btag_$(VIEW_LIBRARY_$(corner)).lib) \
	$(ECO_VIEW_DIR)/btag_shift.sdc

define eco_view
	mkdir -p $(ECO_VIEW_DIR)
	$(LAYOUT_ENV) SDC_FILE=constraints/$(if $(filter shift,$(1)),shift,func).sdc VIEW=$(1) VIEW_DB=$(ECO_DIR)/final/btag.odb \
		VIEW_DIR=$(ECO_VIEW_DIR) VIEW_RULES_DIR=$(RELEASE_DIR) \
		$(LAYPNR) -exit flow/views.tcl > $(ECO_VIEW_DIR)/$(1).log 2>&1 \
		|| (tail -40 $(ECO_VIEW_DIR)/$(1).log; exit 1)
endef

.PHONY: eco_views
eco_views: $(ECO_VIEW_FILES)

$(ECO_VIEW_DIR)/btag.lef: $(ECO_DIR)/final/btag.odb flow/views.tcl constraints/func.sdc constraints/btag_common.sdc
	$(call eco_view,abstract)

$(ECO_VIEW_DIR)/btag_shift.sdc: $(ECO_DIR)/final/btag.odb flow/views.tcl constraints/shift.sdc constraints/btag_common.sdc
	$(call eco_view,shift)

$(ECO_VIEW_DIR)/btag_%.lib: $(ECO_VIEW_DIR)/btag.lef $(RELEASE_FILES)
	$(call eco_view,$(VIEW_CORNER_$*))

# FROZEN DESIGN REPAIR
# The routed layout gets the same two rounds of repair as the ECO, on the
# installed kit's corners with nothing banned, before the flow's finishing
# stage fills it. laypnr's post-route repair leaves slew misses on nets that
# detour round the crowded channels.
FIX_DIR := $(BUILD_DIR)/fix
FIX_KIT := $(FIX_DIR)/kit
FIX_ENV := BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	ECO_HOOKS=tools/hooks/eco.tcl ECO_KIT=$(FIX_KIT) ECO_DIR=$(FIX_DIR) ECO_FINISH=0 ECO_KEEP_CLOCKS=0

.PHONY: fix
fix: $(FIX_DIR)/final/btag.odb

$(FIX_KIT)/corners.tcl: scripts/kit_release.py $(SRAM_LIBS)
	$(PYTHON) scripts/kit_release.py $(FIX_KIT) --sram-libs $(LAYOUT_DIR)/kit --installed

$(BUILD_DIR)/route/btag.def: $(BUILD_DIR)/route/btag.odb
	echo 'write_def $@' | $(LAYPNR) -no_init -db $< -exit /dev/stdin > $(@D)/def.log 2>&1 \
		|| (tail -20 $(@D)/def.log; exit 1)

$(FIX_DIR)/before/btag_slow.spef: $(BUILD_DIR)/route/btag.def $(FIX_KIT)/corners.tcl eco/extract.tcl
	$(call eco_extract,$(BUILD_DIR)/route/btag.def,$(FIX_DIR)/before/btag,$(FIX_KIT))

$(FIX_DIR)/round1/btag.odb: $(BUILD_DIR)/route/btag.odb $(FIX_DIR)/before/btag_slow.spef $(LAYOUT_SDC) $(ECO_SCRIPTS)
	$(FIX_ENV) ECO_INPUT=$(BUILD_DIR)/route/btag.odb ECO_PARASITICS=$(FIX_DIR)/before/btag ECO_ROUND=round1 \
		/usr/bin/time -f 'fix round1: %e s, %M kB' -o $(FIX_DIR)/round1_time.txt \
		$(LAYPNR) -exit eco/eco.tcl > $(FIX_DIR)/round1.log 2>&1 \
		|| (tail -40 $(FIX_DIR)/round1.log; exit 1)
	grep -E '^eco:' $(FIX_DIR)/round1.log
	cat $(FIX_DIR)/round1_time.txt

$(FIX_DIR)/round1/btag_slow.spef: $(FIX_DIR)/round1/btag.odb eco/extract.tcl
	$(call eco_extract,$(FIX_DIR)/round1/btag.def,$(FIX_DIR)/round1/btag,$(FIX_KIT))

$(FIX_DIR)/final/btag.odb: $(FIX_DIR)/round1/btag_slow.spef
	$(FIX_ENV) ECO_INPUT=$(FIX_DIR)/round1/btag.odb ECO_PARASITICS=$(FIX_DIR)/round1/btag ECO_ROUND=final \
		/usr/bin/time -f 'fix final: %e s, %M kB' -o $(FIX_DIR)/final_time.txt \
		$(LAYPNR) -exit eco/eco.tcl > $(FIX_DIR)/final.log 2>&1 \
		|| (tail -40 $(FIX_DIR)/final.log; exit 1)
	grep -E '^eco:' $(FIX_DIR)/final.log
	cat $(FIX_DIR)/final_time.txt

# The repaired layout, and the final one after fill, are extracted as the
# rounds are, for the timing that the CI and make slack judge.
$(FIX_DIR)/final/btag.def: $(FIX_DIR)/final/btag.odb ;

$(FIX_DIR)/final/btag_slow.spef: $(FIX_DIR)/final/btag.odb $(FIX_KIT)/corners.tcl eco/extract.tcl
	$(call eco_extract,$(FIX_DIR)/final/btag.def,$(FIX_DIR)/final/btag,$(FIX_KIT))

$(BUILD_DIR)/final/btag_slow.spef: $(BUILD_DIR)/final/btag.odb $(FIX_KIT)/corners.tcl eco/extract.tcl
	$(call eco_extract,$(BUILD_DIR)/final/btag.def,$(BUILD_DIR)/final/btag,$(FIX_KIT))

$(FIX_DIR)/final/btag_fast.spef: $(FIX_DIR)/final/btag_slow.spef ;
$(BUILD_DIR)/final/btag_fast.spef: $(BUILD_DIR)/final/btag_slow.spef ;
