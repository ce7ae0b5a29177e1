source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_cts.odb
set top_layer $::env(MAX_ROUTING_LAYER)
# As at the tree stage: the top's constraints hold the scan enable by case analysis in both modes, so no
# hold check starts from it at sign-off. Left in, it gave run top 9's hold repair 902 endpoints, the worst
# on a scan-enable pin (-67.0 ps).
if {$design eq "opl_top"} {
  set_false_path -hold -from [get_ports scan_en]
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# GLOBAL ROUTE
# The router stops with an error on any overflow left after its congestion iterations.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_layer_adjustments $top_layer
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/6_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global_route

# REPAIR
# Wire delays from the global route replace the placement estimate, so slew, setup and hold are repaired
# once more, and only the nets that the repair touched are routed again.
proc reroute_repaired {report} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/$report.rpt
  estimate_parasitics -global_routing
}

repair_design -slew_margin 10 -cap_margin 10
reroute_repaired 6_repair_design_congestion

# PORT WIRES
# The top's port wires run up to 280 um through the channel band from one driver. Routed and extracted,
# their slews read about twice this stage's estimate (0.523 ns against 0.272 ns on egr0_tdata[43] in
# run top 6), and 229 pins missed the limit. The nets between the port buffers and the logic are
# repaired once more on their own, to a 150 um wire and a 40% slew margin, while every other net is
# held; a cap for every net put buffers into the band for the spine's own wires and overflowed the
# band's entrance (run top 8). On run top 6's global route this inserted 236 buffers in 150 nets and left
# no overflow.
if {$design eq "opl_top"} {
  set port_nets {}
  foreach pin [concat [get_pins -quiet output*/A] [get_pins -quiet input*/Y]] {
    dict set port_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $port_nets [get_full_name $net]]} {
      lappend held $net
    }
  }
  set cells_before [llength [get_cells *]]
  set_dont_touch $held
  repair_design -slew_margin 40 -max_wire_length 150
  unset_dont_touch $held
  puts "PORT WIRES: [dict size $port_nets] nets, [expr {[llength [get_cells *]] - $cells_before}] buffers"
  reroute_repaired 6_repair_port_wires_congestion
}
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold repair at the slice only. Against the global route's parasitics every hold buffer re-routes its
# nets and searches the congestion map for their neighbours (RepairHold::makeHoldDelay, then
# GlobalRouter::updateDirtyRoutes and FastRouteCore::findNetsNearPosition in a stack trace): about 13 s
# a buffer on the top in run top 11, and about 2 minutes a buffer in run top 14, whose one pass had
# added 15 buffers for 940 endpoints after 35 minutes. Against placement parasitics (run top 12) the
# repair saw 89 endpoints instead of 895, and the incremental route after it crashed in the detailed
# placement. The top's hold misses at this stage are reported and go on to the detailed route, within
# the gate below; the ECO stage reads them on extracted parasitics.
# At the top, the setup repair's new and resized cells are then legalised and their nets routed again
# here, as the slice's are after its hold repair. Without that step (7508150), run top 15's detailed
# route started from 459 overlapping cells, left 394 markers after eight passes, and its extraction
# stopped on a wire between two overlapping cells (ODB-0390).
if {$design eq "opl_top"} {
  reroute_repaired 6_repair_setup_congestion
  set hold_ends [sta::endpoint_violation_count min]
  puts [format "HOLD AT GLOBAL ROUTE: %d endpoints, worst %.1f ps, not repaired at this stage" $hold_ends \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 20
  reroute_repaired 6_repair_timing_congestion
}
report_stage 6_global_route_repair

# ANTENNAS
# Diodes go in only where the technology LEF states antenna rules.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
puts "ANTENNA RULES: $antenna_layers layers"
if {$antenna_layers > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# GLOBAL ROUTE GATE
# Detailed routing takes half the run, so it starts only from a legal placement and from a global route
# that is close to closure. check_placement stops the stage on any overlap or cell off its row.
check_placement -verbose -report_file $build_dir/reports/6_groute_placement.rpt
puts "GLOBAL ROUTE GATE: placement legal"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "GLOBAL ROUTE GATE: setup %.1f ps, hold %.1f ps, limit %s ps" $setup_slack $hold_slack \
  $::env(ROUTE_SLACK_LIMIT_PS)]
if {$setup_slack < -$::env(ROUTE_SLACK_LIMIT_PS) || $hold_slack < -$::env(ROUTE_SLACK_LIMIT_PS)} {
  error "timing at global route is beyond the limit for detailed routing"
}

# The global route's guides go into the checkpoint, so that detailed routing can start again from it.
write_db $build_dir/6_groute.odb
