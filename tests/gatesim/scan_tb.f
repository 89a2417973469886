tests/gatesim/scan_tb.sv
