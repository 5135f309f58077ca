# PROJECT CHECKS
# CHECK_STAGE names the layout stage that is judged, such as place before
# the layout is routed. Its stage writes the DEF beside the database, so the
# checks wait for the database. A check leaves its pass file only when the
# last line of its log says PASS.
POPPY ?= poppy
CHECK_STAGE ?= final
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_DEF := $(BUILD_DIR)/$(CHECK_STAGE)/btag.def
CHECK_LAYOUT ?= $(BUILD_DIR)/$(CHECK_STAGE)/btag.odb
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE)/btag.v
CHAINS_REPORT := $(BUILD_DIR)/scan_stitch/chains.txt
CHAINS_LAYOUT ?= $(BUILD_DIR)/scan_stitch/btag.odb
CLOCK_PARASITICS ?= extracted

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(SRAMS:%=tb/models/%.v)
SRAM_LEFS := $(SRAMS:%=$(LAYOUT_DIR)/kit/%.lef)
GATE_SIM := $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS)

.PHONY: checks scan_shift four_state four_state_netlist run_edge clock_tree layout_targets layout_banned supply slack antenna

checks: scan_shift four_state four_state_netlist run_edge clock_tree layout_targets layout_banned fpcheck

# LAYOUT NETLIST
$(CHECK_NETLIST): $(CHECK_LAYOUT) $(CHECK_DEF) scripts/write_netlist.tcl $(SRAM_LEFS)
	mkdir -p $(@D)
	NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ NETLIST_LEFS="$(SRAM_LEFS)" \
		$(LAYPNR) -exit scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| (tail -20 $(@D)/netlist.log; rm -f $@; exit 1)

# SCAN SHIFT
# The chain lengths come from the report that the stitching stage writes
# beside its database, and the netlist of the judged stage must shift each
# pattern bit out after exactly that many edges.
scan_shift: $(CHECK_DIR)/$(CHECK_STAGE)/scan_shift.pass
$(CHECK_DIR)/$(CHECK_STAGE)/scan_shift.pass: $(CHECK_NETLIST) $(CHAINS_LAYOUT) scripts/scan_lengths.py tb/scan_shift_tb.sv $(SRAM_MODELS)
	rm -f $@
	$(PYTHON) scripts/scan_lengths.py $(CHAINS_REPORT) > $(@D)/scan_lengths.f
	$(GATE_SIM) --top scan_shift_tb -f $(@D)/scan_lengths.f tb/scan_shift_tb.sv $(CHECK_NETLIST) $(SRAM_MODELS) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(@D)/scan_shift.log 2>&1 \
		|| (grep -v warning $(@D)/scan_shift.log | tail -30; exit 1)
	grep -E '^(chain [0-9]|SCAN SHIFT)' $(@D)/scan_shift.log
	grep -v warning $(@D)/scan_shift.log | tail -1 | grep -q '^SCAN SHIFT PASS'
	touch $@

# FOUR-STATE RESET
# The simulator starts every register and memory word unknown. The RTL run
# takes the kit's clock gate model; the netlist run takes every cell's.
four_state: $(CHECK_DIR)/rtl/four_state.pass
$(CHECK_DIR)/rtl/four_state.pass: $(RTL) tb/four_state_tb.sv $(SRAM_MODELS)
	mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --top four_state_tb tb/four_state_tb.sv $(RTL) $(SRAM_MODELS) \
		-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(@D)/four_state.log 2>&1 \
		|| (grep -v warning $(@D)/four_state.log | tail -30; exit 1)
	grep -v warning $(@D)/four_state.log | grep -A20 '^core outputs judged'
	grep -v warning $(@D)/four_state.log | tail -1 | grep -q '^FOUR STATE PASS'
	touch $@

four_state_netlist: $(CHECK_DIR)/$(CHECK_STAGE)/four_state.pass
$(CHECK_DIR)/$(CHECK_STAGE)/four_state.pass: $(CHECK_NETLIST) tb/four_state_tb.sv $(SRAM_MODELS)
	rm -f $@
	$(GATE_SIM) --top four_state_tb tb/four_state_tb.sv $(CHECK_NETLIST) $(SRAM_MODELS) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(@D)/four_state.log 2>&1 \
		|| (grep -v warning $(@D)/four_state.log | tail -30; exit 1)
	grep -v warning $(@D)/four_state.log | grep -A20 '^core outputs judged'
	grep -v warning $(@D)/four_state.log | tail -1 | grep -q '^FOUR STATE PASS'
	touch $@

# RUN EDGE
# Tracks still arrive when CTRL is written 0. The simulator exits 1 on the
# bench's $fatal, and the last line must be RUN EDGE PASS as well.
run_edge: $(CHECK_DIR)/rtl/run_edge.pass
$(CHECK_DIR)/rtl/run_edge.pass: $(RTL) tb/run_edge_tb.sv $(SRAM_MODELS)
	mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --top run_edge_tb tb/run_edge_tb.sv $(RTL) $(SRAM_MODELS) \
		-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(@D)/run_edge.log 2>&1 \
		|| (grep -v warning $(@D)/run_edge.log | tail -30; exit 1)
	grep -v warning $(@D)/run_edge.log | grep -E '^draw [0-9]'
	grep -v warning $(@D)/run_edge.log | tail -1 | grep -q '^RUN EDGE PASS'
	touch $@

# TESTBENCH AT W = 16
# The second top sets the design's W by defparam, which the simulator takes
# across the hierarchy. A failed check prints BENCH FAIL and exits 0, so the
# last line decides.
$(BENCH_W16_DIR)/bench.pass: $(RTL) $(BENCH_W16_FILES) $(BENCH_W16_CASES) $(SRAM_MODELS)
	mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --top btag_tb --top btag_tb_w16 \
		$(BENCH_W16_FILES) $(RTL) $(SRAM_MODELS) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		$(BENCH_W16_ARGS) +period_ns=9.615 > $(@D)/bench.log 2>&1 \
		|| (grep -v warning $(@D)/bench.log | tail -30; exit 1)
	grep -v warning $(@D)/bench.log | tail -4
	grep -v warning $(@D)/bench.log | tail -1 | grep -q '^BENCH PASS'
	touch $@

# TESTBENCH AT W = 48
# As at W = 16, with the second top that sets W = 48.
$(BENCH_W48_DIR)/bench.pass: $(RTL) $(BENCH_W48_FILES) $(BENCH_W48_CASES) $(SRAM_MODELS)
	mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --top btag_tb --top btag_tb_w48 \
		$(BENCH_W48_FILES) $(RTL) $(SRAM_MODELS) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		$(BENCH_W48_ARGS) +period_ns=9.615 > $(@D)/bench.log 2>&1 \
		|| (grep -v warning $(@D)/bench.log | tail -30; exit 1)
	grep -v warning $(@D)/bench.log | tail -4
	grep -v warning $(@D)/bench.log | tail -1 | grep -q '^BENCH PASS'
	touch $@

# CLOCK TREE
# Arrival, skew and sink slew of each clock at every corner and mode, from
# parasitics extracted on the routed layout. The script asks the timer's own
# Tcl layer for each pin's arrival, which laypnr lacks, so it runs in OpenROAD.
# A skew miss ends OPEN under the clock_skew row of signoff/pending and FAIL
# without it; any other miss fails.
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
clock_tree: $(CLOCK_RUNS:%=$(CHECK_DIR)/$(CHECK_STAGE)/clock_%.pass)
$(CHECK_DIR)/$(CHECK_STAGE)/clock_%.pass: $(CHECK_LAYOUT) scripts/clock_tree.tcl $(wildcard constraints/*.sdc) $(SRAM_LEFS) $(SRAM_LIBS) signoff/pending
	mkdir -p $(@D)
	rm -f $@
	CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	CLOCK_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CLOCK_DEF=$(CHECK_DEF) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	CLOCK_SRAM_LEFS="$(SRAM_LEFS)" CLOCK_SRAM_LIBS="$(SRAM_LIBS)" CLOCK_PENDING=signoff/pending THREADS=$(THREADS) \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl > $(@D)/clock_$*.log 2>&1 \
		|| (grep -v '^\[' $(@D)/clock_$*.log | tail -40; exit 1)
	sed -n '/^clock_tree:/,$$p' $(@D)/clock_$*.log | grep -v '^\['
	grep -v '^\[' $(@D)/clock_$*.log | tail -1 | grep -qE '^(PASS|OPEN):'
	touch $@

# OUTLINE, GRID AND BANNED CELLS
layout_targets: $(CHECK_LAYOUT) scripts/layout_targets.py
	$(PYTHON) scripts/layout_targets.py --def $(CHECK_DEF)

# An ECO configuration passes BANNED_FLAGS=--none, since no banned cell may
# remain after the kit update.
BANNED_FLAGS ?=
layout_banned: $(CHECK_LAYOUT) scripts/banned_cells.py
	$(PYTHON) scripts/banned_cells.py $(BANNED_FLAGS) $(CHECK_DEF)

# SUPPLY CONNECTION
# Every supply pin must be on its own net and every shape of VPWR and VGND
# joined to the grid.
supply: $(CHECK_LAYOUT) flow/supply_check.tcl
	mkdir -p $(CHECK_DIR)/$(CHECK_STAGE)
	SUPPLY_DB=$(CHECK_LAYOUT) SUPPLY_DIR=$(CHECK_DIR)/$(CHECK_STAGE) \
		$(LAYPNR) -exit flow/supply_check.tcl > $(CHECK_DIR)/$(CHECK_STAGE)/supply.log 2>&1 \
		|| (grep -v 'LPN-0001' $(CHECK_DIR)/$(CHECK_STAGE)/supply.log | tail -30; exit 1)
	grep -E '^(supply|PASS)|PSM-0040' $(CHECK_DIR)/$(CHECK_STAGE)/supply.log
	tail -1 $(CHECK_DIR)/$(CHECK_STAGE)/supply.log | grep -q '^PASS'

# ANTENNAS
# The open tool checks the judged layout again from its DEF, since the
# router's own check passed a net that it fails.
ANTENNA_DIR := $(CHECK_DIR)/$(CHECK_STAGE)
antenna: $(CHECK_LAYOUT) flow/antenna_check.tcl $(SRAM_LEFS) $(LAYOUT_DIR)/kit/sky130_fd_sc_hd.lef
	mkdir -p $(ANTENNA_DIR)
	BUILD_DIR=$(BUILD_DIR) ANTENNA_DEF=$(CHECK_DEF) ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.rpt \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/antenna_check.tcl > $(ANTENNA_DIR)/antenna.log 2>&1 \
		|| (grep -E '^antenna|ANT-|rror' $(ANTENNA_DIR)/antenna.log | tail -20; exit 1)
	grep -E '^antenna' $(ANTENNA_DIR)/antenna.log

# WORST SLACK
# Setup and hold at the slow and fast corners of the flow's constraints, on
# the parasitics extracted beside the judged database. A negative figure
# passes only under its pending row.
SLACK_PARASITICS ?= $(BUILD_DIR)/$(CHECK_STAGE)/btag
SLACK_REPORT ?= $(CHECK_DIR)/$(CHECK_STAGE)/slack.txt
slack: $(SLACK_REPORT) scripts/slack_check.py signoff/pending
	$(PYTHON) scripts/slack_check.py --pending signoff/pending $(SLACK_REPORT)

$(CHECK_DIR)/$(CHECK_STAGE)/slack.txt: $(CHECK_LAYOUT) $(SLACK_PARASITICS)_slow.spef $(SLACK_PARASITICS)_fast.spef \
		flow/slack.tcl flow/load.tcl $(LAYOUT_SDC) constraints/btag_common.sdc $(SRAM_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) SLACK_STAGE=$(CHECK_STAGE) SLACK_PARASITICS=$(SLACK_PARASITICS) SLACK_REPORT=$@ \
		$(LAYPNR) -exit flow/slack.tcl > $(@D)/slack.log 2>&1 \
		|| (tail -30 $(@D)/slack.log; rm -f $@; exit 1)
