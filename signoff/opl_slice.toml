include = "signoff/opl_slice.limits.toml"
design = "designs/opl_slice.json"
patience = 4

[vars]
build = "build"                  # signoff run ... -D build=build/OTHER for a trial build

[files]
synth = "$build/opl_slice/1_synth.v"
odb = "$build/opl_slice/6_final.odb"
gds = "$build/opl_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/opl_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/opl_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# PORT BUDGETS
# One set for all four placements, matching the slice's constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "opl_slice_ingress"
text = ["default: begin"]
reason = "drain_state is reset to DRAIN_IDLE and is assigned only its five named codes, so no input reaches the other three codes of its three bits"

# CLOCK GATE MONITORS
# The main bench with a monitor bound to every clock gate cell of the RTL. It reaches inside the
# design, so it stands apart from the bench that gate-level simulation repeats.
[[extra_bench]]
top = "opl_tb"
files = [
  "rtl/opl_pkg.sv",
  "rtl/opl_tables_pkg.sv",
  "rtl/opl_apb_regs.sv",
  "rtl/opl_attack.sv",
  "rtl/opl_command_channel_apb.sv",
  "rtl/opl_command_channel_core.sv",
  "rtl/opl_core_control.sv",
  "rtl/opl_crossbar.sv",
  "rtl/opl_link_stage.sv",
  "rtl/opl_reset_sync.sv",
  "rtl/opl_reset_tree.sv",
  "rtl/opl_rsqrt.sv",
  "rtl/opl_sequencer.sv",
  "rtl/opl_solver.sv",
  "rtl/opl_solver_compressor.sv",
  "rtl/opl_solver_control.sv",
  "rtl/opl_solver_lane.sv",
  "rtl/opl_solver_levels.sv",
  "rtl/opl_solver_module_sum.sv",
  "rtl/opl_solver_multiplier.sv",
  "rtl/opl_solver_operands.sv",
  "rtl/opl_solver_radio.sv",
  "rtl/opl_store_bank.sv",
  "rtl/opl_stream_slice.sv",
  "rtl/opl_sync.sv",
  "rtl/opl_top.sv",
  "rtl/opl_window_store.sv",
  "tb/opl_tb_pkg.sv",
  "tb/opl_tb_source.sv",
  "tb/opl_tb_sink.sv",
  "tb/opl_tb.sv",
  "tb/opl_tb_gate_monitor.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=workload +gate_monitors=4", "+test=slots +gate_monitors=4"]
