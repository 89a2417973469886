tests/mbist/memory_faults.sv
tests/mbist/faulty_sram.sv
rtl/clock_gate.sv
rtl/sram_2048x64.sv
rtl/sram_256x64.sv
rtl/cluster_buffer.sv
rtl/mbist.sv
tests/mbist/mbist_tb.sv
