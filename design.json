{
  "top": "rumonge_bfn",
  "files": [
    "rtl/bfn_clock_gate.sv",
    "rtl/bfn_sync2.sv",
    "rtl/bfn_reset_sync.sv",
    "rtl/bfn_weight_sram.sv",
    "rtl/bfn_align_sram.sv",
    "rtl/beam_tile.sv",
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
    "rtl/rumonge_bfn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rumonge_bfn_tb",
    "files": [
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
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "beam_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rumonge_bfn.func.sdc"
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
