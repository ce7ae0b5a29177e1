{
  "top": "opl_top",
  "files": [
    "rtl/opl_pkg.sv",
    "rtl/opl_tables_pkg.sv",
    "rtl/opl_apb_regs.sv",
    "rtl/opl_attack.sv",
    "rtl/opl_clock_gate.sv",
    "rtl/opl_command_channel_apb.sv",
    "rtl/opl_command_channel_core.sv",
    "rtl/opl_core_control.sv",
    "rtl/opl_crossbar.sv",
    "rtl/opl_delay_line.sv",
    "rtl/opl_gain_stage.sv",
    "rtl/opl_link_stage.sv",
    "rtl/opl_power_meter.sv",
    "rtl/opl_reset_sync.sv",
    "rtl/opl_reset_tree.sv",
    "rtl/opl_rsqrt.sv",
    "rtl/opl_sequencer.sv",
    "rtl/opl_slice.sv",
    "rtl/opl_slice_egress.sv",
    "rtl/opl_slice_ingress.sv",
    "rtl/opl_solver.sv",
    "rtl/opl_solver_compressor.sv",
    "rtl/opl_solver_control.sv",
    "rtl/opl_solver_lane.sv",
    "rtl/opl_solver_levels.sv",
    "rtl/opl_solver_module_sum.sv",
    "rtl/opl_solver_multiplier.sv",
    "rtl/opl_solver_operands.sv",
    "rtl/opl_solver_radio.sv",
    "rtl/opl_sram_256x64.sv",
    "rtl/opl_store_bank.sv",
    "rtl/opl_stream_slice.sv",
    "rtl/opl_sync.sv",
    "rtl/opl_top.sv",
    "rtl/opl_window_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opl_tb",
    "files": [
      "tb/opl_tb_pkg.sv",
      "tb/opl_tb_source.sv",
      "tb/opl_tb_sink.sv",
      "tb/opl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=reset_peak +verilator+rand+reset+2 +verilator+seed+7",
      "+test=map_swap",
      "+test=order",
      "+test=stall",
      "+test=core_reset",
      "+test=skew",
      "+test=caps",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/opl_model.py",
  "macros": [
    "fakeram_256x64",
    "opl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/opl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
