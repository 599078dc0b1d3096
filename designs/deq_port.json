{
  "top": "deq_port",
  "files": [
    "rtl/deq_pkg.sv",
    "rtl/booth_mul.sv",
    "rtl/deq_sync.sv",
    "rtl/deq_reset_sync.sv",
    "rtl/deq_clock_gate.sv",
    "rtl/deq_sram_2p.sv",
    "rtl/rx_frontend.sv",
    "rtl/ebuf_write.sv",
    "rtl/ebuf_read.sv",
    "rtl/iq_unpack.sv",
    "rtl/farrow.sv",
    "rtl/pi_servo.sv",
    "rtl/hop_delay.sv",
    "rtl/port_regs.sv",
    "rtl/deq_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_rx",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deq_top_tb",
    "files": [
      "rtl/hub_ref.sv",
      "rtl/chain_compare.sv",
      "rtl/reg_port.sv",
      "rtl/bus_pipe.sv",
      "rtl/rx_retime.sv",
      "rtl/ul_retime.sv",
      "rtl/deq_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=bus",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=steps",
      "+test=relock",
      "+test=guard0",
      "+test=slip",
      "+test=reach",
      "+test=markers",
      "+test=odd_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deq_port/config.mk",
    "sdc": [
      "flow/sdc/deq_port_flow.sdc",
      "flow/sdc/deq_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ul_samples_per_10k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
