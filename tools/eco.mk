# KIT RELEASE
# The release's files are written from the installed kit into the build
# folder and never committed.
ECO_DIR := $(BUILD_DIR)/eco
RELEASE_DIR := $(ECO_DIR)/kit
RELEASE_FILES := $(RELEASE_DIR)/corners.tcl
ECO_ENV := BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) ECO_HOOKS=tools/hooks/eco.tcl

.PHONY: release release_timing rules_sample eco eco_banned eco_changes eco_checks

release: $(RELEASE_FILES)
$(RELEASE_FILES): scripts/kit_release.py $(SRAM_LIBS)
	$(PYTHON) scripts/kit_release.py $(RELEASE_DIR) --sram-libs $(LAYOUT_DIR)/kit

# TIMING UNDER THE RELEASE
# Any routed database of the flow can be timed with the release's
# capacitance: RELEASE_LAYOUT names it, RELEASE_TIMING the folder for the
# figures.
RELEASE_LAYOUT ?= $(BUILD_DIR)/final/btag.odb
RELEASE_TIMING ?= $(ECO_DIR)/timing_$(notdir $(patsubst %/,%,$(dir $(RELEASE_LAYOUT))))
release_timing: $(RELEASE_FILES) $(RELEASE_LAYOUT) eco/load.tcl eco/report.tcl eco/timing.tcl
	mkdir -p $(RELEASE_TIMING)
	$(ECO_ENV) TIMING_DB=$(RELEASE_LAYOUT) TIMING_OUT=$(RELEASE_TIMING) \
		$(LAYPNR) -exit eco/timing.tcl > $(RELEASE_TIMING)/timing.log 2>&1 \
		|| (tail -30 $(RELEASE_TIMING)/timing.log; exit 1)
	cat $(RELEASE_TIMING)/timing.txt

# ECO STAGE
# The stage reads the frozen routed database and writes only under eco/, so
# the frozen flow's results stay as make built them.
eco: $(ECO_DIR)/final/btag.odb $(ECO_DIR)/final/btag.gds

$(ECO_DIR)/final/btag.odb: $(BUILD_DIR)/final/btag.odb $(RELEASE_FILES) $(LAYOUT_SDC) \
		eco/load.tcl eco/report.tcl eco/changes.tcl eco/eco.tcl tools/hooks/eco.tcl
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_INPUT=$(BUILD_DIR)/final/btag.odb \
		/usr/bin/time -f 'stage eco: %e s, %M kB' -o $(ECO_DIR)/time.txt \
		$(LAYPNR) -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| (tail -40 $(ECO_DIR)/eco.log; exit 1)
	grep -E '^(eco|release_timing):' $(ECO_DIR)/eco.log
	cat $(ECO_DIR)/time.txt

$(ECO_DIR)/final/btag.def $(ECO_DIR)/final/btag.v: $(ECO_DIR)/final/btag.odb ;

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
