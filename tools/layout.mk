# LAYOUT SETTINGS
LAYOUT_DIR ?= build/btag
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/btag.v
LAYOUT_SDC ?= constraints/btag_flow.sdc
LAYOUT_THREADS ?= 4
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_KIT := $(SRAMS:%=$(LAYOUT_DIR)/kit/%.lef) $(SRAMS:%=$(LAYOUT_DIR)/kit/%_TT_1p8V_25C.lib) \
	$(LAYOUT_DIR)/kit/sky130_fd_sc_hd.lef
LAYOUT_ENV := BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON)

# HOOKS
# The router's own repairs and checks, which the flow sources at these points.
LAYOUT_ENV += PLACE_REPORT_TCL=tools/hooks/place_report.tcl POST_DETAIL_ROUTE_TCL=tools/hooks/route_repair.tcl \
	WIRING_CHECK_TCL=tools/hooks/wiring_check.tcl ESTIMATE_RULES_TCL=tools/hooks/estimate_rules.tcl \
	FILL_CHECK_TCL=tools/hooks/fill_check.tcl

# The placer's seed is an option of its own, so the run repeats exactly.
LAYOUT_ENV += GLOBAL_PLACEMENT_ARGS="-random_seed 1"

# The router's result depends on its thread count, so it is pinned apart
# from THREADS.
ROUTE_THREADS ?= 8
LAYOUT_ENV += ROUTE_THREADS=$(ROUTE_THREADS)

# The tree builder takes the slew aim at the clock pins, the skew bound and
# the skew that it may spend on setup as options of its own. A balanced tree
# without useful skew missed setup by 0.5 ns after routing.
CTS_ARGS ?= -max_slew 0.18 -max_skew 0.5 -useful_skew 0.3
LAYOUT_ENV += CTS_ARGS="$(CTS_ARGS)"

# Each stage logs its run time and peak memory beside its database.
define layout_stage
	mkdir -p $(LAYOUT_DIR)/$(1)
	$(LAYOUT_ENV) /usr/bin/time -f 'stage $(1): %e s, %M kB' -o $(LAYOUT_DIR)/$(1)/time.txt \
		$(LAYPNR) -exit flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
		|| (tail -40 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1)
	cat $(LAYOUT_DIR)/$(1)/time.txt
endef

define layout_view
	mkdir -p $(LAYOUT_DIR)/views
	$(LAYOUT_ENV) SDC_FILE=constraints/$(if $(filter shift,$(1)),shift,func).sdc VIEW=$(1) \
		/usr/bin/time -f 'view $(1): %e s, %M kB' -o $(LAYOUT_DIR)/views/time_$(1).txt \
		$(LAYPNR) -exit flow/views.tcl > $(LAYOUT_DIR)/views/$(1).log 2>&1 \
		|| (tail -40 $(LAYOUT_DIR)/views/$(1).log; exit 1)
	cat $(LAYOUT_DIR)/views/time_$(1).txt
endef

VIEW_CORNER_ss_100C_1v60 := slow
VIEW_CORNER_tt_025C_1v80 := typical
VIEW_CORNER_ff_n40C_1v95 := fast

.PHONY: floorplan scan_swap pdn scan_stitch place place_report place_picture fpcheck \
	cts global_route route finish gds views route_picture layout

# RUN-TIME MEMORY VIEWS
# The copies drop the 0.04 ns pin limit that no cell meets (the constraints
# set their own) and give every input an antenna gate area, which the kit's
# LEF lacks.
$(LAYOUT_DIR)/kit/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib scripts/sram_liberty.py
	$(PYTHON) scripts/sram_liberty.py $< $@

# The kit's cell LEF also gives the diode's pin a gate area, which the views
# that sign-off reads do not, and which makes antenna ratios look smaller.
$(LAYOUT_DIR)/kit/sky130_fd_sc_hd.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	mkdir -p $(@D)
	awk '/^MACRO / { diode = ($$2 == "sky130_fd_sc_hd__diode_2") } !(diode && /ANTENNAGATEAREA/)' $< > $@

$(LAYOUT_DIR)/kit/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# STAGES
floorplan: $(LAYOUT_DIR)/floorplan/btag.odb
$(LAYOUT_DIR)/floorplan/btag.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_KIT) flow/load.tcl flow/floorplan.tcl
	$(call layout_stage,floorplan,floorplan)

scan_swap: $(LAYOUT_DIR)/scan_swap/btag.odb
$(LAYOUT_DIR)/scan_swap/btag.odb: $(LAYOUT_DIR)/floorplan/btag.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,scan_swap)

pdn: $(LAYOUT_DIR)/pdn/btag.odb
$(LAYOUT_DIR)/pdn/btag.odb: $(LAYOUT_DIR)/scan_swap/btag.odb flow/pdn.tcl
	$(call layout_stage,pdn,pdn)

scan_stitch: $(LAYOUT_DIR)/scan_stitch/btag.odb
$(LAYOUT_DIR)/scan_stitch/btag.odb: $(LAYOUT_DIR)/pdn/btag.odb flow/scan_stitch.tcl flow/scan_rules.tcl \
		flow/cluster_regions.tcl flow/band_region.tcl
	$(call layout_stage,scan_stitch,scan_stitch)

place: $(LAYOUT_DIR)/place/btag.odb
$(LAYOUT_DIR)/place/btag.odb: $(LAYOUT_DIR)/scan_stitch/btag.odb flow/place.tcl flow/reset_tree.tcl
	$(call layout_stage,place,place)

cts: $(LAYOUT_DIR)/cts/btag.odb
$(LAYOUT_DIR)/cts/btag.odb: $(LAYOUT_DIR)/place/btag.odb $(LAYOUT_SDC) flow/cts.tcl flow/gate_split.tcl flow/report.tcl \
		tools/hooks/estimate_rules.tcl
	$(call layout_stage,cts,cts)

global_route: $(LAYOUT_DIR)/global_route/btag.odb
$(LAYOUT_DIR)/global_route/btag.odb: $(LAYOUT_DIR)/cts/btag.odb flow/global_route.tcl flow/report.tcl \
		tools/hooks/estimate_rules.tcl
	$(call layout_stage,global_route,global_route)

route: $(LAYOUT_DIR)/route/btag.odb
$(LAYOUT_DIR)/route/btag.odb: $(LAYOUT_DIR)/global_route/btag.odb flow/route.tcl flow/report.tcl \
		tools/hooks/route_repair.tcl tools/hooks/wiring_check.tcl
	$(call layout_stage,route,route)

# The final database, DEF and netlists go to final/, beside the GDS. The
# repair of the routed layout (fix/) comes before it.
finish: $(LAYOUT_DIR)/final/btag.odb
$(LAYOUT_DIR)/final/btag.odb: $(LAYOUT_DIR)/fix/final/btag.odb flow/finish.tcl tools/hooks/wiring_check.tcl \
		tools/hooks/fill_check.tcl
	$(call layout_stage,final,finish)

# The open tool streams the GDS with the kit's layouts of cells and memories.
# The reader takes relative LEF paths from the DEF's folder, so every path
# is made absolute: with build/ given relatively, it found no memory LEF
# and made dummy macros (the clean-clone run of 6ff0b58).
GDS_LEFS := $(abspath $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(LAYOUT_DIR)/kit/%.lef))
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_KIT)/gds/%.gds)
gds: $(LAYOUT_DIR)/final/btag.gds
$(LAYOUT_DIR)/final/btag.gds: $(LAYOUT_DIR)/final/btag.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(LAYOUT_DIR)/final/btag.def -rd gds=$@ \
		-rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(LAYOUT_DIR)/final/gds.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/final/gds.log; rm -f $@; exit 1)
	grep '^stream_gds' $(LAYOUT_DIR)/final/gds.log

# HAND-OFF VIEWS
# The constraints of the views are those of operation. Each corner's model
# comes from a session of its own.
VIEW_CORNERS := slow typical fast
VIEW_LIBRARY_slow := ss_100C_1v60
VIEW_LIBRARY_typical := tt_025C_1v80
VIEW_LIBRARY_fast := ff_n40C_1v95
VIEW_FILES := $(LAYOUT_DIR)/views/btag.lef $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views/btag_$(VIEW_LIBRARY_$(corner)).lib) \
	$(LAYOUT_DIR)/views/btag_shift.sdc
views: $(VIEW_FILES)

$(LAYOUT_DIR)/views/btag.lef: $(LAYOUT_DIR)/final/btag.odb flow/views.tcl constraints/func.sdc constraints/btag_common.sdc
	$(call layout_view,abstract)

$(LAYOUT_DIR)/views/btag_shift.sdc: $(LAYOUT_DIR)/final/btag.odb flow/views.tcl constraints/shift.sdc constraints/btag_common.sdc
	$(call layout_view,shift)

$(LAYOUT_DIR)/views/btag_%.lib: $(LAYOUT_DIR)/views/btag.lef
	$(call layout_view,$(VIEW_CORNER_$*))

place_report: $(LAYOUT_DIR)/place/report.txt
$(LAYOUT_DIR)/place/report.txt: $(LAYOUT_DIR)/place/btag.odb flow/report_place.tcl scripts/banned_cells.py \
		tools/hooks/place_report.tcl
	$(call layout_stage,place_report,report_place)

# The router draws no pictures, so the open tool renders the placed DEF.
place_picture: $(LAYOUT_DIR)/place/btag.png
$(LAYOUT_DIR)/place/btag.png: $(LAYOUT_DIR)/place/btag.odb flow/picture.tcl
	BUILD_DIR=$(LAYOUT_DIR) STAGE=place QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/place/picture.log; exit 1)

route_picture: $(LAYOUT_DIR)/final/btag.png
$(LAYOUT_DIR)/final/btag.png: $(LAYOUT_DIR)/final/btag.odb flow/picture.tcl
	BUILD_DIR=$(LAYOUT_DIR) STAGE=final WIDTH=900 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/final/picture.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/final/picture.log; exit 1)

# ROUTED LAYOUT
layout: gds views route_picture

fpcheck: $(LAYOUT_DIR)/place/btag.odb scripts/fpcheck.py
	$(PYTHON) scripts/fpcheck.py --def $(LAYOUT_DIR)/place/btag.def --flow flow --pending signoff/pending \
		--lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
		$(SRAMS:%=--lef $(LAYOUT_DIR)/kit/%.lef)
