tests/models/sg13g2_io_pads.v
tests/unit/control/chip_smoke_tb.sv
