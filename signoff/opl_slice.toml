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
