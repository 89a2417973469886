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
  "bench": {
    "top": "tb_sumo_topaz",
    "files": [
      "tb/tb_sumo_topaz.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 34,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=maxerase_0,maxerase_1,maxerase_2 +phase_ps=2626",
      "+test=resets +reset=pin +cases=bis_all_fail,clean +phase_ps=3838 +seed=2",
      "+test=resets +reset=rx +cases=erasure,errors_only +phase_ps=6060 +seed=3",
      "+test=resets +reset=dec +cases=clean,ldc_fail +phase_ps=8282 +seed=4",
      "+test=mbist +cases=bis_fail,random +phase_ps=10504 +seed=5"
    ]
  },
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
