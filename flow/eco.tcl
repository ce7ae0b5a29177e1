source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/6_route.odb
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED TIMING
# The SPEF comes from a session of its own, since extraction drops the router's patches from the database
# in memory and this one may be written again.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_stage 6_1_eco_input
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "ECO INPUT: setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $slew_misses]

# Without a miss, or with repair turned off, the routed database goes on unchanged.
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if {($setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0) || !$repair} {
  file copy -force $build_dir/6_route.odb $build_dir/6_1_eco.odb
  puts "ECO: no repair round (repair [expr {$repair ? "on" : "off"}])"
  exit
}

# REPAIR ROUND
# Nets whose pins change and cells that are added, moved or resized lose their wires, and the router draws
# them again from incremental guides.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

set pins_before [net_pins]
set places_before [cell_places]

# ECO CELLS
# A new cell borrows the access points of a cell of its own master (see ACCESS POINTS below), so the
# repair uses only the masters that the routed block already holds.
set present {}
dict for {name place} $places_before {
  dict set present [lindex $place 3] 1
}
set absent {}
foreach cell [get_lib_cells *] {
  if {![dict exists $present [get_name $cell]]} {
    lappend absent $cell
  }
}
set_dont_use $absent

global_route -start_incremental

# Slew is repaired with a margin, because sign-off's own extraction reads a few slews a little longer
# than this session's SPEF (0.3216 ns against the FF library's 0.32 on a 98-pin net).
repair_design -slew_margin 10 -cap_margin 10
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}

# HOLD ON SIDE BRANCHES
# A hold path that ends on a flop with little setup, as behind the ingress ports, gets its delay cell at
# the input pin with the most setup slack along the path, so that it delays the short branch alone. The
# cell is the smallest that covers the missing hold at FF, where it takes about 40% of its time at SS.
set hold_margin 10
set delay_cells {}
foreach {cell delay} {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R 45} {
  if {[dict exists $present $cell]} {
    unset_dont_use [get_lib_cells */$cell]
    lappend delay_cells $cell $delay
  }
}
set index 0
for {set round 0} {$round < 3} {incr round} {
  # A setup query frees the hold search's paths, so the paths are listed first.
  set hold_paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend hold_paths [list [lindex $pins end] [get_property $path_end slack] [lrange $pins 0 end-1]]
  }
  set inserted 0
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
    if {$best eq ""} continue
    set delay_cell ""
    foreach {cell delay} $delay_cells {
      if {$delay * 2.5 > $best_setup - 10} break
      set delay_cell $cell
      if {$delay >= $hold_margin - $hold} break
    }
    if {$delay_cell eq ""} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $best] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts [format "HOLD DELAY: %s, hold %.1f ps, %s at %s, setup %.1f ps" $endpoint $hold $delay_cell $best $best_setup]
    incr index
    incr inserted
  }
  if {!$inserted} break
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 5

# LEGALISATION
# The cells that were there before stay put while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 3] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ACCESS POINTS
# The router takes its pin access from the database, where the first route left the access points that
# its wires end on, and so skips computing it again for every cell (half an hour of CPU time). A new or
# resized cell borrows the access of a cell with the same master and orientation on the same tracks.
set track_pitch 36
set places_after [cell_places]
set changed {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed $name
  }
}
set peers {}
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
    dict lappend peers [lindex $place 3]/[lindex $place 2] $name
  }
}
set lent 0
set orphans {}
foreach name $changed {
  lassign [dict get $places_after $name] x y orient master
  set peer ""
  if {[dict exists $peers $master/$orient]} {
    foreach candidate [dict get $peers $master/$orient] {
      lassign [dict get $places_after $candidate] peer_x peer_y
      if {($x - $peer_x) % $track_pitch == 0} {
        set peer [$block findInst $candidate]
        break
      }
    }
  }
  if {$peer eq ""} {
    lappend orphans $name
    continue
  }
  set inst [$block findInst $name]
  $inst setPinAccessIdx [$peer getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
    foreach point [[$peer findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
  incr lent
}
puts "ACCESS POINTS: $lent of [llength $changed] new or changed cells take a neighbour's, [llength $orphans] without"

# ROUTING
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# WORKER BOUNDARIES
# On a routed block the router's first pass loads the wires of every region and looks up each pin that a
# wire ends on among that pin's access points inside the region. A pin with shapes on M2, such as the scan
# enable of SDFHx1 (an M2 strip across the cell), can reach less than a track pitch across a region's edge,
# hold no access point on that side, and still have its wire end there. The router then stopped with
# DRT-1231 on an untouched flop (g_lane[0].u_delay.odd_half[5][15], SE). The nets on such pins are routed
# again with the others. The first pass splits the block every seven global-routing cells.
set pitch 36
set grid [$block getGCellGrid]
set planar {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
            dict set planar [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
set edges {}
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
  set kept {}
  for {set index 7} {$index < [llength $lines]} {incr index 7} {
    lappend kept [lindex $lines $index]
  }
  dict set edges $axis $kept
}
set boundary_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![dict exists $planar $master/[[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [$iterm getBBox]
    foreach axis {x y} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
      set lines [dict get $edges $axis]
      set index [lsearch -integer -sorted -bisect $lines $high]
      if {$index < 0} continue
      set line [lindex $lines $index]
      if {$line >= $low && ($line - $low < $pitch || $high - $line < $pitch)} {
        dict set touched [$net getName] 1
        incr boundary_pins
      }
    }
  }
}
puts "WORKER BOUNDARIES: $boundary_pins pins on M2 within a track of a region's edge"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells added or changed, [dict size $touched] nets routed again"

# The routed wires fill the incremental router's grid, so its congestion is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_1_eco_congestion.rpt

# A cell without borrowed access needs the router's own pin access, which is computed for every cell.
set access_option -no_pin_access
if {[llength $orphans]} {
  puts "ECO: pin access computed again for [join $orphans {, }]"
  set access_option {}
}
set drc_report $build_dir/reports/6_1_eco_drc.rpt
detailed_route {*}$access_option -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "ECO DETAILED ROUTE: $markers markers"
if {$markers} {
  error "the ECO's detailed route left $markers markers"
}
write_db $build_dir/6_1_eco.odb
