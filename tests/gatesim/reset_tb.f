tests/gatesim/reset_tb.sv
