{
  "top": "rumonge_bfn",
  "files": [
    "build/repair/src/rtl/bfn_clock_gate.sv",
    "build/repair/src/rtl/bfn_sync2.sv",
    "build/repair/src/rtl/bfn_reset_sync.sv",
    "build/repair/src/rtl/bfn_weight_sram.sv",
    "build/repair/src/rtl/bfn_align_sram.sv",
    "build/repair/src/rtl/beam_tile.sv",
    "build/repair/src/rtl/bfn_ahb_slave.sv",
    "build/repair/src/rtl/bfn_align_buffer.sv",
    "build/repair/src/rtl/bfn_align_pairing.sv",
    "build/repair/src/rtl/bfn_broadcast.sv",
    "build/repair/src/rtl/bfn_chain.sv",
    "build/repair/src/rtl/bfn_collect.sv",
    "build/repair/src/rtl/bfn_control.sv",
    "build/repair/src/rtl/bfn_link_holdoff.sv",
    "build/repair/src/rtl/bfn_link_rx.sv",
    "build/repair/src/rtl/bfn_link_tx.sv",
    "build/repair/src/rtl/bfn_pairing_rule.sv",
    "build/repair/src/rtl/bfn_sequencer.sv",
    "build/repair/src/rtl/bfn_weight_loader.sv",
    "build/repair/src/rtl/bfn_weight_store.sv",
    "build/repair/src/rtl/ctl_config_receiver.sv",
    "build/repair/src/rtl/ctl_config_sender.sv",
    "build/repair/src/rtl/ctl_register_file.sv",
    "build/repair/src/rtl/ctl_resets.sv",
    "build/repair/src/rtl/ctl_row_receiver.sv",
    "build/repair/src/rtl/ctl_row_sender.sv",
    "build/repair/src/rtl/ctl_status_receiver.sv",
    "build/repair/src/rtl/ctl_status_sender.sv",
    "build/repair/src/rtl/rumonge_bfn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/repair/src/tb/bench_pkg.sv",
      "build/repair/src/tb/rumonge_bfn_tb.sv"
    ],
    "inc": [
      "build/repair/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=partial_load +period_ns=0.833",
      "+test=idle +period_ns=0.833",
      "+test=gaps +period_ns=0.833",
      "+test=skew +period_ns=0.833",
      "+test=slip,lost_marker +period_ns=0.833",
      "+test=core_reset,sync_race,sync_race_gaps +period_ns=0.833",
      "+test=fabric_reset +period_ns=0.833",
      "+test=neighbour_reset,credit_linkup +period_ns=0.833",
      "+test=reset_edges,reset_pending,head_saturate +period_ns=0.833",
      "+test=registers,symbol_len +period_ns=0.833",
      "+test=vectors +period_ns=0.833"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/repair/src/model/bfn_model.py",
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
