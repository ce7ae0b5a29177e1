source flow/common.tcl

# Bad input for the route repair stage (flow/eco_fix.tcl): a routed database with markers made on
# purpose, from TRIAL_INPUT to TRIAL_OUTPUT, with the router checker's report of them in TRIAL_DRC.
# TRIAL_PAIRS pairs of abutting standard cells of one master, spread over the level, swap places,
# so that each cell's pins lie under the wires of the other's nets. No wire changes. The router's
# checker then reads the block about each pair (5 um around it).
read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs $::env(TRIAL_PAIRS)

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {$signal_pins < 2} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set candidates {}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  for {set i 0} {$i + 1 < [llength $row]} {incr i} {
    lassign [lindex $row $i] x0 x1 a
    lassign [lindex $row [expr {$i + 1}]] y0 y1 b
    if {$x1 == $y0 && [$a getMaster] eq [$b getMaster]} {
      lappend candidates [list $a $b]
      incr i
    }
  }
}
if {[llength $candidates] < $pairs} {
  error "[llength $candidates] pairs of abutting cells of one master, $pairs wanted"
}
puts "DAMAGE: [llength $candidates] pairs of abutting cells of one master"

set report_parts {}
for {set k 0} {$k < $pairs} {incr k} {
  set index [expr {($k * [llength $candidates]) / $pairs + [llength $candidates] / (2 * $pairs)}]
  lassign [lindex $candidates $index] a b
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set width [[$a getMaster] getWidth]
  # Each takes the other's place: a moves right by its width, b left.
  $a setLocation [expr {$ax + $width}] $ay
  $b setLocation $ax $by
  puts [format "DAMAGE: %s and %s (%s) swap places at (%.3f, %.3f) um" [$a getName] [$b getName] \
    [[$a getMaster] getName] [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]]
  set box [$a getBBox]
  set margin [expr {5 * $dbu}]
  lappend report_parts [list [expr {[$box xMin] - $width - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
write_db $::env(TRIAL_OUTPUT)

# The checker's report of each pair's box, one after the other in TRIAL_DRC.
set out [open $::env(TRIAL_DRC) w]
set k 0
foreach part $report_parts {
  set file $::env(TRIAL_DRC).$k
  drt::check_drc -box $part -output_file $file
  set channel [open $file]
  puts -nonewline $out [read $channel]
  close $channel
  incr k
}
close $out
set channel [open $::env(TRIAL_DRC)]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "DAMAGE: $markers markers in [file tail $::env(TRIAL_DRC)]"
