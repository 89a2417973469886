+incdir+tests/gatesim
tests/gatesim/memory_test_tb.sv
