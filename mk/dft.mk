DFT_DIR := build/dft
SCAN_NETLIST ?= build/flow/4_place.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.json
FOUR_STATE_NETLIST ?= build/flow/6_final.v
DFT_MACRO_MODEL := model/fakeregfile_64x64.sv

# the RTL's files come from design.json once it exists
DFT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DFT_RTL)),)
DFT_RTL := rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(DFT_MACRO_MODEL)
endif
DFT_RTL_CELLS := $(filter-out $(DFT_RTL),$(DFT_MACRO_MODEL) $(sort $(wildcard sim/cells/*.v)))
FOUR_STATE_BENCH := tb/rpe_tb_pkg.sv tb/rpe_tb_pcs.sv sim/four_state/four_state_tb.sv

.PHONY: scan-sim four-state four-state-netlist

# scan shift through every chain of the stitched netlist
$(DFT_DIR)/scan/chains.txt: $(SCAN_CHAINS) sim/scan/chain_table.py
	mkdir -p $(@D)
	python3 sim/scan/chain_table.py $< $@

$(DFT_DIR)/scan/cells.v: $(SCAN_NETLIST) sim/scan/cell_models.py
	python3 sim/scan/cell_models.py --netlist $< --skip fakeregfile_64x64 $@

$(DFT_DIR)/scan/scan_shift_tb: sim/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(DFT_DIR)/scan/cells.v $(DFT_MACRO_MODEL)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module scan_shift_tb \
	  --Mdir $(DFT_DIR)/scan/obj -o ../scan_shift_tb $^ \
	  > $(DFT_DIR)/scan/build.log 2>&1 || { tail -40 $(DFT_DIR)/scan/build.log; exit 1; }

scan-sim: $(DFT_DIR)/scan/scan_shift_tb $(DFT_DIR)/scan/chains.txt
	@set -o pipefail; \
	$(DFT_DIR)/scan/scan_shift_tb +chains=$(DFT_DIR)/scan/chains.txt 2>&1 | tee $(DFT_DIR)/scan/shift.log; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(DFT_DIR)/scan/shift.log; then \
	  echo "scan-sim FAIL ($(SCAN_NETLIST))"; exit 1; \
	fi

# four-state run on the RTL, and the same bench on the final netlist
$(DFT_DIR)/four_state/rtl.vvp: $(FOUR_STATE_BENCH) $(DFT_RTL) $(DFT_RTL_CELLS)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s four_state_tb $^ > $(@D)/rtl_build.log 2>&1 || { tail -40 $(@D)/rtl_build.log; exit 1; }

$(DFT_DIR)/four_state/netlist_cells.v: $(FOUR_STATE_NETLIST) sim/scan/cell_models.py
	python3 sim/scan/cell_models.py --netlist $< --skip fakeregfile_64x64 $@

$(DFT_DIR)/four_state/netlist.vvp: $(FOUR_STATE_BENCH) $(FOUR_STATE_NETLIST) \
  $(DFT_DIR)/four_state/netlist_cells.v $(DFT_MACRO_MODEL)
	iverilog -g2012 -o $@ -s four_state_tb $^ > $(@D)/netlist_build.log 2>&1 || { tail -40 $(@D)/netlist_build.log; exit 1; }

four-state: $(DFT_DIR)/four_state/rtl.vvp
	@set -o pipefail; \
	vvp -n $< 2>&1 | tee $(DFT_DIR)/four_state/rtl.log; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^FOUR STATE PASS' $(DFT_DIR)/four_state/rtl.log; then echo "four-state FAIL"; exit 1; fi

four-state-netlist: $(DFT_DIR)/four_state/netlist.vvp
	@set -o pipefail; \
	vvp -n $< 2>&1 | tee $(DFT_DIR)/four_state/netlist.log; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^FOUR STATE PASS' $(DFT_DIR)/four_state/netlist.log; then \
	  echo "four-state-netlist FAIL ($(FOUR_STATE_NETLIST))"; exit 1; \
	fi
