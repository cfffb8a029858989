{
  "top": "mwd",
  "files": [
    "build/eco1/src/rtl/mwd_pkg.sv",
    "build/eco1/src/rtl/mwd.sv",
    "build/eco1/src/rtl/mwd_clock_buffer.sv",
    "build/eco1/src/rtl/mwd_clock_gate.sv",
    "build/eco1/src/rtl/mwd_crc16.sv",
    "build/eco1/src/rtl/mwd_csr.sv",
    "build/eco1/src/rtl/mwd_ddr_out.sv",
    "build/eco1/src/rtl/mwd_elastic_buffer.sv",
    "build/eco1/src/rtl/mwd_ingress.sv",
    "build/eco1/src/rtl/mwd_local_port.sv",
    "build/eco1/src/rtl/mwd_mirror_rx.sv",
    "build/eco1/src/rtl/mwd_mirror_rx_deserializer.sv",
    "build/eco1/src/rtl/mwd_mirror_tx.sv",
    "build/eco1/src/rtl/mwd_read_barrier.sv",
    "build/eco1/src/rtl/mwd_read_buffer.sv",
    "build/eco1/src/rtl/mwd_read_candidate.sv",
    "build/eco1/src/rtl/mwd_read_ctrl.sv",
    "build/eco1/src/rtl/mwd_read_decode.sv",
    "build/eco1/src/rtl/mwd_read_first.sv",
    "build/eco1/src/rtl/mwd_read_local_queue.sv",
    "build/eco1/src/rtl/mwd_read_pick.sv",
    "build/eco1/src/rtl/mwd_reset_sync.sv",
    "build/eco1/src/rtl/mwd_scoreboard.sv",
    "build/eco1/src/rtl/mwd_secded_check.sv",
    "build/eco1/src/rtl/mwd_secded_encode.sv",
    "build/eco1/src/rtl/mwd_sram_256x32.sv",
    "build/eco1/src/rtl/mwd_sram_256x64.sv",
    "build/eco1/src/rtl/mwd_sram_64x28.sv",
    "build/eco1/src/rtl/mwd_sync.sv",
    "build/eco1/src/rtl/mwd_test_clock_mux.sv",
    "build/eco1/src/rtl/mwd_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_fwd0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fwd1",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mwd_tb",
    "files": [
      "build/eco1/src/model/mwd_code.sv",
      "build/eco1/src/model/mwd_reference.sv",
      "build/eco1/src/tb/mwd_tb_pkg.sv",
      "build/eco1/src/tb/mwd_axi_master.sv",
      "build/eco1/src/tb/mwd_home_agent.sv",
      "build/eco1/src/tb/mwd_local_controller.sv",
      "build/eco1/src/tb/mwd_mirror_controller.sv",
      "build/eco1/src/tb/mwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reads",
      "+test=errors",
      "+test=link",
      "+test=backpressure",
      "+test=mirror_toggle",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=registers",
      "+test=latency +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/mwd_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mwd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
