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

.PHONY: unit unit-stream unit-decoder unit-control mbist-test model-test

unit: model-test unit-stream unit-decoder unit-control mbist-test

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
