rtl/sync_2ff.sv
rtl/spi_slave.sv
rtl/regfile.sv
tests/unit/control/spi_regfile_tb.sv
