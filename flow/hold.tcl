# HELD NETS
# A detailed route in a routed block works on every net that has guides and, in this OpenROAD, rips up
# and reroutes the regular wires of the nets about them as well, so that a route that kept the other
# nets' wires made markers faster than it cleared them (runs/route-repair.rst). A held net is taken out
# of the router's hands instead: its wire's segments, vias and patches become special boxes of the same
# net, which the router reads as fixed shapes, and the wire itself is detached from the net. Releasing
# the net deletes the boxes and attaches the same wire again, so that a held net ends with the wire it
# had, shape for shape.
#
# hold_nets NETS    holds each net of the list that has a wire and returns the number of boxes made.
#                   It also takes every pin access point that an earlier route stored off the block.
# release_nets      releases every held net.
#
# A held net is a special net for the route, so the router does not see the wider spacing of a held
# clock net's non-default rule when it routes another net beside it; the kit's own spacing rules hold.
#
# A route with held nets that finds stored access points stops at its end, in the router's write of the
# new access points to the database (a segmentation fault in dbITerm::setAccessPoint, on the routed
# slice); with none stored it works them out again and ends normally. Skipping its pin access instead
# (-no_pin_access) was no way round: on the slice's first ECO round its first pass stood at 598
# violations at 30% after 16 minutes, where with pin access the whole pass had taken 4 min 15 s and
# left 166.
#
# The wire is read with one decoder (deleting decoders from Tcl freed them twice). Each path of the
# router's wires holds one segment, one via or one patch: a segment's box, with its end extensions, and a
# via's place come from the wire's own shape of that opcode; a patch is four offsets from the path's
# point, read from the opcodes that follow it, since the decoder's rectangle does not reach Tcl.
set ::held_wires {}
set ::hold_decoder [odb::dbWireDecoder]

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder $::hold_decoder
  $decoder begin $wire
  set points 0
  set layer NULL
  set point {}
  set boxes 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set points 0
      set layer [$decoder getLayer]
      continue
    }
    set id [$decoder getJunctionId]
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      incr points
      if {$points == 1} continue
      set shape [$wire getShape $id]
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set shape [$wire getShape $id]
      set point [$shape getViaXY]
      lassign $point x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
      incr boxes
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$layer eq "NULL" || ![llength $point]} {
        error "HOLD: a patch of net [$net getName] before any path point"
      }
      lassign $point x y
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$id + $i}]]
      }
      lassign $offsets dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr boxes
    }
  }
  $wire detach
  $net setSpecial
  dict set ::held_wires [$net getName] $wire
  return $boxes
}

proc clear_access_points {} {
  set block [ord::get_db_block]
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $points
}

proc hold_nets {nets} {
  clear_access_points
  set boxes 0
  foreach net $nets {
    if {[$net isSpecial] || [dict exists $::held_wires [$net getName]]} continue
    incr boxes [hold_net $net]
  }
  return $boxes
}

proc release_nets {} {
  set block [ord::get_db_block]
  dict for {name wire} $::held_wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  set released [dict size $::held_wires]
  set ::held_wires {}
  return $released
}
