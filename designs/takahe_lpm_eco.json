{
  "top": "takahe_lpm",
  "files": [
    "build/eco/rtl/lpm_pkg.sv",
    "build/eco/rtl/lpm_axi_slave.sv",
    "build/eco/rtl/lpm_bank_bid.sv",
    "build/eco/rtl/lpm_bid_queue.sv",
    "build/eco/rtl/lpm_clock_divider.sv",
    "build/eco/rtl/lpm_clock_mux.sv",
    "build/eco/rtl/lpm_control.sv",
    "build/eco/rtl/lpm_counter.sv",
    "build/eco/rtl/lpm_credit_queue.sv",
    "build/eco/rtl/lpm_crossbar.sv",
    "build/eco/rtl/lpm_exit_queue.sv",
    "build/eco/rtl/lpm_inflight.sv",
    "build/eco/rtl/lpm_key_input.sv",
    "build/eco/rtl/lpm_node_eval.sv",
    "build/eco/rtl/lpm_node_ram.sv",
    "build/eco/rtl/lpm_partition.sv",
    "build/eco/rtl/lpm_partition_clocks.sv",
    "build/eco/rtl/lpm_queue.sv",
    "build/eco/rtl/lpm_result_ram.sv",
    "build/eco/rtl/lpm_result_table.sv",
    "build/eco/rtl/lpm_return.sv",
    "build/eco/rtl/lpm_root_lookup.sv",
    "build/eco/rtl/lpm_root_ram.sv",
    "build/eco/rtl/lpm_secded_decode.sv",
    "build/eco/rtl/lpm_secded_encode.sv",
    "build/eco/rtl/lpm_stage.sv",
    "build/eco/rtl/lpm_stage_index_fifo.sv",
    "build/eco/rtl/lpm_sync.sv",
    "build/eco/rtl/lpm_table_access.sv",
    "build/eco/rtl/lpm_top_clocks.sv",
    "build/eco/rtl/lpm_update_engine.sv",
    "build/eco/rtl/lpm_update_fifo.sv",
    "build/eco/rtl/takahe_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "update_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "takahe_lpm_tb",
    "files": [
      "build/eco/tb/lpm_bench_pkg.sv",
      "build/eco/tb/takahe_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench.keys.hex",
      "tests/cases/bench.latency.keys.hex",
      "tests/cases/bench.upd.hex",
      "tests/cases/change.change.upd.hex",
      "tests/cases/change.keys.hex",
      "tests/cases/change.upd.hex",
      "tests/cases/errors.change.upd.hex",
      "tests/cases/errors.keys.hex",
      "tests/cases/errors.upd.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=change",
      "+test=saturate",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_update",
      "+test=reset_together",
      "+test=reset_sweep",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "lpm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/takahe_lpm.tcl",
    "sdc": [
      "constraints/takahe_lpm.func.sdc",
      "constraints/takahe_lpm.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
