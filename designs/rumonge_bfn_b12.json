{
  "top": "rumonge_bfn_b12",
  "files": [
    "build/b12/src/rtl/bfn_clock_gate.sv",
    "build/b12/src/rtl/bfn_sync2.sv",
    "build/b12/src/rtl/bfn_reset_sync.sv",
    "build/b12/src/rtl/bfn_weight_sram.sv",
    "build/b12/src/rtl/bfn_align_sram.sv",
    "build/b12/src/rtl/beam_tile.sv",
    "build/b12/src/rtl/bfn_ahb_slave.sv",
    "build/b12/src/rtl/bfn_align_buffer.sv",
    "build/b12/src/rtl/bfn_align_pairing.sv",
    "build/b12/src/rtl/bfn_broadcast.sv",
    "build/b12/src/rtl/bfn_chain.sv",
    "build/b12/src/rtl/bfn_collect.sv",
    "build/b12/src/rtl/bfn_control.sv",
    "build/b12/src/rtl/bfn_link_holdoff.sv",
    "build/b12/src/rtl/bfn_link_rx.sv",
    "build/b12/src/rtl/bfn_link_tx.sv",
    "build/b12/src/rtl/bfn_pairing_rule.sv",
    "build/b12/src/rtl/bfn_sequencer.sv",
    "build/b12/src/rtl/bfn_weight_loader.sv",
    "build/b12/src/rtl/bfn_weight_store.sv",
    "build/b12/src/rtl/ctl_config_receiver.sv",
    "build/b12/src/rtl/ctl_config_sender.sv",
    "build/b12/src/rtl/ctl_register_file.sv",
    "build/b12/src/rtl/ctl_resets.sv",
    "build/b12/src/rtl/ctl_row_receiver.sv",
    "build/b12/src/rtl/ctl_row_sender.sv",
    "build/b12/src/rtl/ctl_status_receiver.sv",
    "build/b12/src/rtl/ctl_status_sender.sv",
    "build/b12/src/rtl/rumonge_bfn_b12.sv"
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
      "build/b12/src/tb/bench_pkg.sv",
      "build/b12/src/tb/rumonge_bfn_tb.sv"
    ],
    "inc": [
      "build/b12/src/tb"
    ],
    "data": [
      "build/b12/src/tests/cases"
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
  "model": "build/b12/src/model/bfn_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "beam_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rumonge_bfn_b12.func.sdc"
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
