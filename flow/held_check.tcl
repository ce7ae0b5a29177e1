source flow/common.tcl
source flow/hold.tcl

# PATCHES AGAINST HELD WIRES, in a session of its own after a held route (flow/held_route.tcl).
# HELD_CHECK_DB is the route's database, with every net back on its own regular wire; HELD_NETS names the
# nets that the route routed; HELD_DRC is the route's marker report, to which this appends.
#
# The router takes its min-area patches and a held net's special boxes both as fixed shapes, and judges
# no corner spacing between two fixed shapes, so that a patch on a routed net may end closer to a held
# net's corner than the rule allows while the router counts no marker (run slice O: 19 corner-spacing
# markers in sign-off, 18 of them at such a patch, runs/slice-O.rst). With every net on its regular
# wire, the router's checker (drt::check_drc) judges them. It runs over the patches of the routed nets,
# in boxes of HELD_CHECK_TILE_UM (40 um) about them, and each marker that names the net of a patch
# within 40 nm of it is listed and counted, so that the next try routes the nets in it, the held net
# among them. A marker elsewhere in a box is left aside: the checker reads a box without the wires
# that cross its edge. On run slice O's first ECO round this found 18 markers, and on the same 98 nets
# in the first route's database none.
read_db $::env(HELD_CHECK_DB)
set block [ord::get_db_block]
set drc_report $::env(HELD_DRC)
set channel [open $::env(HELD_NETS)]
set route {}
foreach name [split [read $channel] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "HELD CHECK: no net $name in the block"
  }
  dict set route $name $net
}
close $channel
proc net_patches {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::hold_decoder
  $decoder begin $wire
  set layer NULL
  set point {}
  set patches {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      continue
    }
    set id [$decoder getJunctionId]
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set point [[$wire getShape $id] getViaXY]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$id + $i}]]
      }
      lassign $offsets dx1 dy1 dx2 dy2
      lappend patches [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $patches
}
set dbu [$block getDbUnitsPerMicron]
set tile_um 40
if {[info exists ::env(HELD_CHECK_TILE_UM)]} {
  set tile_um $::env(HELD_CHECK_TILE_UM)
}
set tile [expr {int($tile_um * $dbu)}]
set reach [expr {int(0.04 * $dbu)}]
set margin [expr {int(0.2 * $dbu)}]
set tiles {}
set patch_count 0
dict for {name net} $route {
  foreach patch [net_patches $net] {
    lassign $patch layer x0 y0 x1 y1
    set key "[expr {$x0 / $tile}],[expr {$y0 / $tile}]"
    dict lappend tiles $key [list $name {*}$patch]
    incr patch_count
  }
}
set start [clock seconds]
set check_report [file rootname $drc_report]_held_check.rpt
set found {}
dict for {key patches} $tiles {
  set bx0 1e18
  set by0 1e18
  set bx1 -1e18
  set by1 -1e18
  foreach patch $patches {
    lassign $patch name layer x0 y0 x1 y1
    set bx0 [expr {min($bx0, $x0)}]
    set by0 [expr {min($by0, $y0)}]
    set bx1 [expr {max($bx1, $x1)}]
    set by1 [expr {max($by1, $y1)}]
  }
  file delete $check_report
  drt::check_drc -box [list [expr {int($bx0) - $margin}] [expr {int($by0) - $margin}] [expr {int($bx1) + $margin}] \
    [expr {int($by1) + $margin}]] -output_file $check_report
  if {![file exists $check_report]} {
    error "HELD CHECK: the router's checker wrote no report for the box about [llength $patches] patches at $key"
  }
  set channel [open $check_report]
  set text [read $channel]
  close $channel
  foreach {entry type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    foreach patch $patches {
      lassign $patch name player px0 py0 px1 py1
      if {$player ne $layer || [lsearch -exact [split $sources " "] "net:$name"] < 0} continue
      if {$mx1 < $px0 - $reach || $mx0 > $px1 + $reach || $my1 < $py0 - $reach || $my0 > $py1 + $reach} continue
      dict set found "$type|$sources|$x0 $y0 $x1 $y1|$layer" [string trimright $entry "\n"]
      break
    }
  }
}
file delete $check_report
puts "HELD CHECK: [dict size $found] markers at patches against held wires ($patch_count patches of the routed nets in [dict size $tiles] boxes, [expr {[clock seconds] - $start}] s)"
if {[dict size $found]} {
  set channel [open $drc_report a]
  foreach entry [dict values $found] {
    puts $channel $entry
  }
  close $channel
}
