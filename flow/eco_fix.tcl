source flow/common.tcl

# ROUTE REPAIR (6_1_fix, make LEVEL-eco_fix): the markers that the first ECO round's detailed route
# left, repaired on its routed database, from FIX_INPUT and that route's marker report FIX_DRC to
# FIX_OUTPUT. No stage of the chain reads its database (flow/backend.mk).
#
# A further detailed route of the whole level would start again from its first pass, so this stage
# routes again only the nets in or beside a marker. Those nets lose their wires and keep their
# global-route guides. Every other net is held for the route as fixed special wires (flow/hold.tcl)
# and gets its own wire back. Each trial routes from this stage's input in a session of its own
# (flow/held_route.tcl); each later trial takes the nets about the markers that are left as well, with
# a wider margin.
#
# A database without markers goes on unchanged. Markers that are left after the last trial go on with
# the database; the count is printed here and the router's report is ${stage}_drc.rpt.
set ::clock_tree_built 1
set input $::env(FIX_INPUT)
set output $::env(FIX_OUTPUT)
set markers_report $::env(FIX_DRC)
set stage $::env(FIX_STAGE)
set drc_report $build_dir/reports/${stage}_drc.rpt

# MARKERS
# A report holds one block per marker: a "violation type" line, then its sources (net:NAME,
# iterm:INSTANCE/PIN, inst:INSTANCE and others), a comment perhaps, and its box and layer. A line of
# any other form, or a marker without a box, stops the stage.
proc read_markers {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set marker {}
  foreach line $lines {
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      if {[llength $marker]} {
        lappend markers $marker
      }
      set marker [dict create type $type nets {} insts {} box {}]
    } elseif {![llength $marker]} {
      error "$report: a line before the first marker: $line"
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend marker nets $name
        } elseif {[regexp {^iterm:(.+)/[^/]+$} $source -> name] || [regexp {^inst:(.+)$} $source -> name]} {
          dict lappend marker insts $name
        }
      }
    } elseif {[regexp {^\s*comment:} $line]} {
      continue
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\)\s*on\s+Layer\s+(\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
          error "$report: a box that does not read as numbers: $line"
        }
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
    } else {
      error "$report: a line of no known form: $line"
    }
  }
  if {[llength $marker]} {
    lappend markers $marker
  }
  foreach marker $markers {
    if {![llength [dict get $marker box]]} {
      error "$report: a marker of type [dict get $marker type] without a box"
    }
  }
  return $markers
}

set markers [read_markers $markers_report]
set markers_in [llength $markers]
puts "ROUTE REPAIR INPUT: $markers_in markers in [file tail $markers_report]"
if {!$markers_in} {
  file copy -force $input $output
  file copy -force $markers_report $drc_report
  puts "ROUTE REPAIR: no marker, the database goes on unchanged"
  exit
}

load_stage $input 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set type_count {}
foreach marker $markers {
  dict incr type_count "[dict get $marker type] on [dict get $marker layer]"
}
dict for {type count} $type_count {
  puts "ROUTE REPAIR INPUT: $count x $type"
}

# NETS ABOUT THE MARKERS
proc routable {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Whether any wire segment or via of the net lies in one of the boxes (database units). The wire's path
# points are read in order, and two points one after the other in a path make a segment. A patch lies
# at a path point, which is read.
# One decoder serves every wire; deleting decoders from Tcl freed them twice and stopped the session.
set wire_decoder [odb::dbWireDecoder]
proc wire_meets {wire boxes} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      lassign $point x y
      if {[llength $last]} {
        lassign $last px py
        set piece [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
      } else {
        set piece [list $x $y $x $y]
      }
      set last $point
    } else {
      continue
    }
    foreach box $boxes {
      if {[overlaps $piece $box]} {
        return 1
      }
    }
  }
  return 0
}

# The nets that a marker names, the nets on the cells that it names (not on macros), and every signal
# net with wire within margin_um of a marker's box. A clock net is taken only where a marker names it
# or its cell, so that the tree's wires stay as the rounds after this one read them.
proc nets_about {markers margin_um} {
  global block dbu
  set margin [expr {round($margin_um * $dbu)}]
  set boxes {}
  set nets {}
  foreach marker $markers {
    lassign [dict get $marker box] x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {[routable $net]} {
        dict set nets $name $net
      }
    }
    foreach name [dict get $marker insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[routable $net]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  # A net's wires lie about its guides, so the box around its guides, grown by a micron, picks the nets
  # whose wires are read.
  set grow $dbu
  dict for {name net_box} $::guide_boxes {
    if {[dict exists $nets $name]} continue
    lassign $net_box x0 y0 x1 y1
    set net_box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set near {}
    foreach box $boxes {
      if {[overlaps $net_box $box]} {
        lappend near $box
      }
    }
    if {![llength $near]} continue
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_meets $wire $near]} {
      dict set nets $name $net
    }
  }
  return $nets
}

# GUIDES
# Every net's global-route guides are kept aside before any is taken off.
# The box around each net's guides is kept too.
set kept_guides {}
set guide_boxes {}
foreach net [$block getNets] {
  if {![routable $net]} continue
  set guides {}
  set net_box {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    if {[llength $net_box]} {
      lassign $net_box x0 y0 x1 y1
      set net_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      set net_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $guides]} {
    dict set kept_guides [$net getName] $guides
    dict set guide_boxes [$net getName] $net_box
  }
}
puts "ROUTE REPAIR: [dict size $kept_guides] nets with guides"

# TRIALS
# ROUTE_PASSES caps the router's passes as at the route stages (65 unless set). A pin without an
# access point (DRT-1231) stops the router: the nets of its cell and those beside it are added, and the
# trial counts as one.
set passes 65
if {[info exists ::env(ROUTE_PASSES)]} {
  set passes $::env(ROUTE_PASSES)
}
set routed {}
set left $markers_in
set routes 0
set handled {}
foreach margin {0.5 1.0 2.0} {
  set more [nets_about $markers $margin]
  set before [dict size $routed]
  set routed [dict merge $routed [dict filter $more script {name net} {dict exists $kept_guides $name}]]
  puts [format "ROUTE REPAIR TRIAL %d: margin %.1f um, %d nets about %d markers, %d nets routed again in all" \
    [expr {$routes + 1}] $margin [dict size $more] [llength $markers] [dict size $routed]]
  if {[dict size $routed] == $before && $routes} {
    puts "ROUTE REPAIR: no net is added by the wider margin"
    break
  }
  incr routes
  # Each trial runs flow/held_route.tcl in a session of its own, from the input database: the router's
  # state carries over from one route to the next within a session, and nets held in one trial then
  # stopped it in the next (DRT-0218).
  set names_file $build_dir/${stage}_trial_$routes.nets
  set channel [open $names_file w]
  puts $channel [join [dict keys $routed] "\n"]
  close $channel
  set trial_output $build_dir/${stage}_trial_$routes.odb
  set trial_log $build_dir/logs/${stage}_trial_$routes.log
  set failed [catch {exec env HELD_INPUT=$input HELD_NETS=$names_file HELD_OUTPUT=$trial_output \
    HELD_DRC=$drc_report ROUTE_PASSES=$passes openroad -exit -no_init flow/held_route.tcl > $trial_log 2>@1} message]
  set channel [open $trial_log]
  set log [read $channel]
  close $channel
  if {$failed} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      if {![dict exists $handled $pin]} {
        dict set handled $pin 1
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "ROUTE REPAIR TRIAL $routes stopped ([file tail $trial_log]): [lindex [split [string trim $log] "\n"] end]"
    }
    # The pins' cells become markers of their own for the next trial.
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the block"
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend markers [dict create type "pin access" layer - nets {} insts [list [$inst getName]] \
        box [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]]
    }
    puts "ROUTE REPAIR TRIAL $routes: stopped by DRT-1231 on [llength $pins] pins: [join $pins { }]"
    continue
  }
  if {![regexp {HELD ROUTE: (\d+) markers} $log -> left]} {
    error "ROUTE REPAIR TRIAL $routes wrote no marker count ([file tail $trial_log])"
  }
  set last_output $trial_output
  set listed [llength [read_markers $drc_report]]
  if {$listed != $left} {
    error "$drc_report holds $listed markers where the router counts $left"
  }
  puts "ROUTE REPAIR TRIAL $routes: $left markers after the route"
  if {!$left} break
  set markers [read_markers $drc_report]
}
if {![file exists $drc_report] || ![info exists last_output]} {
  error "no route of this stage wrote $drc_report"
}
puts "ROUTE REPAIR: $markers_in markers in, $left left after $routes routes, [dict size $routed] nets routed again"
if {$left} {
  puts "ROUTE REPAIR: $left markers go on with the database, to sign-off's routing check"
}
# The last trial's session gave every net its guides back and wrote its database before any
# extraction, which would drop the router's patches.
file copy -force $last_output $output
