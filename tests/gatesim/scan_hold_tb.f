+incdir+tests/gatesim
tests/gatesim/scan_hold_tb.sv
