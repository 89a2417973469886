# Simulation commands

SIMULATOR := poppy
SIM_THREADS := 2
SIM_BUILD := $(REPO)/build/sim
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM := $(SIMULATOR) sim --timescale 1ns/1ps -D FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

export SIM_RUN := $(SIMULATOR) sim --timescale 1ps/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: unit unit-stream unit-decoder unit-control mbist-test model-test bench-sim

unit: model-test unit-stream unit-decoder unit-control mbist-test bench-sim

# Reference model and its cases
model-test:
	cd $(REPO) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model/tests -t . -v
	cd $(REPO) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.gen_cases --check

# Unit tests of the stream and memory modules
unit-stream:
	cd $(REPO) && python3 tests/unit/stream/run.py

# Unit tests of the decoder
unit-decoder:
	cd $(REPO) && python3 tests/unit/decoder/run.py

# SPI, register file and chip smoke tests
unit-control:
	@mkdir -p $(SIM_BUILD)
	cd $(REPO) && $(SIM) -f tests/unit/control/spi_regfile_tb.f $(CELL_MODELS) --top spi_regfile_tb > $(SIM_BUILD)/spi_regfile.log 2>&1 \
		|| (tail -20 $(SIM_BUILD)/spi_regfile.log; exit 1)
	@tail -2 $(SIM_BUILD)/spi_regfile.log
	cd $(REPO) && $(SIM) -f rtl/files.f -f tests/unit/control/chip_smoke_tb.f $(SRAM_MODELS) $(CELL_MODELS) --top chip_smoke_tb > $(SIM_BUILD)/chip_smoke.log 2>&1 \
		|| (tail -20 $(SIM_BUILD)/chip_smoke.log; exit 1)
	@tail -2 $(SIM_BUILD)/chip_smoke.log

# MBIST against faulty memories, and once with a fault hidden from the checker, which must fail
mbist-test:
	@mkdir -p $(SIM_BUILD)
	cd $(REPO) && $(SIM) -f tests/mbist/mbist_tb.f $(CELL_MODELS) --top mbist_tb > $(SIM_BUILD)/mbist.log 2>&1 \
		|| (tail -20 $(SIM_BUILD)/mbist.log; exit 1)
	@tail -2 $(SIM_BUILD)/mbist.log
	cd $(REPO) && if $(SIM) -f tests/mbist/mbist_tb.f $(CELL_MODELS) --top mbist_tb +hide_fault=1 > $(SIM_BUILD)/mbist_hidden.log 2>&1; then \
		echo "MBIST test passed with a hidden fault"; exit 1; else echo "MBIST test fails with a hidden fault, as it must"; fi

# The testbench's runs in the four-state simulator, with the RTL's assertions
# The sign-off bench runs them two-state and without assertions, so an
# unknown or a broken assertion shows only here. Each run takes its options
# from design.json; BENCH_RUNS picks some by their index there.
BENCH_RUNS := 0 1 2 3 4
BENCH_FILES := -f rtl/files.f tests/models/sg13g2_io_pads.v tb/tb_sumo_topaz.sv $(SRAM_MODELS) $(CELL_MODELS)
bench-sim:
	@mkdir -p $(SIM_BUILD)
	@cd $(REPO) && for run in $(BENCH_RUNS); do \
		args=$$(python3 -c "import json, sys; print(json.load(open('design.json'))['bench']['plusargs'][int(sys.argv[1])])" $$run) \
			|| { echo "design.json has no testbench run $$run"; exit 1; }; \
		log=$(SIM_BUILD)/bench_$$run.log; \
		if $(SIM) $(BENCH_FILES) --top tb_sumo_topaz $$args > $$log 2>&1 && tail -1 $$log | grep -q "^BENCH PASS$$"; then \
			echo "Testbench run $$run passed: $$args"; \
		else \
			sed -n 's/^ERROR: \([^ ]*\): \[ProcAssertFail\].*/assertion failed at \1/p' $$log | sort | uniq -c; \
			grep -E "^(ERROR|BENCH)" $$log | grep -v ProcAssertFail | head -5; \
			echo "Testbench run $$run failed: $$args"; exit 1; \
		fi; \
	done
