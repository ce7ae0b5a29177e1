source flow/common.tcl

set ::clock_tree_built 1
# The constraints are read once the global route gives wire parasitics (flow/common.tcl, load_stage).
load_stage $build_dir/5_cts.odb 0
set top_layer $::env(MAX_ROUTING_LAYER)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# PIN DENSITY
# Run top 16 left 87 of its 94 detailed-route markers (shorts, end-of-line and cut spacing on M2 to V3)
# in a strip of the spine, x 218 to 234 um and y 102 to 108 um, where 219 AO32x1 and 47 OR4x1 of a wide
# select stood side by side. Counted in 5 um squares, the eight squares over that strip held the most
# signal pins of the whole top, 22.5 to 24.2 a square micron against 21 or less elsewhere but one. Each
# cell in a square over PIN_DENSITY_LIMIT pins a square micron gets one site of padding on each side
# and is legalised again, before the global route, so that the router has room to reach the pins. The
# padding stays on these cells in every later legalisation of this stage.
if {[info exists ::env(PIN_DENSITY_LIMIT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set square 5.0
  set pins_in {}
  set cells_in {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $square)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $square)}]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict incr pins_in $key $signal_pins
    dict lappend cells_in $key [$inst getName]
  }
  set padded {}
  set dense 0
  dict for {key count} $pins_in {
    if {$count / ($square * $square) > $::env(PIN_DENSITY_LIMIT)} {
      incr dense
      lappend padded {*}[dict get $cells_in $key]
    }
  }
  # Each name is looked up on its own: get_cells on the list of database names escaped their brackets
  # twice, and 17 registers of run top 25 (STA-0349) went without padding. A name not found stops.
  if {[llength $padded]} {
    set padded_cells {}
    foreach name $padded {
      set cell [sta::find_instance $name]
      if {$cell eq "NULL" || $cell eq ""} {
        error "PIN DENSITY: cell $name not found"
      }
      lappend padded_cells $cell
    }
    set_placement_padding -instances $padded_cells -left 1 -right 1
    detailed_placement
  }
  puts "PIN DENSITY: $dense squares of ${square} um over $::env(PIN_DENSITY_LIMIT) pins/um2, [llength $padded] cells padded"
}

# CLOCK PINS
# On the top's south edge the pins stand one M5 track apart. The clock ports' wires left spacing markers
# to their neighbours there in run top 16 (core_clk to scan_en and scan_in[0], apb_clk to scan_out[59]).
# Each clock port moves along its edge to the nearest track with no other pin within CLOCK_PIN_TRACKS
# tracks.
if {[info exists ::env(CLOCK_PIN_TRACKS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach clock_name {core_clk apb_clk} {
    set bterm [$block findBTerm $clock_name]
    if {$bterm eq "NULL"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set pitch [$layer getPitch]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set others {}
    foreach other [$block getBTerms] {
      if {$other eq $bterm} continue
      foreach bpin [$other getBPins] {
        foreach other_box [$bpin getBoxes] {
          if {[$other_box getTechLayer] ne $layer || [$other_box yMin] != [$box yMin]} continue
          lappend others [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        }
      }
    }
    set clearance [expr {$::env(CLOCK_PIN_TRACKS) * $pitch}]
    set found ""
    for {set step 0} {$step < 2000 && $found eq ""} {incr step} {
      foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
        set free 1
        foreach other_x $others {
          if {abs($other_x - $candidate) <= $clearance} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $candidate
          break
        }
      }
    }
    if {$found eq ""} {
      error "no free track for $clock_name on its edge"
    }
    place_pin -pin_name $clock_name -layer [$layer getName] \
      -location [list [expr {double($found) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts [format "CLOCK PINS: %s from x %.3f to %.3f um" $clock_name [expr {double($x) / $dbu}] [expr {double($found) / $dbu}]]
  }
}

# GLOBAL ROUTE
# The router stops with an error on any overflow left after its congestion iterations.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_layer_adjustments $top_layer
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/6_global_route_congestion.rpt
estimate_parasitics -global_routing
read_constraints
# As at the tree stage: the top's constraints hold the scan enable by case analysis in both modes, so no
# hold check starts from it at sign-off. Left in, it gave run top 9's hold repair 902 endpoints, the worst
# on a scan-enable pin (-67.0 ps).
if {$design eq "opl_top"} {
  set_false_path -hold -from [get_ports scan_en]
}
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

# GROUTE_SLEW_MARGIN (percent, 10 unless set) is the slew margin of this repair. The top's routed and
# extracted slews read up to 35% over the limit (432 ps against 320 ps on _126002_/A2 in run top 16's
# ECO input, 162 pins over), which a margin of 10% at this stage did not foresee.
set slew_margin 10
if {[info exists ::env(GROUTE_SLEW_MARGIN)]} {
  set slew_margin $::env(GROUTE_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin 10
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

# The repair's own hold search runs at the slice only. Against the global route's parasitics every hold
# buffer re-routes its nets and searches the congestion map for their neighbours
# (RepairHold::makeHoldDelay, then GlobalRouter::updateDirtyRoutes and
# FastRouteCore::findNetsNearPosition in a stack trace): about 13 s a buffer on the top in run top 11,
# and about 2 minutes a buffer in run top 14, whose one pass had added 15 buffers for 940 endpoints after
# 35 minutes. Against placement parasitics (run top 12) the repair saw 89 endpoints instead of 895, and
# the incremental route after it crashed in the detailed placement. The top places its delay cells by
# listed paths instead, below.
# At the top, the setup repair's new and resized cells are then legalised and their nets routed again
# here, as the slice's are after its hold repair. Without that step (7508150), run top 15's detailed
# route started from 459 overlapping cells, left 394 markers after eight passes, and its extraction
# stopped on a wire between two overlapping cells (ODB-0390).
if {$design eq "opl_top"} {
  reroute_repaired 6_repair_setup_congestion
  set hold_ends [sta::endpoint_violation_count min]
  puts [format "HOLD AT GLOBAL ROUTE: %d endpoints, worst %.1f ps" $hold_ends \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # HOLD DELAY CELLS
  # The top's hold misses after the tree come from skew between its branches: in run top 16, bank 0's
  # readback_data_valid, on the branch of ungated registers, reached the scan data pin of a solver lane's
  # register 70 ps before that register's clock at FF, over a wire and no gate (-28.9 ps at sign-off,
  # 218 endpoints at this stage). Instead of the repair's search, which reroutes its nets buffer by buffer,
  # the paths are listed first with the setup slack of each pin along them; each path then gets one
  # delay cell at the input pin with the most setup slack, inside one incremental route. A round ends
  # with the nets routed again, and the next round reads the hold that is left.
  set hold_target 12
  if {[info exists ::env(TOP_HOLD_TARGET_PS)]} {
    set hold_target $::env(TOP_HOLD_TARGET_PS)
  }
  # The delay cells and the hold that each buys at FF; each takes up to 3.2 times as long at SS.
  set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R 45}
  set total_cells 0
  for {set round 0} {$round < 3} {incr round} {
    set hold_paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $hold_target] {
      set pins {}
      foreach point [lrange [get_property $path_end points] 1 end] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend hold_paths [list [lindex $pins end] [get_property $path_end slack] $pins]
    }
    # Setup slack of every input pin along the paths, read before any cell goes in.
    set chosen {}
    foreach hold_path $hold_paths {
      lassign $hold_path endpoint hold pins
      set best ""
      set best_setup -1e9
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      if {$best eq "" || [dict exists $chosen $best]} continue
      set delay_cell ""
      foreach {cell delay} $delay_cells {
        if {$delay * 3.2 > $best_setup - 10} break
        set delay_cell $cell
        if {$delay >= $hold_target - $hold} break
      }
      if {$delay_cell eq ""} {
        puts [format "HOLD DELAY: %s, hold %.1f ps, no delay cell fits the setup slack %.1f ps at %s" \
          $endpoint $hold $best_setup $best]
        continue
      }
      dict set chosen $best [list $delay_cell $endpoint $hold $best_setup]
    }
    if {![dict size $chosen]} break
    global_route -start_incremental
    set index 0
    dict for {pin entry} $chosen {
      lassign $entry delay_cell endpoint hold setup
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -buffer_name top_hold_${round}_$index -net_name top_hold_net_${round}_$index
      puts [format "HOLD DELAY: %s, hold %.1f ps, %s at %s, setup %.1f ps" $endpoint $hold $delay_cell $pin $setup]
      incr index
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/6_repair_hold_congestion.rpt
    estimate_parasitics -global_routing
    incr total_cells $index
    puts [format "HOLD ROUND %d: %d paths within %s ps, %d delay cells, worst hold now %.1f ps at %d endpoints" \
      $round [llength $hold_paths] $hold_target $index [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      [sta::endpoint_violation_count min]]
  }
  puts "HOLD DELAY CELLS: $total_cells"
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
