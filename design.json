{
  "top": "mwd",
  "files": [
    "rtl/mwd_pkg.sv",
    "rtl/mwd.sv",
    "rtl/mwd_clock_buffer.sv",
    "rtl/mwd_clock_gate.sv",
    "rtl/mwd_crc16.sv",
    "rtl/mwd_csr.sv",
    "rtl/mwd_ddr_out.sv",
    "rtl/mwd_elastic_buffer.sv",
    "rtl/mwd_ingress.sv",
    "rtl/mwd_local_port.sv",
    "rtl/mwd_mirror_rx.sv",
    "rtl/mwd_mirror_rx_deserializer.sv",
    "rtl/mwd_mirror_tx.sv",
    "rtl/mwd_read_barrier.sv",
    "rtl/mwd_read_buffer.sv",
    "rtl/mwd_read_candidate.sv",
    "rtl/mwd_read_ctrl.sv",
    "rtl/mwd_read_decode.sv",
    "rtl/mwd_read_first.sv",
    "rtl/mwd_read_local_queue.sv",
    "rtl/mwd_read_pick.sv",
    "rtl/mwd_reset_sync.sv",
    "rtl/mwd_scoreboard.sv",
    "rtl/mwd_secded_check.sv",
    "rtl/mwd_secded_encode.sv",
    "rtl/mwd_sram_256x32.sv",
    "rtl/mwd_sram_256x64.sv",
    "rtl/mwd_sram_64x28.sv",
    "rtl/mwd_sync.sv",
    "rtl/mwd_test_clock_mux.sv",
    "rtl/mwd_wbuf.sv"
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
      "model/mwd_code.sv",
      "model/mwd_reference.sv",
      "tb/mwd_tb_pkg.sv",
      "tb/mwd_axi_master.sv",
      "tb/mwd_home_agent.sv",
      "tb/mwd_local_controller.sv",
      "tb/mwd_mirror_controller.sv",
      "tb/mwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reads",
      "+test=errors",
      "+test=link,failed_link_reads,sequence_fault_training",
      "+test=backpressure,slow_credits",
      "+test=mirror_toggle,silent_credits,idle_credit_bursts",
      "+test=core_reset,reset_ports",
      "+test=cfg_reset,registers",
      "+test=resets",
      "+test=lone_frame,stale_training",
      "+test=latency +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mwd_reference.sv",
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
