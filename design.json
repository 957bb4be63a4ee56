{
  "top": "canterbury_ifr",
  "files": [
    "rtl/top/canterbury_ifr.v",
    "rtl/top/ifr_ack.v",
    "rtl/top/ifr_csr.v",
    "rtl/top/ifr_csr_apb.v",
    "rtl/top/ifr_csr_core.v",
    "rtl/top/ifr_csr_counter.v",
    "rtl/top/ifr_gated_register.v",
    "rtl/top/ifr_index_queue.v",
    "rtl/top/ifr_order.v",
    "rtl/top/ifr_port_register.v",
    "rtl/top/ifr_reset.v",
    "rtl/top/ifr_ring_in.v",
    "rtl/top/ifr_tracker.v",
    "rtl/top/ifr_xbar.v",
    "rtl/bank/ifr_bank.v",
    "rtl/bank/ifr_bank_ecc_correct.v",
    "rtl/bank/ifr_bank_ecc_encode.v",
    "rtl/bank/ifr_bank_input_queue.v",
    "rtl/bank/ifr_bank_lane.v",
    "rtl/bank/ifr_bank_line_state.v",
    "rtl/bank/ifr_bank_write_queue.v",
    "rtl/dir/ifr_dir.v",
    "rtl/dir/ifr_dir_action.v",
    "rtl/dir/ifr_dir_completion_queue.v",
    "rtl/dir/ifr_dir_core_queue.v",
    "rtl/dir/ifr_dir_ecc_correct.v",
    "rtl/dir/ifr_dir_ecc_encode.v",
    "rtl/dir/ifr_dir_flit_queue.v",
    "rtl/dir/ifr_dir_half.v",
    "rtl/dir/ifr_dir_init.v",
    "rtl/dir/ifr_dir_way_check.v",
    "rtl/common/ifr_clock_gate.v",
    "rtl/common/ifr_reset_sync.v",
    "rtl/common/ifr_sram_256x128.v",
    "rtl/common/ifr_sram_256x64.v",
    "rtl/common/ifr_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifr_tb",
    "files": [
      "tb/ifr_ref_pkg.sv",
      "tb/ifr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=ecc",
      "+test=bank_rate",
      "+test=ordering",
      "+test=ack_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ifr_ref_pkg.sv",
  "macros": [
    "ifr_bank",
    "ifr_dir",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/canterbury_ifr.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
