# Bad inputs for the marker count of the ECO stage (drc_markers in flow/eco.tcl), in tclsh: the
# procedure is read out of the stage's script and run against the router's count given here in place
# of detailed_route_num_drvs. The count must stop on a missing report while the router counts
# markers, and on a report that lists another number; it must pass a report that agrees.
set eco_script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : "flow/eco.tcl"}]
set channel [open $eco_script]
set script [read $channel]
close $channel
if {![regexp {\nproc drc_markers \{report\} \{\n.*?\n\}\n} $script body]} {
  puts "CHECK FAIL: no drc_markers procedure in $eco_script"
  exit 1
}
eval $body
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/bad/eco_markers"}]
file mkdir $work
proc detailed_route_num_drvs {} {
  return $::router_count
}
proc write_report {path markers} {
  set channel [open $path w]
  for {set i 0} {$i < $markers} {incr i} {
    puts $channel "violation type: Short"
    puts $channel "\tsrcs: net:a$i net:b$i"
    puts $channel "\tbbox = (1.0000, 2.0000) - (1.0180, 2.0220) on Layer M2"
  }
  close $channel
}
set failures 0
proc expect {name stops} {
  global failures
  set stopped [catch {drc_markers $::report} message]
  if {$stopped != $stops} {
    puts "$name: [expr {$stopped ? "stopped" : "passed"}] ($message), where it must [expr {$stops ? "stop" : "pass"}]"
    incr failures
  } else {
    puts "$name: [expr {$stopped ? "stopped" : "passed"}] as it must ($message)"
  }
}
set report $work/missing.rpt
file delete $report
set router_count 3
expect "missing report, router counts 3" 1
set report $work/two.rpt
write_report $report 2
expect "report lists 2, router counts 3" 1
set report $work/three.rpt
write_report $report 3
expect "report lists 3, router counts 3" 0
set report $work/empty_missing.rpt
file delete $report
set router_count 0
expect "missing report, router counts 0" 0
if {![file exists $report]} {
  puts "no empty report was written for a route without markers"
  incr failures
}
if {$failures} {
  puts "CHECK FAIL: $failures cases went the wrong way"
  exit 1
}
puts "CHECK PASS"
