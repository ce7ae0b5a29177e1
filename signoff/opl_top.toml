include = ["signoff/opl_top.limits.toml", "signoff/opl_top.bumps.toml"]
design = "design.json"
patience = 6

[vars]
build = "build"                  # signoff run ... -D build=build/OTHER for a trial build

[files]
synth = "$build/opl_top/1_synth.v"
odb = "$build/opl_top/6_final.odb"
gds = "$build/opl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/opl_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/opl_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "opl_slice"
lef = "$build/opl_slice/views/opl_slice.lef"
gds = "$build/opl_slice/6_final.gds"
lib = { slow = "$build/opl_slice/views/opl_slice_slow.lib", fast = "$build/opl_slice/views/opl_slice_fast.lib", typical = "$build/opl_slice/views/opl_slice_typ.lib" }

# CLOCK-DOMAIN CROSSINGS
# apb_clk and core_clk are asynchronous (Ouistreham-OPL interface, Top-level ports). One four-phase command channel
# carries every transfer between them (same document, Command channel): the request and the acknowledge are
# levels, each taken through a two-flop synchroniser; the buses that cross are held stable around them
# and are taken only in a cycle that the synchronised level qualifies.
[[crossing]]
scheme = "synchroniser"
from = ["command_acknowledge", "command_request"]
reason = "the command channel's request and acknowledge levels, each into its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_rst_sync_n", "u_core_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through the core domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["apb_rst_sync_n", "u_apb_reset_sync.stage1"]
reason = "APB reset, asserted asynchronously and released through the APB domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_channel_apb.core_alive_async", "u_channel_core.apb_alive_async"]
reason = "each domain's out-of-reset level, a leaf of its reset tree, into the other domain's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["store_address", "command_code_apb", "shadow_weights", "shadow_map", "shadow_cap_total", "shadow_cap_module", "shadow_control"]
reason = "APB-side buses held stable while the request is high; the core takes them on the synchronised request's first cycle (command start) or on the commit that it qualifies"

[[crossing]]
scheme = "qualified"
from = ["store_result", "capture_result"]
reason = "core-side holding registers, written before the acknowledge rises and held until the request falls; the APB side takes them on the synchronised acknowledge"

# In functional mode the constraints take no setup from the scan inputs (scan_en is held low there), so the
# search counts each scan input that enters a slice as asynchronous. Inside the slice such a pin reaches
# only the scan data pin of its chain's first flop, whose scan enable functional mode holds low; shift
# mode times it against core_clk.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs into the slices' chains: in functional mode scan_en is held low and the chains' first flops take their functional data, so nothing is captured from these pins; shift mode times them against core_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# PORT BUDGETS
# Scan ports in functional mode, and every port in shift mode, as the constraints set them. The
# functional budgets of the streams and APB are the specification's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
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
files = ["tb/opl_tb_pkg.sv", "tb/opl_tb_source.sv", "tb/opl_tb_sink.sv", "tb/opl_tb.sv", "tb/opl_tb_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +gate_monitors=4", "+test=slots +gate_monitors=4"]
