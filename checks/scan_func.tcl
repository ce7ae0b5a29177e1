proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set report_dir [setting SCAN_FUNC_REPORT_DIR build/checks/scan_func]
set problems {}

proc fail {reason} {
  puts "CHECK FAIL: $reason"
  exit 1
}

proc problem {text} {
  global problems
  lappend problems $text
  puts "problem: $text"
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "$path not found"
  }
}

# Runs one reading step and stops on an error or on any message from the timer, because a line that
# the timer cannot use only warns and is then left out.
proc reading {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "$what: $result"
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^(?:Warning|Error)\M.*$} $messages] {
    # Taps, fillers and decaps have no timing view and no signal pin, so they stay black boxes.
    if {[regexp {^Warning 198: .* module (?:TAPCELL|FILLER|DECAP)\w* not found\.} $line]} continue
    lappend warnings $line
  }
  if {[llength $warnings]} {
    fail "$what gives [llength $warnings] timer messages, the first: [lindex $warnings 0]"
  }
  return $result
}

file mkdir $report_dir

# INPUTS
set top_netlist [setting SCAN_FUNC_TOP_NETLIST build/opl_top/6_final.v]
set slice_netlist [setting SCAN_FUNC_SLICE_NETLIST build/opl_slice/6_final.v]
set sdc [setting SCAN_FUNC_SDC constraints/opl_top.sdc]
foreach path [list $top_netlist $slice_netlist $sdc] {
  require_file $path
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x64.lib
# The cell libraries give output ports timing groups, which the timer reports and ignores.
suppress_msg 1212
foreach library $libraries {
  require_file $library
  reading "reading $library" {read_liberty $library}
}

# NETLISTS
reading "reading $top_netlist" {read_verilog $top_netlist}
reading "reading $slice_netlist" {read_verilog $slice_netlist}
reading "linking opl_top" {link_design opl_top}

set slices {}
foreach cell [get_cells -quiet -filter "ref_name == opl_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail "the top holds the slice instances {$slices}, not u_slice0 to u_slice3"
}
puts "design opl_top from $top_netlist, slices $slices from $slice_netlist"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
reading "reading $sdc in func mode" {read_sdc $sdc}

# LIBERTY FUNCTIONS
# A function is turned into a Tcl expression over value(0), value(1) and so on, one index for each
# name in it, and is then evaluated for every assignment of its names.
namespace eval boolean {
  variable text
  variable tokens
  variable position
  variable names
}

proc boolean::parse {function} {
  variable text $function
  variable tokens {}
  variable position 0
  variable names {}
  set rest $function
  while {[regexp {\S} $rest]} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*|[01](?![A-Za-z0-9_])|[!'*&+|^()])(.*)$} $rest -> token rest]} {
      error "cannot read \"$function\""
    }
    lappend tokens $token
  }
  if {![llength $tokens]} {
    error "empty function"
  }
  set expression [sum]
  if {$position < [llength $tokens]} {
    error "cannot read \"$function\" past \"[lindex $tokens $position]\""
  }
  return [list $expression $names]
}

proc boolean::peek {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}

proc boolean::take {} {
  variable tokens
  variable position
  variable text
  if {$position >= [llength $tokens]} {
    error "\"$text\" ends early"
  }
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc boolean::sum {} {
  set result [exclusive]
  while {[peek] in {+ |}} {
    take
    set result "($result | [exclusive])"
  }
  return $result
}

proc boolean::exclusive {} {
  set result [product]
  while {[peek] eq "^"} {
    take
    set result "($result ^ [product])"
  }
  return $result
}

# Liberty also reads two terms side by side as their product.
proc boolean::product {} {
  set result [factor]
  while {[peek] ni {"" + | ^ )}} {
    if {[peek] in {* &}} {
      take
    }
    set result "($result & [factor])"
  }
  return $result
}

proc boolean::factor {} {
  variable names
  variable text
  set token [take]
  if {$token eq "!"} {
    return "(!([factor]))"
  }
  if {$token eq "("} {
    set result [sum]
    if {[take] ne ")"} {
      error "unbalanced parentheses in \"$text\""
    }
  } elseif {$token in {0 1}} {
    set result $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set index [lsearch -exact $names $token]
    if {$index < 0} {
      lappend names $token
      set index [expr {[llength $names] - 1}]
    }
    set result "\$value($index)"
  } else {
    error "unexpected \"$token\" in \"$text\""
  }
  while {[peek] eq "'"} {
    take
    set result "(!($result))"
  }
  return $result
}

proc boolean::evaluate {expression bits} {
  set index 0
  foreach bit $bits {
    set value($index) $bit
    incr index
  }
  return [expr $expression]
}

# True when some assignment of the free names gives two values for the two values of name. Names in
# fixed keep the value given there.
proc boolean::depends {parsed name {fixed {}}} {
  lassign $parsed expression names
  set target [lsearch -exact $names $name]
  if {$target < 0} {
    return 0
  }
  set count [llength $names]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set bits {}
    for {set index 0} {$index < $count} {incr index} {
      set each [lindex $names $index]
      if {[dict exists $fixed $each]} {
        lappend bits [dict get $fixed $each]
      } else {
        lappend bits [expr {($code >> $index) & 1}]
      }
    }
    set low [evaluate $expression [lreplace $bits $target $target 0]]
    set high [evaluate $expression [lreplace $bits $target $target 1]]
    if {$low != $high} {
      return 1
    }
  }
  return 0
}

# LIBERTY GROUPS
# The timer gives no access to the ff and latch groups, so they are read from the library text.
array set library_text {}

proc library_text {path} {
  global library_text
  if {![info exists library_text($path)]} {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    set library_text($path) [encoding convertfrom utf-8 $data]
  }
  return $library_text($path)
}

proc attributes {body} {
  set result [dict create]
  foreach {-> name value} [regexp -all -inline {(\w+)\s*:\s*"([^"]*)"\s*;} $body] {
    dict set result $name $value
  }
  foreach {-> name value} [regexp -all -inline {(\w+)\s*:\s*([^";\s]+)\s*;} $body] {
    dict set result $name $value
  }
  return $result
}

# Returns the kind of storage (none, ff, latch or other) and the ff or latch attributes of a cell.
proc storage {lib_cell} {
  set name [sta::LibertyCell_name $lib_cell]
  set path [get_property [sta::LibertyCell_liberty_library $lib_cell] filename]
  set text [library_text $path]
  if {![regexp -indices "\\mcell\\s*\\(\\s*\"?[string map {. \\.} $name]\"?\\s*\\)" $text span]} {
    fail "cell $name not found in the text of $path"
  }
  set start [lindex $span 1]
  if {[regexp -indices -start $start {\n\s*cell\s*\(} $text next]} {
    set block [string range $text $start [lindex $next 0]]
  } else {
    set block [string range $text $start end]
  }
  if {[regexp {\m(test_cell|statetable|ff_bank|latch_bank)\s*\(} $block -> kind]} {
    return [list other $kind]
  }
  set groups [regexp -all -inline {\m(ff|latch)\s*\([^)]*\)\s*\{([^{}]*)\}} $block]
  set headers [regexp -all {\m(?:ff|latch)\s*\(} $block]
  if {$headers == 0} {
    return [list none {}]
  }
  if {$headers != 1 || [llength $groups] != 3} {
    fail "cell $name in $path has $headers ff or latch groups, [expr {[llength $groups] / 3}] of them readable"
  }
  return [list [lindex $groups 1] [attributes [lindex $groups 2]]]
}

proc names_of {function cell} {
  if {[catch {boolean::parse $function} parsed]} {
    fail "cell $cell: $parsed"
  }
  return [lindex $parsed 1]
}

# CLASSIFICATION
# What a pin reached from a scan input is: a buffer or inverter input, the data input of a lockup latch,
# the scan data input of a flop with its scan enable, or a fault. ASAP7 gives no test_cell, so the scan
# pins come from the next-state function: the scan enable is the input that at 1 makes the next state
# follow one other input alone, the scan data input, and at 0 makes it ignore that input.
array set classes {}

proc classify {lib_cell pin_name} {
  global classes
  set cell [sta::LibertyCell_name $lib_cell]
  if {[info exists classes($cell/$pin_name)]} {
    return $classes($cell/$pin_name)
  }
  lassign [storage $lib_cell] kind group
  set inputs {}
  set outputs {}
  set iterator [sta::LibertyCell_liberty_port_iterator $lib_cell]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[sta::LibertyPort_is_pwr_gnd $port]} continue
    switch [sta::liberty_port_direction $port] {
      input {lappend inputs [sta::LibertyPort_name $port]}
      output {lappend outputs [list [sta::LibertyPort_name $port] [sta::LibertyPort_function $port]]}
    }
  }
  $iterator finish

  switch $kind {
    none {
      set class [list logic "a logic input of $cell"]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lassign [lindex $outputs 0] output function
        if {[catch {boolean::parse $function} parsed]} {
          fail "cell $cell output $output: $parsed"
        }
        if {[lindex $parsed 1] eq [list $pin_name]} {
          set low [boolean::evaluate [lindex $parsed 0] 0]
          set high [boolean::evaluate [lindex $parsed 0] 1]
          if {$low != $high} {
            set class [list [expr {$high ? "buffer" : "inverter"}] $output]
          }
        }
      }
    }
    latch {
      set class [list logic "the enable or another input of latch $cell"]
      foreach attribute {data_in enable} {
        if {![dict exists $group $attribute]} {
          fail "latch $cell has no $attribute"
        }
      }
      set data [names_of [dict get $group data_in] $cell]
      set enable [names_of [dict get $group enable] $cell]
      if {$pin_name in $data && $pin_name ni $enable} {
        set class [list latch [lmap entry $outputs {lindex $entry 0}]]
      }
    }
    ff {
      foreach attribute {clocked_on next_state} {
        if {![dict exists $group $attribute]} {
          fail "flop $cell has no $attribute"
        }
      }
      set control {}
      foreach attribute {clocked_on clocked_on_also clear preset} {
        if {[dict exists $group $attribute]} {
          lappend control {*}[names_of [dict get $group $attribute] $cell]
        }
      }
      if {[catch {boolean::parse [dict get $group next_state]} next_state]} {
        fail "flop $cell: $next_state"
      }
      set class [list logic "the clock, clear or preset of flop $cell"]
      if {$pin_name ni $control} {
        set class [list logic "an input of flop $cell that its next state ignores"]
        if {[boolean::depends $next_state $pin_name]} {
          set class [list logic "a functional data input of flop $cell"]
        }
        foreach enable [lindex $next_state 1] {
          if {$enable eq $pin_name || $enable ni $inputs} continue
          set selected {}
          foreach name [lindex $next_state 1] {
            if {$name ne $enable && [boolean::depends $next_state $name [dict create $enable 1]]} {
              lappend selected $name
            }
          }
          if {$selected eq [list $pin_name] && ![boolean::depends $next_state $pin_name [dict create $enable 0]]} {
            set class [list scan $enable [dict get $group next_state]]
          }
        }
      }
    }
    default {
      set class [list logic "an input of $cell, which has a $group group"]
    }
  }
  set classes($cell/$pin_name) $class
  return $class
}

# TRACE
# Each scan input is followed through buffers, inverters, lockup latches and the slice pins to its
# loads. A load must be a scan data input whose flop has its scan enable held at 0.
proc instance_pin {instance name} {
  set pin [sta::Instance_find_pin $instance $name]
  if {$pin eq "NULL"} {
    fail "[get_full_name $instance] has no pin $name"
  }
  return $pin
}

set ports {}
foreach port [get_ports -quiet {scan_in[*]}] {
  lappend ports [get_full_name $port] $port
}
set ports [lsort -dictionary -stride 2 -index 0 $ports]
if {![llength $ports]} {
  fail "opl_top has no scan_in ports"
}

set cell_counts [dict create]
set stage_counts [dict create buffer 0 inverter 0 latch 0 slice_pin 0]
set load_count 0
set unloaded {}
set handle [open $report_dir/scan_func.rpt w]
puts $handle [format "%-14s %5s %6s  %s" port loads stages "scan data inputs"]
foreach {name port} $ports {
  set drivers [list [sta::get_port_pin $port]]
  set visited [dict create]
  set loads {}
  set stages 0
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set iterator [sta::Pin_connected_pin_iterator $driver]
    set connected {}
    while {[$iterator has_next]} {
      lappend connected [$iterator next]
    }
    $iterator finish
    foreach pin $connected {
      if {$pin eq $driver} continue
      set pin_name [get_full_name $pin]
      if {[dict exists $visited $pin_name]} continue
      dict set visited $pin_name 1
      if {[sta::Pin_is_hierarchical $pin]} {
        dict incr stage_counts slice_pin
        continue
      }
      if {[sta::Pin_is_top_level_port $pin]} {
        problem "$name reaches the port $pin_name"
        continue
      }
      if {[sta::Pin_is_driver $pin]} {
        problem "$name shares its net with the driver $pin_name"
        continue
      }
      set instance [sta::Pin_instance $pin]
      set lib_cell [sta::Instance_liberty_cell $instance]
      if {$lib_cell eq "NULL" || [sta::Pin_liberty_port $pin] eq "NULL"} {
        problem "$name reaches $pin_name, which has no Liberty view"
        continue
      }
      set cell [sta::LibertyCell_name $lib_cell]
      set class [classify $lib_cell [sta::LibertyPort_name [sta::Pin_liberty_port $pin]]]
      switch [lindex $class 0] {
        buffer -
        inverter {
          dict incr stage_counts [lindex $class 0]
          incr stages
          lappend drivers [instance_pin $instance [lindex $class 1]]
        }
        latch {
          dict incr stage_counts latch
          incr stages
          foreach output [lindex $class 1] {
            lappend drivers [instance_pin $instance $output]
          }
        }
        scan {
          lassign $class -> enable next_state
          set enable_pin [instance_pin $instance $enable]
          set value [sta::pin_sim_logic_value $enable_pin]
          if {$value ne "0"} {
            problem "$name reaches $pin_name, whose scan enable [get_full_name $enable_pin] is $value, not held at 0"
            continue
          }
          lappend loads $pin_name
          dict incr cell_counts $cell
          incr load_count
        }
        default {
          problem "$name reaches $pin_name, [lindex $class 1]"
        }
      }
    }
  }
  if {![llength $loads]} {
    lappend unloaded $name
  }
  puts $handle [format "%-14s %5d %6d  %s" $name [llength $loads] $stages [join $loads { }]]
}
close $handle
if {[llength $unloaded]} {
  problem "scan_in ports that reach no scan data input: [llength $unloaded], the first [lindex $unloaded 0]"
}

# FIGURES
set port_count [expr {[llength $ports] / 2}]
set cells [lmap {cell count} $cell_counts {string cat "$cell $count"}]
puts "scan data inputs by cell: [join $cells {, }]"
foreach key [lsort [array names classes]] {
  lassign $classes($key) kind enable next_state
  if {$kind eq "scan"} {
    puts "note: $key is scan data with scan enable $enable, from next_state \"$next_state\""
  }
}
puts "stages passed: [join [lmap {kind count} $stage_counts {string cat "$count $kind"}] {, }]"
puts "FIGURE scan_func_ports $port_count"
puts "FIGURE scan_func_ports_unloaded [llength $unloaded]"
puts "FIGURE scan_func_scan_data_inputs $load_count"
puts "FIGURE scan_func_cell_types [dict size $cell_counts]"
puts "SCAN FUNC: $port_count scan_in ports, $load_count scan data inputs on [dict size $cell_counts] cell types,\
 [llength $problems] problems, see $report_dir/scan_func.rpt"

# VERDICT
if {[llength $problems]} {
  set more [expr {[llength $problems] > 1 ? " ([expr {[llength $problems] - 1}] more)" : ""}]
  fail "[lindex $problems 0]$more"
}
puts "CHECK PASS"
exit 0
