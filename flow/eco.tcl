source flow/common.tcl
source flow/vt_swap.tcl

# One ECO round on a routed database, from ECO_INPUT (with its SPEF from a session of its own, since
# extraction drops the router's patches from the database in memory) to ECO_OUTPUT.
#
# ECO_ROUTE=none  threshold swaps only (flow/vt_swap.tcl): no cell is added or moved, no wire changes,
#                 and slew misses, which need buffers, stay as they are.
# ECO_ROUTE=all   threshold swaps, then buffers and delay cells; every signal wire is then taken off and
#                 the block is routed again in detail from its global-route guides (incremental guides
#                 for the nets that changed). An incremental detailed route on the routed block stopped
#                 twice with DRT-1231, on untouched scan-enable pins at the edges of its workers
#                 (runs/slice-F.rst); a route with no wires left has none of those.
# ECO_ROUTE=incremental  the same repairs, but only the wires of nets whose pins changed or whose cells
#                 moved come off, and the detailed router routes those in the routed block, where it
#                 also rips up the kept wires about them. No level takes this mode (runs top 19 and 21).
# ECO_ROUTE=held  the nets of incremental mode and the nets in the input's markers are routed again,
#                 while every other signal and clock net is held as fixed special wires for the route
#                 (flow/hold.tcl) and gets its own wire back after it, each try in a session of its own
#                 (flow/held_route.tcl). Nets in the markers that a try leaves are routed again in the
#                 next, up to five tries. A database with markers goes through this round even without a
#                 timing miss. The antenna step below does not run in this mode; the kit's LEF has no
#                 antenna rules, so it finds none in the other modes either. The top takes this mode.
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage $::env(ECO_STAGE)
set route_mode $::env(ECO_ROUTE)
load_stage $input 0
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED TIMING
# The constraints are read after the parasitics (flow/common.tcl, load_stage).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
# As at the tree and global route stages: the top's constraints hold the scan enable by case analysis in
# both modes, so no hold check starts from it at sign-off. Left in, it was the worst hold of run top
# 16's ECO input (-58.3 ps into core_leaf_rst_n[3]), which the threshold swaps then chased.
if {$design eq "opl_top"} {
  set_false_path -hold -from [get_ports scan_en]
}
report_stage ${stage}_input
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "ECO INPUT: setup %.1f ps, hold %.1f ps, %d slew misses, SLVT %.1f%%" $setup_slack $hold_slack \
  $slew_misses [vt_slvt_percent]]

# Margins. Setup and slew read here as sign-off read them on slice F (-23.2 ps, 61 pins); hold
# at the port registers read up to 6.5 ps better here than there (-3.5 against -10.0 ps at FF on slice F),
# because the port budgets count from another reference register with both corners loaded.
set setup_margin 5
set hold_margin 12

# Paths from the stream input ports and from a hardened block's outputs take a margin of their own.
# The port budgets count from the register at the mean clock arrival, and read flat with the slices' registers
# that mean comes about 18 ps earlier than over the top's registers alone (flat timing on run top 17:
# 395.5 against 413.7 ps at FF), so every input port's hold reads that much worse there. The slices'
# outputs into the top's registers read up to 21 ps worse flat than through the slice's timing view
# (-9.5 ps flat at FF in shift mode against about 12 ps at the top alone).
set port_hold_margin $hold_margin
if {[info exists ::env(ECO_PORT_HOLD_MARGIN_PS)]} {
  set port_hold_margin $::env(ECO_PORT_HOLD_MARGIN_PS)
}
set slvt_limit $::env(SLVT_TARGET_PCT)

# The input's markers, from the report of the stage that routed it. Each net that a marker names, and
# each net on a pin that it names, is routed again in held mode. A line that names no known source is
# left aside; a marker whose sources give no net stops the stage in held mode.
set input_report $build_dir/reports/[file rootname [file tail $input]]_drc.rpt
proc marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  set markers 0
  foreach entry [lrange [regexp -all -inline -line {^\s*violation type.*$|^\s*srcs:.*$} $text] 0 end] {
    if {[regexp {violation type} $entry]} {
      incr markers
      continue
    }
    foreach source [lrange [regexp -inline {srcs:(.*)$} $entry] 1 1] {
      foreach item $source {
        set net NULL
        if {[regexp {^net:(.+)$} $item -> name]} {
          set net [$block findNet $name]
        } elseif {[regexp {^iterm:(.+)$} $item -> name]} {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [list $markers $nets]
}
set input_markers 0
set input_marker_nets {}
if {$route_mode eq "held"} {
  if {![file exists $input_report]} {
    error "held mode needs the input's marker report $input_report"
  }
  lassign [marker_nets $input_report] input_markers input_marker_nets
  puts "ECO INPUT: $input_markers markers, [dict size $input_marker_nets] nets in them"
  if {$input_markers && ![dict size $input_marker_nets]} {
    error "the input's $input_markers markers name no routable net"
  }
}

# Without a miss or a marker to route, or with repair turned off, the routed database goes on
# unchanged.
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
# The input's marker report, from the stage that routed it, goes with it as this stage's own.
if {($setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_misses == 0 && !$input_markers) || !$repair} {
  file copy -force $input $output
  file copy -force $input_report $build_dir/reports/${stage}_drc.rpt
  puts "ECO: no repair round (repair [expr {$repair ? "on" : "off"}])"
  exit
}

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
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
  }
  return $places
}

set places_before [cell_places]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# THRESHOLD SWAPS
set faster [vt_repair_setup $setup_margin $slvt_limit]
set slower [vt_repair_hold $hold_margin [expr {$setup_margin + 10}]]
puts [format "ECO THRESHOLDS: %d cells faster, %d slower, SLVT %.1f%%" [dict size $faster] [dict size $slower] \
  [vt_slvt_percent]]

if {$route_mode eq "none"} {
  report_stage $stage
  puts [format "ECO RESULT: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
  write_db $output
  exit
}

# BUFFERS
global_route -start_incremental

# Slew is repaired with a margin, because sign-off's own extraction reads a few slews a little longer
# than this session's SPEF (0.3216 ns against the FF library's 0.32 on a 98-pin net).
repair_design -slew_margin 10 -cap_margin 10
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# HOLD ON SIDE BRANCHES
# A hold path that ends on a flop with little setup, as behind the ingress ports, gets its delay cell at
# the input pin with the most setup slack along the path, so that it delays the short branch alone. The
# cell is the smallest that covers the missing hold at FF, where it takes about 40% of its time at SS.
set delay_cells {}
foreach {cell delay} {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R 45} {
  unset_dont_use [get_lib_cells */$cell]
  lappend delay_cells $cell $delay
}
set index 0
for {set round 0} {$round < 3} {incr round} {
  # A setup query frees the hold search's paths, so the paths are listed first.
  set hold_paths {}
  set listed {}
  set port_starts [concat [get_ports -quiet -filter "direction == input" {ing* egr*}] [get_cells -quiet -filter "ref_name == opl_slice" *]]
  foreach {target from} [list $port_hold_margin $port_starts $hold_margin {}] {
    set query [list -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $target]
    if {[llength $from]} {
      lappend query -from $from
    }
    foreach path_end [find_timing_paths {*}$query] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set endpoint [lindex $pins end]
      if {[dict exists $listed $endpoint]} continue
      dict set listed $endpoint 1
      lappend hold_paths [list $endpoint [get_property $path_end slack] [lrange $pins 0 end-1] $target]
    }
  }
  set inserted 0
  foreach hold_path $hold_paths {
    lassign $hold_path endpoint hold pins target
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
      if {$delay >= $target - $hold} break
    }
    if {$delay_cell eq ""} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $best] \
      -buffer_name eco_${stage}_hold_$index -net_name eco_${stage}_hold_net_$index
    puts [format "HOLD DELAY: %s, hold %.1f ps, %s at %s, setup %.1f ps" $endpoint $hold $delay_cell $best $best_setup]
    incr index
    incr inserted
  }
  if {!$inserted} break
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5

# LEGALISATION
# The cells that were there before, with their width, stay put while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 3] == [[$inst getMaster] getWidth]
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
set changed 0
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [lrange [dict get $places_before $name] 0 2] ne [lrange $place 0 2]} {
    incr changed
  }
}

# NEIGHBOURS
# In incremental mode the detailed router works out pin access only for cells on the nets that it
# routes, so an untouched cell that a new or moved cell abuts in its row can be left without an access
# point (DRT-1231 on _158105_/SE, a scan enable, 60% into the first pass of the top's ECO on run top 17).
# The nets of those cells are routed again too. The global router takes a net as changed once one of
# its pins is disconnected and connected again.
set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set neighbour_nets {}
if {$route_mode in {incremental held}} {
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours {}
  dict for {name value} $moved {
    set box [[$block findInst $name] getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max inst
      if {$x_min <= [$box xMax] + $gap && $x_max >= [$box xMin] - $gap && ![dict exists $moved [$inst getName]]} {
        dict set neighbours [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {![dict exists $neighbour_nets [$net getName]]} {
        dict set neighbour_nets [$net getName] 1
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  puts "ECO: [dict size $neighbours] cells beside new or moved ones, [dict size $neighbour_nets] of their nets routed again"
}

# The nets that changed get incremental guides; the routed wires fill the incremental router's grid, so
# its congestion is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
report_stage ${stage}_placed

# ROUTING
# Every signal and clock wire comes off, or in incremental mode those of the nets that changed; the
# guides stay.
set pins_after [net_pins]
set kept_guides {}
set route_names {}
set nets 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$route_mode in {incremental held}} {
    set touched [expr {[dict exists $neighbour_nets $name] || ![dict exists $pins_before $name]
      || [dict exists $input_marker_nets $name]
      || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    # The router takes every net that has guides, and keeps the wires of a net that has none. The
    # guides are kept aside, for a net that a marker or a pin without access names later.
    # In held mode every net keeps its guides here; each try's own session takes them off the nets
    # that it holds (flow/held_route.tcl).
    if {!$touched} {
      if {$route_mode eq "held"} continue
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] \
          [[$guide getBox] xMax] [[$guide getBox] yMax] [$guide isCongested] [$guide isConnectedToTerm]]
      }
      dict set kept_guides $name $guides
      $net clearGuides
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
  lappend route_names $name
}
puts "ECO: $changed cells added or moved, wires of $nets nets taken off, $unguided nets without guides"
if {$unguided} {
  error "$unguided nets have no global-route guides"
}

# HELD ROUTE
# Each try runs flow/held_route.tcl in a session of its own, from the database that the try before
# wrote: the router's state carries over from one route to the next within a session, and nets held
# in one route then stopped it in the next (DRT-0218). The first try routes the nets that
# changed, the nets beside moved cells and the nets in the input's markers; each later try the nets in
# the markers that the try before left, held or not. A pin without an access point (DRT-1231) adds the
# nets on its cell, so that the held wires about it come free, and the try runs again, up to three
# times in all. The last try's database and markers are the stage's.
if {$route_mode eq "held"} {
  set drc_report $build_dir/reports/${stage}_drc.rpt
  set passes 65
  if {[info exists ::env(ROUTE_PASSES)]} {
    set passes $::env(ROUTE_PASSES)
  }
  set try_input $build_dir/${stage}_held_0.odb
  write_db $try_input
  set route_nets {}
  foreach name $route_names {
    dict set route_nets $name 1
  }
  set tries 5
  set pin_stops 0
  set try 1
  while {1} {
    set names_file $build_dir/${stage}_held_$try.nets
    set channel [open $names_file w]
    puts $channel [join [dict keys $route_nets] "\n"]
    close $channel
    set try_output $build_dir/${stage}_held_$try.odb
    set try_log $build_dir/logs/${stage}_held_$try.log
    puts "ECO HELD ROUTE: try $try routes [dict size $route_nets] nets"
    set failed [catch {exec env HELD_INPUT=$try_input HELD_NETS=$names_file HELD_OUTPUT=$try_output \
      HELD_DRC=$drc_report ROUTE_PASSES=$passes openroad -exit -no_init flow/held_route.tcl > $try_log 2>@1} message]
    set channel [open $try_log]
    set log [read $channel]
    close $channel
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
      if {![llength $pins] || $pin_stops == 3} {
        error "ECO HELD ROUTE: try $try stopped ([file tail $try_log]): [lindex [split [string trim $log] "\n"] end]"
      }
      incr pin_stops
      set added 0
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        foreach cell_iterm [[$iterm getInst] getITerms] {
          set net [$cell_iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
          if {![dict exists $route_nets [$net getName]]} {
            dict set route_nets [$net getName] 1
            incr added
          }
        }
      }
      puts "ECO HELD ROUTE: try $try stopped by DRT-1231 on [expr {[llength $pins] / 2}] pins, $added nets on their cells added"
      if {!$added} {
        error "ECO HELD ROUTE: try $try stopped by DRT-1231 and no net is left to free"
      }
      continue
    }
    if {![regexp {HELD ROUTE: (\d+) markers} $log -> markers]} {
      error "ECO HELD ROUTE: try $try wrote no marker count ([file tail $try_log])"
    }
    puts "ECO HELD ROUTE: try $try, [dict size $route_nets] nets routed, $markers markers"
    set try_input $try_output
    if {!$markers || $try == $tries} break
    lassign [marker_nets $drc_report] listed next
    if {![dict size $next]} {
      error "ECO HELD ROUTE: the $markers markers of try $try name no routable net"
    }
    set route_nets {}
    foreach name [dict keys $next] {
      dict set route_nets $name 1
    }
    incr try
  }
  file copy -force $try_input $output
  puts "ECO DETAILED ROUTE: $markers markers"
  if {$markers} {
    puts "ECO DETAILED ROUTE: a miss, the $markers markers in [file tail $drc_report] go on to sign-off's routing check"
  }
  exit
}

# A pin left without an access point still stops the router (DRT-1231). Its cell then goes back to
# the master that it had before this stage where the repair gave it another of the same width, or
# else one site along its row into free space, and every net on the cell is routed again, up to three
# times; the pins are read from this stage's log. In the third trial on run top 17 the router stopped
# so on _158105_/SE, a scan flop whose place, master and nets this stage had not changed, with no new
# cell within 1.5 um.
proc shift_one_site {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach step [list $site [expr {-$site}]] {
    set x_min [expr {[$box xMin] + $step}]
    set x_max [expr {[$box xMax] + $step}]
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
          && [$other_box xMin] < $x_max && [$other_box xMax] > $x_min} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      return $step
    }
  }
  return 0
}
# A cell with a pin that the router found no access point for goes back to its master from before
# this stage where the repair gave it another of the same width, or else one site along its row into
# free space. Every net on it is returned.
proc free_pin {pin} {
  set block [ord::get_db_block]
  set nets {}
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    return $nets
  }
  set inst [$iterm getInst]
  set before [$inst getMaster]
  if {[dict exists $::masters_before [$inst getName]]} {
    set before [dict get $::masters_before [$inst getName]]
  }
  if {$before ne [$inst getMaster] && [$before getWidth] == [[$inst getMaster] getWidth]} {
    puts "ECO DETAILED ROUTE: [$inst getName] back from [[$inst getMaster] getName] to [$before getName]"
    $inst swapMaster $before
  } else {
    puts "ECO DETAILED ROUTE: [$inst getName] moved [shift_one_site $inst] DBU along its row"
  }
  foreach cell_iterm [$inst getITerms] {
    set net [$cell_iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# A new guide goes first in its net's list, so kept guides are made again from the last, which keeps
# the net's order.
# A net that kept its wires gets back its guides from the global route and loses its wires.
proc route_again {nets} {
  dict for {name net} $nets {
    if {![llength [$net getGuides]] && [dict exists $::kept_guides $name]} {
      foreach guide [lreverse [dict get $::kept_guides $name]] {
        lassign $guide layer via_layer x_min y_min x_max y_max congested to_term
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        $created setIsConnectedToTerm $to_term
      }
    }
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The markers of the last detailed route, as the router counts them. Its report must hold as many; a
# route without markers that wrote no report gets an empty one.
proc drc_markers {report} {
  set markers [detailed_route_num_drvs]
  if {![file exists $report]} {
    if {$markers} {
      error "the detailed route counts $markers markers and wrote no report $report"
    }
    close [open $report w]
  }
  set channel [open $report]
  set listed [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$listed != $markers} {
    error "$report lists $listed markers where the detailed route counts $markers"
  }
  return $markers
}

# In incremental mode the router cannot move a net that kept its wires, so a marker against such a net
# stays through every pass. Each net named in a marker that has no guides is then routed again as well,
# and the route runs again, up to three times.
# ECO_MOVE_PINS names pins that an earlier trial of the same repairs found without access, so that the
# router need not stop on them first.
set drc_report $build_dir/reports/${stage}_drc.rpt
set handled {}
if {[info exists ::env(ECO_MOVE_PINS)]} {
  set again {}
  foreach pin $::env(ECO_MOVE_PINS) {
    dict set handled $pin 1
    set again [dict merge $again [free_pin $pin]]
  }
  route_again $again
}
# ROUTE_PASSES caps the router's passes as at the route stage (65 unless set).
set passes 65
if {[info exists ::env(ROUTE_PASSES)]} {
  set passes $::env(ROUTE_PASSES)
}
set last_iteration [expr {$passes - 1}]
# A pin without an access point (DRT-1231) stops the router in either mode: its cell is freed as above
# and the route runs again, up to three times.
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1} message]
  set again {}
  if {$failed} {
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![info exists ::env(ECO_LOG)]} {
      error $message
    }
    set channel [open $::env(ECO_LOG)]
    set log [read $channel]
    close $channel
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      if {[dict exists $handled $pin]} continue
      dict set handled $pin 1
      set again [dict merge $again [free_pin $pin]]
    }
    puts "ECO DETAILED ROUTE: stopped by DRT-1231, [dict size $again] nets to route again"
    if {![dict size $again]} {
      error $message
    }
  } else {
    if {$route_mode ne "incremental" || $attempt == 3} break
    set markers [drc_markers $drc_report]
    if {!$markers} break
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    foreach {item name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]]} continue
      dict set again $name $net
    }
    puts "ECO DETAILED ROUTE: $markers markers, [dict size $again] nets in them that kept their wires to route again"
    if {![dict size $again]} break
  }
  route_again $again
}

# ANTENNAS
# Rerouted nets can break the antenna rules again; diodes from a repair need another detailed route.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "ECO ANTENNAS: $antennas nets over the rules"
if {$antennas ne "" && $antennas > 0 && $antenna_layers > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1
  set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
  puts "ECO ANTENNAS: $antennas nets over the rules after repair"
}

# Markers that the capped route leaves go on with the database, to sign-off's routing check; a route
# here that keeps the other nets' wires made markers faster than it cleared them
# (runs/route-repair.rst).
# Every net gets back the guides that an incremental route kept aside. A new guide goes first in its
# net's list, so they are made again from the last, which keeps the net's order.
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]]} continue
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested to_term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $created setIsConnectedToTerm $to_term
  }
}
set markers [drc_markers $drc_report]
puts "ECO DETAILED ROUTE: $markers markers"
if {$markers} {
  puts "ECO DETAILED ROUTE: a miss, the $markers markers in [file tail $drc_report] go on to sign-off's routing check"
}
write_db $output
