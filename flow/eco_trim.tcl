source flow/common.tcl
source flow/vt_swap.tcl

# Third ECO round, on the second one's swapped result. The first round's full route moved the clock wires
# after its delay cells had gone in, and the misses left behind sit at a few flops (run top 20). Every
# change here is a flavour swap of a flop or of a clock buffer, so that no cell moves and no wire changes
# (flow/vt_swap.tcl). A slew miss needs a stronger driver and stays as it is.
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage $::env(ECO_STAGE)
load_stage $input 0
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
# As in the other ECO rounds: no hold check starts from the scan enable, which case analysis holds at
# sign-off.
if {$design eq "opl_top"} {
  set_false_path -hold -from [get_ports scan_en]
}
report_stage ${stage}_input

proc timing_now {} {
  dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc format_timing {timing} {
  format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew misses" [dict get $timing setup] \
    [dict get $timing setup_tns] [dict get $timing hold] [dict get $timing hold_tns] [sta::max_slew_violation_count]
}

set start [timing_now]
puts "TRIM INPUT: [format_timing $start]"

# Hold is taken to 5 ps, a margin for sign-off's own extraction and for its TT corner, which this session
# does not load. Setup is taken to 0.
set hold_margin 5
set setup_margin 0
set slvt_limit $::env(SLVT_TARGET_PCT)
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if {([dict get $start setup] >= $setup_margin && [dict get $start hold] >= $hold_margin) || !$repair} {
  file copy -force $input $output
  puts "TRIM: no repair round (repair [expr {$repair ? "on" : "off"}])"
  exit
}

# CLOCK PATHS
# The buffers and inverters between a flop's clock pin and the nearest clock gate or port, leaf first.
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

proc clock_buffers {inst} {
  set buffers {}
  set pin [clock_pin $inst]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} break
    lappend buffers $cell
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return $buffers
}

# The port budgets count from the port registers' clock, and their skew from the registers' mean is held
# to 5% of the period. A clock buffer above them may get slower only for a setup path into them. Every
# clock buffer step moves the mean, so each stays only while every port register is within that 5% less
# 1 ps at both corners, as the constraints measure it (run top 23's hold steps took the port skew at SS
# from 40.5 to 43.1 ps). At the top the port registers are those behind the stream ports; in the slice,
# those behind every port but the clock and scan ports, as at the tree stage.
if {$design eq "opl_top"} {
  set inputs [get_ports -filter "direction == input" {ing* egr*}]
  set outputs [get_ports -filter "direction == output" {ing* egr*}]
} else {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ne "core_clk"} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" *]
}
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
  }
}
foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
  }
}
set port_clock_buffers {}
dict for {name register} $port_registers {
  foreach buffer [clock_buffers $register] {
    dict set port_clock_buffers [get_full_name $buffer] 1
  }
}
set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period] - 1.0}]

proc port_skew {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set skew 0.0
  dict for {pin corners} $pins {
    if {![dict exists $::port_registers [get_full_name [$pin instance]]]} continue
    dict for {corner time} $corners {
      set skew [expr {max($skew, abs($time - [dict get $means $corner]))}]
    }
  }
  return [sta::time_sta_ui $skew]
}
puts [format "TRIM: %d port registers, %d clock buffers above them, port skew %.1f ps (limit %.1f)" \
  [dict size $port_registers] [dict size $port_clock_buffers] [port_skew] $port_skew_limit]

# SWAPS
# A flavour step of one cell stays only if the endpoint that it serves gets better while the worst slack
# and the total negative slack of the other check get no worse, and neither of its own. The flops and
# clock buffers of a path are tried in turn until the endpoint reaches its margin.
proc step_flavor {inst direction} {
  set flavor [vt_flavor [get_property $inst ref_name]]
  set index [expr {[lsearch $::vt_order $flavor] + $direction}]
  if {$flavor eq "" || $index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  return [lindex $::vt_order $index]
}

set kept {}
proc try_swap {inst direction endpoint kind} {
  set flavor [step_flavor $inst $direction]
  if {$flavor eq "" || ($flavor eq "SL" && [vt_slvt_percent] >= $::slvt_limit)} {
    return 0
  }
  set master [get_property $inst ref_name]
  set slack_before [get_property $endpoint slack_$kind]
  set before [timing_now]
  if {![vt_swap_inst $inst $flavor]} {
    return 0
  }
  set after [timing_now]
  set slack_after [get_property $endpoint slack_$kind]
  set better [expr {$slack_after > $slack_before + 0.05}]
  foreach key {setup setup_tns hold hold_tns} {
    if {[dict get $after $key] < [dict get $before $key] - 0.01} {
      set better 0
    }
  }
  if {$better && ![regexp {^(SDF|DFF)} $master] && [port_skew] > $::port_skew_limit} {
    set better 0
  }
  if {!$better} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    return 0
  }
  dict set ::kept [get_full_name $inst] [vt_master $master $flavor]
  puts [format "TRIM %s: %s %s to %s, %s %.1f to %.1f ps" [expr {$kind eq "min" ? "HOLD" : "SETUP"}] \
    [get_full_name $inst] $master $flavor [get_full_name $endpoint] $slack_before $slack_after]
  return 1
}

# The paths within a margin, one an endpoint: {endpoint_pin launch_flop capture_flop}. They are read
# before any swap, which frees the search's paths.
proc trim_paths {kind margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    if {[get_property $endpoint is_port]} continue
    set launch ""
    if {![get_property $startpoint is_port]} {
      set launch [get_cells -of_objects $startpoint]
    }
    lappend paths [list $endpoint $launch [get_cells -of_objects $endpoint]]
  }
  return $paths
}

proc clock_candidates {flop other {port_buffers 0}} {
  set shared {}
  if {$other ne ""} {
    foreach buffer [clock_buffers $other] {
      dict set shared [get_full_name $buffer] 1
    }
  }
  set candidates {}
  foreach buffer [clock_buffers $flop] {
    set name [get_full_name $buffer]
    if {![dict exists $shared $name] && ($port_buffers || ![dict exists $::port_clock_buffers $name])} {
      lappend candidates $buffer
    }
  }
  return $candidates
}

# The port budgets count from the register nearest the registers' mean clock arrival, which the
# constraints pick when they are read, and a slower clock buffer moves that mean. The constraints are
# read again after each round, so that the next round and the stage's report see the ports' paths as
# sign-off does (run top 22 read the ingress paths 3.0 ps better here than in its final stage).
proc retime {} {
  read_constraints
  if {$::design eq "opl_top"} {
    set_false_path -hold -from [get_ports scan_en]
  }
}

# HOLD
# The launching flop slower, then the clock buffers of the launch that the capture does not share, leaf
# first, each as far as it helps before the next.
for {set round 0} {$round < 2} {incr round} {
  set paths [trim_paths min $hold_margin]
  if {![llength $paths]} break
  foreach path $paths {
    lassign $path endpoint launch capture
    if {$launch eq ""} continue
    set candidates [list $launch]
    foreach buffer [clock_candidates $launch $capture] {
      lappend candidates $buffer
    }
    foreach name $candidates {
      while {[get_property $endpoint slack_min] < $hold_margin && [try_swap $name -1 $endpoint min]} {}
    }
  }
  retime
  puts "TRIM HOLD ROUND $round: [llength $paths] endpoints within $hold_margin ps, [format_timing [timing_now]]"
}

# SETUP
# The launching flop faster, the capturing flop faster, then the clock buffers of the capture that the
# launch does not share slower, leaf first.
for {set round 0} {$round < 3} {incr round} {
  set paths [trim_paths max $setup_margin]
  if {![llength $paths]} break
  foreach path $paths {
    lassign $path endpoint launch capture
    set candidates {}
    if {$launch ne ""} {
      lappend candidates [list $launch 1]
    }
    lappend candidates [list $capture 1]
    foreach buffer [clock_candidates $capture $launch 1] {
      lappend candidates [list $buffer -1]
    }
    foreach candidate $candidates {
      while {[get_property $endpoint slack_max] < $setup_margin && [try_swap {*}$candidate $endpoint max]} {}
    }
  }
  retime
  puts "TRIM SETUP ROUND $round: [llength $paths] endpoints within $setup_margin ps, [format_timing [timing_now]]"
}

puts "TRIM: [dict size $kept] cells swapped, SLVT [format %.1f [vt_slvt_percent]]%"
report_stage $stage
puts [format "TRIM RESULT: %s, port skew %.1f ps" [format_timing [timing_now]] [port_skew]]
write_db $output
