# The top's global route stage: flow/groute.tcl, whose incremental routes fall back to a full route on
# overflow. The slice runs flow/groute.tcl alone, so its routed database does not depend on this file.
#
# flow/groute.tcl routes only the nets that each repair touched (global_route -start_incremental and
# -end_incremental), with the router's few incremental congestion iterations. In run top 25 the
# incremental route after the setup repair (359 buffers, 319 cells sized up, 2,737 flavour swaps) stopped
# the stage with overflow (GRT-0116), where the first route of the same stage had removed its overflow
# in 7 of its 50 iterations. OpenROAD's router leaves its incremental mode and saves the guides before it
# raises that error (GlobalRouter::endIncremental, then finishGlobalRouting). On GRT-0116 every net is
# therefore routed again in full with the first route's 50 iterations, and overflow left after those
# stops the stage as before. Any other error stops it at once.
rename global_route groute_top_global_route
proc global_route {args} {
  global build_dir
  if {"-end_incremental" ni $args} {
    return [groute_top_global_route {*}$args]
  }
  if {![catch {groute_top_global_route {*}$args} message]} {
    return
  }
  if {![string match "*GRT-0116*" $message]} {
    error $message
  }
  incr ::groute_top_full_routes
  set report $build_dir/reports/6_full_route_$::groute_top_full_routes.rpt
  puts "INCREMENTAL ROUTE: overflow left (GRT-0116), every net routed again (full route $::groute_top_full_routes)"
  groute_top_global_route -congestion_iterations 50 -verbose -congestion_report_file $report
  puts "INCREMENTAL ROUTE: full route $::groute_top_full_routes without overflow"
}
set groute_top_full_routes 0

source flow/groute.tcl
