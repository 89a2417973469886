{
  "top": "sumo_topaz",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_scale.sv",
    "rtl/gf_inv.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/cluster_buffer.sv",
    "rtl/rx_port.sv",
    "rtl/async_fifo.sv",
    "rtl/deint_writer.sv",
    "rtl/syndrome_lanes.sv",
    "rtl/erasure_gen.sv",
    "rtl/kes.sv",
    "rtl/chien_forney.sv",
    "rtl/writeback.sv",
    "rtl/bis_decoder.sv",
    "rtl/decode_ctrl.sv",
    "rtl/out_port.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/mbist.sv",
    "rtl/topaz_core.sv",
    "rtl/sumo_topaz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.11,
      "target_ns": 11.11
    },
    {
      "port": "rx_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_user_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
