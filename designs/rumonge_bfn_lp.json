{
  "top": "rumonge_bfn",
  "files": [
    "build/lp/src/rtl/bfn_clock_gate.sv",
    "build/lp/src/rtl/bfn_sync2.sv",
    "build/lp/src/rtl/bfn_reset_sync.sv",
    "build/lp/src/rtl/bfn_weight_sram.sv",
    "build/lp/src/rtl/bfn_align_sram.sv",
    "build/lp/src/rtl/beam_tile.sv",
    "build/lp/src/rtl/bfn_ahb_slave.sv",
    "build/lp/src/rtl/bfn_align_buffer.sv",
    "build/lp/src/rtl/bfn_align_pairing.sv",
    "build/lp/src/rtl/bfn_broadcast.sv",
    "build/lp/src/rtl/bfn_chain.sv",
    "build/lp/src/rtl/bfn_collect.sv",
    "build/lp/src/rtl/bfn_control.sv",
    "build/lp/src/rtl/bfn_link_holdoff.sv",
    "build/lp/src/rtl/bfn_link_rx.sv",
    "build/lp/src/rtl/bfn_link_tx.sv",
    "build/lp/src/rtl/bfn_pairing_rule.sv",
    "build/lp/src/rtl/bfn_sequencer.sv",
    "build/lp/src/rtl/bfn_weight_loader.sv",
    "build/lp/src/rtl/bfn_weight_store.sv",
    "build/lp/src/rtl/ctl_config_receiver.sv",
    "build/lp/src/rtl/ctl_config_sender.sv",
    "build/lp/src/rtl/ctl_register_file.sv",
    "build/lp/src/rtl/ctl_resets.sv",
    "build/lp/src/rtl/ctl_row_receiver.sv",
    "build/lp/src/rtl/ctl_row_sender.sv",
    "build/lp/src/rtl/ctl_status_receiver.sv",
    "build/lp/src/rtl/ctl_status_sender.sv",
    "build/lp/src/rtl/rumonge_bfn.sv"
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
      "build/lp/src/tb/bench_pkg.sv",
      "build/lp/src/tb/rumonge_bfn_tb.sv"
    ],
    "inc": [
      "build/lp/src/tb"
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
      "+test=slip,lost_marker",
      "+test=core_reset,sync_race,sync_race_gaps",
      "+test=fabric_reset",
      "+test=neighbour_reset,credit_linkup",
      "+test=reset_edges,reset_pending,head_saturate",
      "+test=registers,symbol_len",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/src/model/bfn_model.py",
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
