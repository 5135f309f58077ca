GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQUIV_NETLIST ?= $(NETLIST)
EQ_DIR = $(dir $(EQUIV_NETLIST))eqcheck
EQUIVALENCE := eqcheck

.PHONY: eqcheck

# SYNTHESIS
# The netlist is replaced only when its content changes, so that layout
# restarts only after a synthesis that gave a different netlist.
$(SYNTH_DIR)/done: $(RTL) $(SYNTH_DIR)/settings tools/synth.tcl $(SYNTH_SDC) $(SRAM_LIBS)
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	SYNTH_OUT=$(SYNTH_DIR)/run THREADS=$(THREADS) W=$(W) SRAM_LIBS="$(SRAM_LIBS)" RTL_FILES="$(RTL)" \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/run/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/run/synth.log; exit 1)
	grep -h 'FLOW-04[0-4]' $(SYNTH_DIR)/run/synth.log > $(SYNTH_DIR)/run/estimate_note.txt
	cmp -s $(SYNTH_DIR)/run/btag.v $(NETLIST) || cp $(SYNTH_DIR)/run/btag.v $(NETLIST)
	touch $@

# EQUIVALENCE
# Each proof lies beside the netlist that it proves.
eqcheck: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(EQUIV_NETLIST) $(SYNTH_DIR)/done tools/eqcheck.sh
	mkdir -p $(EQ_DIR)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) tools/eqcheck.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/run/stages $(EQ_DIR) $(W) $(SLOW_LIB) $(SRAM_LIBS) -- $(RTL) \
		> $(EQ_DIR).log 2>&1 || (tail -30 $(EQ_DIR).log; exit 1)
	grep 'Verdict' $(EQ_DIR).log
	touch $@

# PLACED NETLIST
# The placed database holds the scan flops and repair buffers, so the CI
# proves its netlist rather than the synthesized one.
$(BUILD_DIR)/place/btag.v: $(BUILD_DIR)/place/btag.odb
	echo 'write_verilog $@' | $(LAYPNR) -no_init -db $< -exit /dev/stdin > $(@D)/netlist.log 2>&1 \
		|| (tail -20 $(@D)/netlist.log; exit 1)
