# Gate-level simulation of the routed netlist

GATESIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
GATESIM_BUILD := $(REPO)/build/gatesim
GATESIM_THREADS := 4
GATESIM_MODELS := $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v $(CELL_MODELS) $(SRAM_MODELS)
# The netlist runs from unknown state on the cell functions alone, so the
# specify blocks are left out
GATESIM := $(SIMULATOR) sim --timescale 1ns/1ps -D FUNCTIONAL -nospecify \
	--threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)

.PHONY: gatesim gatesim-scan gatesim-reset

gatesim: gatesim-scan gatesim-reset

# Progress goes to the terminal and the log together, and a failed run must
# still fail the recipe behind tee
gatesim gatesim-scan gatesim-reset: SHELL := /bin/bash
gatesim gatesim-scan gatesim-reset: .SHELLFLAGS := -o pipefail -c

# Run one testbench on a broken netlist, which must fail with the given line
define gatesim-must-fail
	cd $(REPO) && if $(GATESIM) +incdir+$(GATESIM_BUILD) -f tests/gatesim/$(1)_tb.f $(GATESIM_BUILD)/$(2).v \
		$(GATESIM_MODELS) --top $(1)_tb > $(GATESIM_BUILD)/$(2).log 2>&1; then \
		echo "The $(1) test passed on $(2).v, which is broken"; exit 1; fi
	@grep -q "$(3)" $(GATESIM_BUILD)/$(2).log || { tail -20 $(GATESIM_BUILD)/$(2).log; \
		echo "The $(1) test on $(2).v did not report: $(3)"; exit 1; }
	@grep "FAILED" $(GATESIM_BUILD)/$(2).log | head -4
	@echo "The $(1) test fails on $(2).v, as it must"
endef

define gatesim-inputs
	@mkdir -p $(GATESIM_BUILD)
	@for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
endef

# Scan shift through every chain, first on a cut chain and swapped inputs
gatesim-scan:
	$(call gatesim-inputs,$(GATESIM_NETLIST) $(SCAN_CHAINS))
	cd $(REPO) && $(GATESIM) tests/gatesim/clock_skew_tb.sv $(CELL_MODELS) --top clock_skew_tb 2>&1 \
		| tee $(GATESIM_BUILD)/clock_skew.log
	@grep -q "CLOCK ORDER PASS" $(GATESIM_BUILD)/clock_skew.log
	cd $(REPO) && python3 tests/gatesim/tables.py scan $(GATESIM_NETLIST) $(SCAN_CHAINS) $(GATESIM_BUILD)/scan_chains.svh
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_cut.v cut $(SCAN_CHAINS) 2
	$(call gatesim-must-fail,scan,scan_cut,FAILED chain 2:)
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_swap.v swap 0 1
	$(call gatesim-must-fail,scan,scan_swap,FAILED chain 1:)
	cd $(REPO) && $(GATESIM) +incdir+$(GATESIM_BUILD) -f tests/gatesim/scan_tb.f $(GATESIM_NETLIST) $(GATESIM_MODELS) \
		--top scan_tb 2>&1 | tee $(GATESIM_BUILD)/scan.log
	@grep -q "GATESIM SCAN PASS" $(GATESIM_BUILD)/scan.log

# Reset from unknown state, first with the reset of mbist_fail's flop tied off
gatesim-reset:
	$(call gatesim-inputs,$(GATESIM_NETLIST))
	cd $(REPO) && python3 tests/gatesim/tables.py reset $(GATESIM_NETLIST) $(GATESIM_BUILD)/reset_probes.svh
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/reset_free.v free-reset mbist_fail
	$(call gatesim-must-fail,reset,reset_free,FAILED output mbist_fail)
	cd $(REPO) && $(GATESIM) +incdir+$(GATESIM_BUILD) -f tests/gatesim/reset_tb.f $(GATESIM_NETLIST) $(GATESIM_MODELS) \
		--top reset_tb 2>&1 | tee $(GATESIM_BUILD)/reset.log
	@grep -q "GATESIM RESET PASS" $(GATESIM_BUILD)/reset.log
