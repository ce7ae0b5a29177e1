set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 889 shift 10000} $mode]
set apb_period 10000

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# APB CLOCK
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every crossing ends on a two-flop synchronizer or on a register that
# samples data which the command handshake holds still, and each is listed below.

# Command request and APB-side reset state into the core's synchronizers
set core_synchronizers [get_pins {u_channel_core.u_request_sync.stage1*/D u_channel_core.u_alive_sync.stage1*/D}]
# Bounded to one core period from the launching register, whatever the clock latencies.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to $core_synchronizers 889
# No hold check, since no apb_clk edge is related to a core_clk edge. The bound above stays.
set_false_path -hold -from [get_clocks apb_clk] -to $core_synchronizers

# Command code and shadow set into the core
set core_samples [get_cells {command_code_core* cfg_enable* cfg_bypass* cfg_map* cfg_cap_module* cfg_cap_total*
  cfg_weights* readback_address* u_core_control.map_same* u_core_control.store_bank*}]
# The core samples these only while the synchronized request is high, and the handshake holds them from
# before the request rises until the acknowledge returns. Bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to $core_samples 889
# No hold check between unrelated clock edges. The bound above stays.
set_false_path -hold -from [get_clocks apb_clk] -to $core_samples

# Acknowledge and core-side reset state into the APB side's synchronizers
set apb_synchronizers [get_pins {u_channel_apb.u_acknowledge_sync.stage1*/D u_channel_apb.u_alive_sync.stage1*/D}]
# Bounded to one core period from the launching register, whatever the clock latencies.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $apb_synchronizers 889
# No hold check between unrelated clock edges. The bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to $apb_synchronizers

# Capture and store-read results into the APB side
set apb_samples [get_cells {u_apb_regs.sticky* u_apb_regs.levels_module* u_apb_regs.level_total*
  u_apb_regs.pass_max* u_apb_regs.window_count* u_apb_regs.commit_window* u_apb_regs.core_loaded*
  u_apb_regs.store_data*}]
# The APB side samples these only on the synchronized acknowledge, and the core holds them until the
# request falls. Bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $apb_samples 889
# No hold check between unrelated clock edges. The bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to $apb_samples

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays take a wider derate at both corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan enable low and shift mode holds it high.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Ingress streams from crest-factor reduction
set ingress_in [get_ports {ing*_tdata[*] ing*_tuser[*] ing*_tvalid ing*_tlast}]
set_input_delay {*}$core_outside -max 400 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 400 [get_ports ing*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ing*_tready]

# Egress streams to predistortion
set egress_out [get_ports {egr*_tdata[*] egr*_tuser[*] egr*_tvalid egr*_tlast}]
set_output_delay {*}$core_outside -max 356 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 356 [get_ports egr*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports egr*_tready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Scan, at 40% of the chain's clock period outside the block: chains 0 to 69 shift on the core clock
# and chains 70 and 71 on the APB clock.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 70} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[70] scan_in[71]}]
set apb_scan_out [get_ports {scan_out[70] scan_out[71]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out
# Functional mode only: no setup from the scan inputs; hold stays timed.
if {$mode eq "func"} {
  # In functional mode the case analysis above holds the scan enable low, and every scan input reaches
  # only scan data pins of scan flops whose scan enable it holds low (proved on the netlists by the own
  # check scan_func), so no functional capture follows a scan input.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# RESETS
# Both resets assert asynchronously and reach only their synchronizers, which release them on their own
# clock. Each keeps a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] 889
# Asynchronous assertion has no hold requirement; the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
