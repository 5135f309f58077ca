W ?= 32
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

BUILD ?= build
BUILD_DIR := $(BUILD)/btag
LAYOUT_DIR := $(BUILD_DIR)
LAYOUT_THREADS := $(THREADS)

RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/btag.v
SYNTH_SDC := constraints/btag_flow.sdc constraints/btag_common.sdc
PLACED_DEF := $(BUILD_DIR)/place/btag.def

LAYOUT_NETLIST := $(NETLIST)
SIGNOFF_DIR := $(BUILD_DIR)/signoff
# A run after a change that moves the main figures takes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
# Each job of the sign-off command runs tools of its own beside it, so its
# memory grows with the job count (runs/signoff_memory.rst). Two jobs is the
# count at which it got furthest on a machine of 24 GB.
SIGNOFF_JOBS ?= 2
SIGNOFF_RUN := $(SIGNOFF) run signoff/btag.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ECO_SIGNOFF_RUN := $(SIGNOFF) run signoff/btag_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The sign-off bench builds the design at its default W alone. The benches at
# W = 16 and W = 48 build it through a second top that sets W, and each runs
# the two cases that were generated at its width.
BENCH_W16_DIR := $(BUILD_DIR)/bench_w16
BENCH_W16_FILES := tb/btag_tb.sv tb/btag_tb_w16.sv
BENCH_W16_CASES := $(wildcard tests/cases/twelve_w16/*.hex tests/cases/full_rate_w16/*.hex)
BENCH_W16_ARGS := +test=random +case=tests/cases/twelve_w16 +next=tests/cases/full_rate_w16
BENCH_W48_DIR := $(BUILD_DIR)/bench_w48
BENCH_W48_FILES := tb/btag_tb.sv tb/btag_tb_w48.sv
BENCH_W48_CASES := $(wildcard tests/cases/lex24_w48/*.hex tests/cases/pair_order_w48/*.hex)
BENCH_W48_ARGS := +test=random +case=tests/cases/lex24_w48 +next=tests/cases/pair_order_w48

include tools/layout.mk
SRAM_LIBS := $(SRAMS:%=$(LAYOUT_DIR)/kit/%_TT_1p8V_25C.lib)
include tools/flow.mk
include tools/checks.mk
include tools/eco.mk

.PHONY: synth early banned sources bench bench_w16 bench_w48 ci signoff btag_signoff eco_signoff clean FORCE

# SYNTHESIS
# Settings that are not files go into a file that changes only with them.
$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@printf 'W=%s\nRTL=%s\n' '$(W)' '$(RTL)' | cmp -s - $@ || printf 'W=%s\nRTL=%s\n' '$(W)' '$(RTL)' > $@

$(NETLIST): $(SYNTH_DIR)/done ;

$(SYNTH_DIR)/banned.txt: $(NETLIST) scripts/banned_cells.py
	$(PYTHON) scripts/banned_cells.py $< > $@ || (cat $@; rm -f $@; exit 1)

$(SYNTH_DIR)/report.txt: $(SYNTH_DIR)/done $(SYNTH_DIR)/banned.txt
	cat $(SYNTH_DIR)/run/summary.txt $(SYNTH_DIR)/run/estimate_note.txt $(SYNTH_DIR)/banned.txt > $@

synth: $(SYNTH_DIR)/report.txt
	cat $<

# LAYOUT FILES
# The flow constraints source the shared part, which the layout must follow too.
$(BUILD_DIR)/floorplan/btag.odb: constraints/btag_common.sdc

# Each stage writes these beside its database.
$(PLACED_DEF): $(BUILD_DIR)/place/btag.odb ;
$(BUILD_DIR)/final/btag.def: $(BUILD_DIR)/final/btag.odb ;
$(BUILD_DIR)/pdn/sources.toml: $(BUILD_DIR)/pdn/btag.odb ;
$(BUILD_DIR)/route/btag_slow.spef $(BUILD_DIR)/route/btag_fast.spef: $(BUILD_DIR)/route/btag.odb ;

# CHECKS
$(BUILD_DIR)/place/banned.txt: $(PLACED_DEF) scripts/banned_cells.py
	$(PYTHON) scripts/banned_cells.py $< > $@ || (cat $@; rm -f $@; exit 1)

banned: $(SYNTH_DIR)/banned.txt $(BUILD_DIR)/place/banned.txt
	cat $^

# The power sources of the sign-off configuration are the grid's feed points.
sources: $(BUILD_DIR)/pdn/sources.toml scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py signoff/btag.toml $<

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/btag.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

BENCH_JOBS ?= $(THREADS)
bench:
	$(SIGNOFF) run signoff/btag.toml -D build=$(BUILD) -j $(BENCH_JOBS) $(SIGNOFF_FLAGS) \
		--only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/bench

bench_w16: $(BENCH_W16_DIR)/bench.pass

bench_w48: $(BENCH_W48_DIR)/bench.pass

# CI
# Each step counts once, and a step whose input failed fails too. The flow
# runs at full size through detailed routing and the repair of the routed
# layout, and the checks judge the repaired layout (fix/final), which fill
# and sign-off receive. Slack is judged there and not at the route stage,
# because the repair moves it either way: run 23 left the route stage at
# -0.060 ns of setup and the repair at +0.008 ns, while run 22 went from
# -0.191 to -0.343 ns. The repair and the extraction for the slack check
# add about 11 minutes (438 s and 204 s on run 23C), and the CI of
# c3f462a took 21 minutes alone. A negative setup or hold slack at either
# corner of the flow's constraints passes only under a flow_slack_setup or
# flow_slack_hold row of signoff/pending. Fill and GDS are left to make
# layout and sign-off.
# Steps that do not wait for each other run side by side: the bench, with
# its mutants and coverage, the benches at W = 16 and W = 48, the
# four-state run of the RTL and the run edge case need no layout and use
# six jobs; the checks of the placed design run while it is routed;
# the supply and slack checks, equivalence and the scan shift read the
# repaired layout. The flow keeps its own thread count throughout.
CI_LAYOUT := fix/final
CI_STEPS := synth place banned fpcheck sources early route fix supply slack antenna $(EQUIVALENCE) four_state run_edge scan_shift bench bench_w16 bench_w48
CI_NETLIST := $(BUILD_DIR)/checks/$(CI_LAYOUT)/btag.v
CI_LOGS := $(BUILD_DIR)/ci
CI_BENCH_JOBS := 6

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	step() { \
		if $(MAKE) --no-print-directory $$1 EQUIV_NETLIST=$(CI_NETLIST) CHECK_STAGE=$(CI_LAYOUT) \
			BENCH_JOBS=$(CI_BENCH_JOBS) > $(CI_LOGS)/$$1.log 2>&1; then \
			echo passed > $(CI_LOGS)/$$1.result; \
		else \
			echo FAILED > $(CI_LOGS)/$$1.result; \
		fi; \
	}; \
	{ step bench; step four_state; step run_edge; step bench_w16; step bench_w48; } & beside=$$!; \
	step synth; step place; \
	{ step banned; step fpcheck; step sources; step early; } & placed=$$!; \
	step route; step fix; \
	{ step supply; step slack; step antenna; } & judged=$$!; \
	$(MAKE) --no-print-directory $(CI_NETLIST) CHECK_STAGE=$(CI_LAYOUT) > $(CI_LOGS)/netlist.log 2>&1; \
	{ step scan_shift; } & shift=$$!; \
	step $(EQUIVALENCE); \
	wait $$beside $$placed $$judged $$shift; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
		echo "=== $$name"; \
		cat $(CI_LOGS)/$$name.log; \
		result=$$(cat $(CI_LOGS)/$$name.result 2>/dev/null || echo FAILED); \
		echo "=== $$name $$result"; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# make signoff rebuilds both levels and runs every step to its end, so that a
# step that fails stops only the steps that need its result. The steps run
# one after another, because the sign-off command alone takes most of a
# 24 GB machine: it was killed for memory on such a machine when the
# project's checks and the ECO ran beside it. The ECO level's run starts
# once the frozen level's has ended, whatever its verdict. The end of each
# step's log and its result are printed at the end, and make fails if a step
# failed. A sign-off run that ends SIGNOFF OPEN and an own check that ends
# OPEN pass as steps, with their misses printed under their pending rows.
SIGNOFF_STEPS := synth layout banned sources btag_signoff checks eco eco_checks eco_signoff
SIGNOFF_LOGS := $(BUILD_DIR)/signoff_steps

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	for name in $(SIGNOFF_STEPS); do \
		echo "$$name started $$(date -u +%H:%M:%S)"; \
		if $(MAKE) --no-print-directory $$name > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
			echo passed > $(SIGNOFF_LOGS)/$$name.result; \
		else \
			echo FAILED > $(SIGNOFF_LOGS)/$$name.result; \
		fi; \
		echo "$$name $$(cat $(SIGNOFF_LOGS)/$$name.result) $$(date -u +%H:%M:%S)"; \
	done; \
	passed=0; failed=0; \
	for name in $(SIGNOFF_STEPS); do \
		echo "=== $$name (last lines of $(SIGNOFF_LOGS)/$$name.log)"; \
		tail -n 60 $(SIGNOFF_LOGS)/$$name.log; \
		result=$$(cat $(SIGNOFF_LOGS)/$$name.result); \
		echo "=== $$name $$result"; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

btag_signoff: synth layout banned sources
	$(MAKE) $(EQUIVALENCE) EQUIV_NETLIST=$(BUILD_DIR)/final/btag.v
	$(SIGNOFF_RUN) --out $(SIGNOFF_DIR)/full

# KIT-UPDATE ECO
# The ECO level is signed off on its own database; its own checks are the
# eco_checks target.
eco_signoff: eco
	$(ECO_SIGNOFF_RUN) --out $(ECO_DIR)/signoff/full

# build/ itself may be a link to a cache, so it stays.
clean:
	rm -rf $(BUILD_DIR)
