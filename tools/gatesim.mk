# Gate-level simulation of the routed netlist

GATESIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
GATESIM_BUILD ?= $(REPO)/build/gatesim
GATESIM_THREADS := 4
GATESIM_MODELS := $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v $(CELL_MODELS) $(SRAM_MODELS)
# The netlist runs from unknown state on the cell functions alone, so the
# specify blocks are left out
GATESIM := $(SIMULATOR) sim --timescale 1ns/1ps -D FUNCTIONAL -nospecify \
	--threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)
# Each run leaves its wall time and peak memory beside its log
GATESIM_TIME = /usr/bin/time -v -o $(GATESIM_BUILD)/$(1).time
GATESIM_FAULTY_MODEL := tests/gatesim/faulty_sram.sv
MEMORY_GOOD = $(GATESIM_BUILD)/memory_good
MEMORY_FAULTY = $(GATESIM_BUILD)/memory_faulty
MEMORY_FAULTY_SOURCES = $(GATESIM_FAULTY_MODEL) $(MEMORY_FAULTY)/faulty_netlist.v
MEMORY_LOG_BIT_SOURCES = $(GATESIM_FAULTY_MODEL) $(GATESIM_BUILD)/mbist_log_bit.v

GATESIM_TARGETS := gatesim gatesim-scan gatesim-reset gatesim-mbist gatesim-mbist-faults gatesim-scan-hold
.PHONY: $(GATESIM_TARGETS)

# Run the scan hold test last
gatesim: gatesim-scan gatesim-reset gatesim-mbist gatesim-mbist-faults gatesim-scan-hold

# Progress goes to the terminal and the log together, and a failed run must
# still fail the recipe behind tee
$(GATESIM_TARGETS): SHELL := /bin/bash
$(GATESIM_TARGETS): .SHELLFLAGS := -o pipefail -c

# Print the wall time and peak memory of one run
define gatesim-usage
	@awk -F': ' '/Elapsed/ {wall = $$2} /Maximum resident/ {peak = $$2} \
		END {printf "Run $(1): %s wall, %.0f MB peak\n", wall, peak / 1024}' $(GATESIM_BUILD)/$(1).time
endef

# Run one testbench, which must pass
# Arguments: testbench, run name, pass line, netlist and extra sources, include folder
define gatesim-pass
	cd $(REPO) && $(call GATESIM_TIME,$(2)) $(GATESIM) +incdir+$(5) -f tests/gatesim/$(1)_tb.f $(4) \
		$(GATESIM_MODELS) --top $(1)_tb 2>&1 | tee $(GATESIM_BUILD)/$(2).log
	@grep -qF "$(3)" $(GATESIM_BUILD)/$(2).log
	$(call gatesim-usage,$(2))
endef

# Run one testbench on a broken netlist or a wrong prediction, which must fail with the given line
# Arguments: testbench, run name, expected report, netlist and extra sources, include folder
define gatesim-must-fail
	cd $(REPO) && if $(call GATESIM_TIME,$(2)) $(GATESIM) +incdir+$(5) -f tests/gatesim/$(1)_tb.f $(4) \
		$(GATESIM_MODELS) --top $(1)_tb > $(GATESIM_BUILD)/$(2).log 2>&1; then \
		echo "The $(1) test passed in run $(2), which must fail"; exit 1; fi
	@grep -qF "$(3)" $(GATESIM_BUILD)/$(2).log || { tail -20 $(GATESIM_BUILD)/$(2).log; \
		echo "The $(1) test in run $(2) did not report: $(3)"; exit 1; }
	@grep "FAILED" $(GATESIM_BUILD)/$(2).log | head -4
	@echo "The $(1) test fails in run $(2), as it must"
	$(call gatesim-usage,$(2))
endef

define gatesim-inputs
	@mkdir -p $(GATESIM_BUILD)
	@for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
endef

# Scan shift through every chain and one capture, first on a cut chain,
# swapped inputs and flops that shift at capture
gatesim-scan:
	$(call gatesim-inputs,$(GATESIM_NETLIST) $(SCAN_CHAINS))
	cd $(REPO) && $(call GATESIM_TIME,clock_skew) $(GATESIM) tests/gatesim/clock_skew_tb.sv $(CELL_MODELS) \
		--top clock_skew_tb 2>&1 | tee $(GATESIM_BUILD)/clock_skew.log
	@grep -q "CLOCK ORDER PASS" $(GATESIM_BUILD)/clock_skew.log
	$(call gatesim-usage,clock_skew)
	cd $(REPO) && python3 tests/gatesim/tables.py scan $(GATESIM_NETLIST) $(SCAN_CHAINS) $(GATESIM_BUILD)/scan_chains.svh
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_cut.v cut $(SCAN_CHAINS) 2
	$(call gatesim-must-fail,scan,scan_cut,FAILED chain 2:,$(GATESIM_BUILD)/scan_cut.v,$(GATESIM_BUILD))
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_swap.v swap 0 1
	$(call gatesim-must-fail,scan,scan_swap,FAILED chain 1:,$(GATESIM_BUILD)/scan_swap.v,$(GATESIM_BUILD))
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_capture.v \
		shift-only $(SCAN_CHAINS) 1 100
	$(call gatesim-must-fail,scan,scan_capture,FAILED capture chain 1:,$(GATESIM_BUILD)/scan_capture.v,$(GATESIM_BUILD))
	$(call gatesim-pass,scan,scan,GATESIM SCAN PASS,$(GATESIM_NETLIST),$(GATESIM_BUILD))

# Reset from unknown state, first with the reset of mbist_fail's flop tied off
gatesim-reset:
	$(call gatesim-inputs,$(GATESIM_NETLIST))
	cd $(REPO) && python3 tests/gatesim/tables.py reset $(GATESIM_NETLIST) $(GATESIM_BUILD)/reset_probes.svh
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/reset_free.v free-reset mbist_fail
	$(call gatesim-must-fail,reset,reset_free,FAILED output mbist_fail,$(GATESIM_BUILD)/reset_free.v,$(GATESIM_BUILD))
	$(call gatesim-pass,reset,reset,GATESIM RESET PASS,$(GATESIM_NETLIST),$(GATESIM_BUILD))

# MBIST over SPI with the kit's macros, first with a data bit of macro 3 stuck low
gatesim-mbist:
	$(call gatesim-inputs,$(GATESIM_NETLIST))
	cd $(REPO) && python3 tests/gatesim/memory_faults.py good $(MEMORY_GOOD)
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/mbist_data.v \
		tie 'u_core.u_buffer0.g_bank[3].u_bank.macro_din[20]' D "1'b0"
	$(call gatesim-must-fail,memory_test,mbist_data,FAILED more than 16 log entries differ,$(GATESIM_BUILD)/mbist_data.v,$(MEMORY_GOOD))
	$(call gatesim-pass,memory_test,mbist,GATESIM MEMORY PASS,$(GATESIM_NETLIST),$(MEMORY_GOOD))

# MBIST over SPI with faulty macros, first against good macros and with a log bit stuck low
gatesim-mbist-faults:
	$(call gatesim-inputs,$(GATESIM_NETLIST))
	cd $(REPO) && python3 tests/gatesim/memory_faults.py faulty $(GATESIM_NETLIST) $(MEMORY_FAULTY)
	$(call gatesim-must-fail,memory_test,mbist_missing,FAILED predicted entry missing,$(GATESIM_NETLIST),$(MEMORY_FAULTY))
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(MEMORY_FAULTY)/faulty_netlist.v $(GATESIM_BUILD)/mbist_log_bit.v \
		tie 'u_core.u_mbist.entry_bits[1][37]' D "1'b0"
	$(call gatesim-must-fail,memory_test,mbist_log_bit,FAILED more than 16 log entries differ,$(MEMORY_LOG_BIT_SOURCES),$(MEMORY_FAULTY))
	$(call gatesim-pass,memory_test,mbist_faults,GATESIM MEMORY PASS,$(MEMORY_FAULTY_SOURCES),$(MEMORY_FAULTY))

# Scan outputs held low in functional mode, first with every chain end wired straight to its pad
gatesim-scan-hold:
	$(call gatesim-inputs,$(GATESIM_NETLIST) $(SCAN_CHAINS))
	cd $(REPO) && python3 tests/gatesim/break_netlist.py $(GATESIM_NETLIST) $(GATESIM_BUILD)/scan_ungated.v \
		ungate-scan-out $(SCAN_CHAINS)
	$(call gatesim-must-fail,scan_hold,scan_ungated,FAILED scan_out[0] not held low,$(GATESIM_BUILD)/scan_ungated.v,$(GATESIM_BUILD))
	$(call gatesim-pass,scan_hold,scan_hold,GATESIM SCAN HOLD PASS,$(GATESIM_NETLIST),$(GATESIM_BUILD))
