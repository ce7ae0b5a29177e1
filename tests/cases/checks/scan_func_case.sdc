set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 889 shift 10000} $mode]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
set scan_ports [get_ports {scan_en scan_in[*] ing0_tvalid}]
set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] $scan_ports
set_input_delay -clock core_clk -min 0 $scan_ports
set_output_delay -clock core_clk -max [expr {0.4 * $core_period}] [get_ports {scan_out[*] egr0_tvalid}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*] egr0_tvalid}]
