{
  "top": "beam_tile",
  "files": [
    "build/lp/src/rtl/bfn_clock_gate.sv",
    "build/lp/src/rtl/beam_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rumonge_bfn_tb",
    "files": [
      "rtl/bfn_sync2.sv",
      "rtl/bfn_reset_sync.sv",
      "rtl/bfn_weight_sram.sv",
      "rtl/bfn_align_sram.sv",
      "rtl/bfn_ahb_slave.sv",
      "rtl/bfn_align_buffer.sv",
      "rtl/bfn_align_pairing.sv",
      "rtl/bfn_broadcast.sv",
      "rtl/bfn_chain.sv",
      "rtl/bfn_collect.sv",
      "rtl/bfn_control.sv",
      "rtl/bfn_link_holdoff.sv",
      "rtl/bfn_link_rx.sv",
      "rtl/bfn_link_tx.sv",
      "rtl/bfn_pairing_rule.sv",
      "rtl/bfn_sequencer.sv",
      "rtl/bfn_weight_loader.sv",
      "rtl/bfn_weight_store.sv",
      "rtl/ctl_config_receiver.sv",
      "rtl/ctl_config_sender.sv",
      "rtl/ctl_register_file.sv",
      "rtl/ctl_resets.sv",
      "rtl/ctl_row_receiver.sv",
      "rtl/ctl_row_sender.sv",
      "rtl/ctl_status_receiver.sv",
      "rtl/ctl_status_sender.sv",
      "rtl/rumonge_bfn.sv",
      "tb/bench_pkg.sv",
      "tb/rumonge_bfn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=partial_load",
      "+test=idle",
      "+test=gaps",
      "+test=skew",
      "+test=slip",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=neighbour_reset",
      "+test=head_saturate",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beam_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
