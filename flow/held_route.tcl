source flow/common.tcl
source flow/hold.tcl

# ONE HELD ROUTE, in a session of its own: from HELD_INPUT to HELD_OUTPUT, the nets named in the file
# HELD_NETS (one name a line) are routed in detail from their guides, while every other signal and
# clock net with a wire is held as fixed special wires (flow/hold.tcl). The router's markers go to
# HELD_DRC; ROUTE_PASSES caps its passes.
#
# Each route runs in a session of its own because the router's state carries over from one
# detailed_route to the next within a session: nets held in one route and routed in the next then
# stopped it with DRT-0218 ("Guide is not connected to design") after warnings that their pins lay
# outside their guides, and the same route in a new session read from the written database ended
# normally (runs/held-route.rst).
#
# Every net's guides as they come in are kept and made again before the database is written, so that
# nothing that the router leaves in the guides of the nets that it routes reaches the next route. A new guide goes first in its net's list, so kept guides are made again from the
# last, which keeps the net's order.
set ::clock_tree_built 1
read_db $::env(HELD_INPUT)
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set channel [open $::env(HELD_NETS)]
set route {}
foreach name [split [read $channel] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "HELD ROUTE: no net $name in the block"
  }
  dict set route $name $net
}
close $channel

proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}
set kept {}
foreach net [$block getNets] {
  if {![routable $net]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set kept [$net getName] $guides
}
proc give_guides {net} {
  $net clearGuides
  foreach guide [lreverse [dict get $::kept [$net getName]]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $created setIsConnectedToTerm $to_term
  }
}

set held {}
set unguided 0
foreach net [$block getNets] {
  if {![routable $net]} continue
  if {[dict exists $route [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  } else {
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
}
if {$unguided} {
  error "HELD ROUTE: $unguided nets to route have no guides"
}
set start [clock seconds]
set boxes [hold_nets $held]
puts "HELD ROUTE: [dict size $route] nets to route, [llength $held] held as $boxes special boxes ([expr {[clock seconds] - $start}] s)"

set passes 65
if {[info exists ::env(ROUTE_PASSES)]} {
  set passes $::env(ROUTE_PASSES)
}
set drc_report $::env(HELD_DRC)
file delete $drc_report
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter [expr {$passes - 1}] -verbose 1} message]
release_nets
if {$failed} {
  error $message
}
foreach net [$block getNets] {
  if {[routable $net] && [dict exists $kept [$net getName]]} {
    give_guides $net
  }
}

# The router's count, which its report must list; a route without markers may write no report.
set markers [detailed_route_num_drvs]
if {![file exists $drc_report]} {
  if {$markers} {
    error "HELD ROUTE: the router counts $markers markers and wrote no report $drc_report"
  }
  close [open $drc_report w]
}
set channel [open $drc_report]
set listed [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$listed != $markers} {
  error "HELD ROUTE: $drc_report lists $listed markers where the router counts $markers"
}
# The database is written ahead of any extraction, which would drop the router's patches.
write_db $::env(HELD_OUTPUT)

# PATCHES AGAINST HELD WIRES
# The router takes its min-area patches and a held net's special boxes both as fixed shapes and judges
# no corner spacing between two fixed shapes, so that a patch of a routed net can end too close to a
# held net's corner while the router counts no marker (run slice O, runs/slice-O.rst). With every net
# back on its own regular wire, flow/held_check.tcl has the router's checker judge the patches of the
# routed nets, in a session of its own: in this one the checker reads the router's own copy of the
# block, held nets and all, and found none of them. Its markers are listed with the router's and
# counted with them, so that the next try routes the nets in them.
set log [file rootname $::env(HELD_OUTPUT)]_check.log
if {[catch {exec env HELD_CHECK_DB=$::env(HELD_OUTPUT) HELD_NETS=$::env(HELD_NETS) HELD_DRC=$drc_report \
    openroad -exit -no_init flow/held_check.tcl > $log 2>@1} message]} {
  error "HELD ROUTE: the check of the patches stopped ([file tail $log]): $message"
}
set channel [open $log]
set text [read $channel]
close $channel
if {![regexp -line {^HELD CHECK: (\d+) markers at patches against held wires.*$} $text line found]} {
  error "HELD ROUTE: the check of the patches wrote no count ([file tail $log])"
}
puts $line
puts "HELD ROUTE: [expr {$markers + $found}] markers"
