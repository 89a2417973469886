rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/gf_mul.sv
rtl/gf_scale.sv
rtl/gf_inv.sv
rtl/sram_2048x64.sv
rtl/sram_256x64.sv
rtl/cluster_buffer.sv
rtl/rx_port.sv
rtl/async_fifo.sv
rtl/deint_writer.sv
rtl/syndrome_lanes.sv
rtl/erasure_gen.sv
rtl/kes.sv
rtl/chien_forney.sv
rtl/writeback.sv
rtl/bis_decoder.sv
rtl/decode_ctrl.sv
rtl/out_port.sv
rtl/spi_slave.sv
rtl/regfile.sv
rtl/mbist.sv
rtl/topaz_core.sv
rtl/sumo_topaz.sv
