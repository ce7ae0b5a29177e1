source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PORT BUFFERS
# Every switching port gets a buffer of its own, which also gives hold repair a net on the port's side
# that no internal path shares.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The top's port buffers stand at the die edge, up to 270 um from the registers and slice pins that
# drive them, and came out of the first tree trials with slews near 1 ns.
if {$design eq "opl_top"} {
  repair_design -slew_margin 10 -cap_margin 10
}

if {$design eq "opl_slice"} {

  # ROOT CLOCK GATE
  # The gate with the largest fanout on the clock port's net is the slice's root gate. It goes beside the
  # clock pin, with the flop that drives its enable right next to it.
  set clock_port [$block findBTerm core_clk]
  set port_net [$clock_port getNet]
  set root_gate ""
  set root_fanout 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$fanout > $root_fanout} {
      set root_gate $inst
      set root_fanout $fanout
    }
  }
  if {$root_gate eq ""} {
    error "no clock gate on the clock port's net"
  }
  set enable_flop [[[[$root_gate findITerm ENA] getNet] getFirstOutput] getInst]

  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gate_x [expr {[$core xMax] - [[$root_gate getMaster] getWidth] - 2 * $row_height}]
  set gate_y [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row_height * $row_height}]
  $root_gate setLocation $gate_x $gate_y
  $enable_flop setLocation [expr {$gate_x - [[$enable_flop getMaster] getWidth] - $row_height}] $gate_y
  puts "ROOT GATE: [$root_gate getName] ($root_fanout pins), enable from [$enable_flop getName]"

  # UNGATED BRANCH
  # A buffer beside the root gate takes every other sink of the port's net. The gate then sits one wire from
  # the pin, and the tree builder balances the ungated branch against the gated one below it.
  set splitter [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_split]
  $splitter setLocation $gate_x [expr {$gate_y + $row_height}]
  $splitter setPlacementStatus PLACED
  set ungated_net [odb::dbNet_create $block core_clk_ungated]
  $ungated_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root_gate || [[$inst getMaster] isBlock]} continue
    $iterm disconnect
    $iterm connect $ungated_net
  }
  [$splitter findITerm A] connect $port_net
  [$splitter findITerm Y] connect $ungated_net
  detailed_placement

} else {

  # ROOT GATES
  # The solver's and the attack's root gates stay among their registers, where the placer put them, and
  # the flop that drives each enable moves beside its gate.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach gate_name {u_solver.u_clock_gate.u_icg u_attack.u_clock_gate.u_icg} {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "no root gate $gate_name"
    }
    set enable_flop [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
    lassign [$gate getLocation] gate_x gate_y
    $enable_flop setLocation [expr {$gate_x - [[$enable_flop getMaster] getWidth] - $row_height}] $gate_y
    puts "ROOT GATE: $gate_name, enable from [$enable_flop getName]"
  }

  # CLOCK STRUCTURE
  # The solver and the attack stage sit two gates deep, and the tree builder hangs every gate at a leaf of
  # the tree above it. Without its balancing, the solver's lanes came out 400 ps after the ungated
  # registers. The top's sinks are therefore sorted into branches behind buffers of their own, which are
  # balanced after the tree is built.
  # A trunk buffer in the spine takes every sink but the slices' clock pins. Behind it, the two root
  # gates, the other gates and the ungated registers each form a branch, and behind each root gate its
  # gates and its registers do. The buffers' master is none of the tree's, or the tree builder would take
  # their nets as built.
  proc split_net {net loads name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    puts "BRANCH: $name takes [llength $loads] pins of [$net getName]"
    return $branch
  }

  proc gate_and_register_loads {net excluded} {
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $excluded} continue
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }
    return [list $gates $registers]
  }

  set solver_gate [$block findInst u_solver.u_clock_gate.u_icg]
  set attack_gate [$block findInst u_attack.u_clock_gate.u_icg]
  set core [$block getCoreArea]
  set spine_location [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set port_net [[$block findBTerm core_clk] getNet]
  set top_loads {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "opl_slice"} {
      lappend top_loads $iterm
    }
  }
  set trunk_net [split_net $port_net $top_loads clock_trunk $spine_location]
  lassign [gate_and_register_loads $trunk_net [list $solver_gate $attack_gate]] gates registers

  # PORT REGISTERS
  # The registers that the ing* and egr* port budgets count to and from must stay within 5% of the period
  # of the registers' mean clock. On the branch of all ungated registers they are its far leaves, at the
  # spine's edges: up to 62 ps late at SS at sign-off (run top 6 routed) and up to 62 ps late again at
  # run top 9's tree stage. They get a branch of their own, which the balance below lines up with the others.
  proc stream_port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports {ing* egr*}] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    set registers {}
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {![get_property $pin is_port]} {
        dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
    foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end startpoint]
      if {![get_property $pin is_port]} {
        dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
    return $registers
  }
  set stream_registers [stream_port_registers]
  set port_loads {}
  set other_loads {}
  foreach iterm $registers {
    if {[dict exists $stream_registers [[$iterm getInst] getName]]} {
      lappend port_loads $iterm
    } else {
      lappend other_loads $iterm
    }
  }
  if {![llength $port_loads]} {
    error "no port register is clocked from the trunk"
  }
  puts "PORT REGISTERS: [llength $port_loads] of [dict size $stream_registers] on a branch of their own"
  set branch_nets [list [split_net $trunk_net $gates clock_gates $spine_location] \
    [split_net $trunk_net $other_loads clock_registers $spine_location]]
  set ports_branch [split_net $trunk_net $port_loads clock_ports $spine_location]
  foreach gate [list $solver_gate $attack_gate] name {solver attack} {
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [gate_and_register_loads $gated_net {}] gates registers
    lappend branch_nets [split_net $gated_net $gates clock_${name}_gates [$gate getLocation]] \
      [split_net $gated_net $registers clock_${name}_registers [$gate getLocation]]
  }

  # GATE DRIVE
  # Each gate drives the root buffer of its own tree, often far off among its registers, and an ICGx1
  # took up to 120 ps for it. Every gate is made three times as strong.
  set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      $inst swapMaster $strong_gate
    }
  }
  detailed_placement
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins come off the net for the build and go onto the register tree after it.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set neighbours {}
  foreach iterm [[$pin getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$iterm isInputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  lappend detached [list $pin $neighbours]
  $pin disconnect
}

# TREE
# Clock buffers are SLVT, which shortens the insertion delay and counts little against the Vt mix. At the
# top, the tree builder's own balancing is left out. It padded the top's branches with chains of up to 13
# delay buffers to meet the slices' views, and left registers up to 100 ps apart at the slow corner and
# more than 6,000 hold buffers to repair. The top's branches are balanced below, by measured latency.
set tree_options {}
if {$design eq "opl_top"} {
  lappend tree_options -no_insertion_delay
}
# CTS_CLUSTER_DIAMETER (um, 30 unless set) bounds a leaf cluster: the top's leaf of seven registers in bank
# 4 read 63.2 ps of clock slew at TT against 60 ps (run top 6 routed).
set cluster_diameter 30
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load {*}$tree_options

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree two buffers above the leaf
# of the nearest flop that shared its clock. The SRAM's 25 fF then loads no leaf net, and its clock
# arrives close to its flops' so that the SRAM's 50 ps hold stays cheap.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_tap_levels [expr {$design eq "opl_top" ? 4 : 2}]
set index 0
foreach entry $detached {
  lassign $entry pin neighbours
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach flop $neighbours {
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop shares the clock of [[$pin getInst] getName]"
  }
  set net [[$best findITerm CLK] getNet]
  for {set level 0} {$level < $sram_tap_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  incr index
}
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again now that the tree exists, so the port budgets count from the registers'
# mean clock arrival; the parasitics come first, since the reference register is picked as they are
# read (flow/common.tcl, load_stage).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

if {$design eq "opl_slice"} {

  # UNGATED BRANCH LATENCY
  # The tree builder balances the ungated branch against the leaves of the gated tree with chains of delay
  # buffers, which left the ingress and gain-link registers 43 to 49 ps after the registers' mean on the
  # routed slice, over the 5% of the period allowed at port registers. Delay buffers above the latest port
  # register come out one at a time until it is within 3% of the period at the fast corner. A buffer is
  # worth about 17 ps at SS and 10 ps at FF, the routed tree read these registers 4 to 13 ps later than this
  # estimate, and each buffer costs the credit path into the ingress flops its delay in setup at SS.
  proc port_registers {} {
    set inputs {}
    foreach port [get_ports *] {
      if {[get_property $port direction] eq "input" && ![string match scan_* [get_name $port]] \
          && [get_name $port] ne "core_clk"} {
        lappend inputs $port
      }
    }
    set registers {}
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
      dict set registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end startpoint]
      if {![get_property $pin is_port]} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    return $registers
  }

  # Latest port register against the mean at each corner: {corner {offset pin}}.
  proc latest_port_registers {registers} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set latest {}
    dict for {pin corners} $pins {
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      dict for {corner time} $corners {
        set offset [expr {$time - [dict get $means $corner]}]
        if {![dict exists $latest $corner] || $offset > [lindex [dict get $latest $corner] 0]} {
          dict set latest $corner [list $offset $pin]
        }
      }
    }
    return $latest
  }

  proc format_latest {latest} {
    set words {}
    dict for {corner entry} $latest {
      lappend words [format "%+.1f ps at %s (%s)" [expr {[lindex $entry 0] * 1e12}] $corner \
        [get_full_name [lindex $entry 1]]]
    }
    return [join $words ", "]
  }

  set registers [port_registers]
  set latest [latest_port_registers $registers]
  puts "PORT REGISTERS: [dict size $registers], latest [format_latest $latest]"
  set target [expr {0.03 * [get_property [get_clocks core_clk] period] * 1e-12}]
  set removed 0
  while {[lindex [dict get $latest fast] 0] > $target} {
    # Of the delay buffers between the register and the split, through clock gates, the one nearest the
    # split goes, since it moves the most registers.
    set chain {}
    set register [sta::sta_to_db_inst [[lindex [dict get $latest fast] 1] instance]]
    set iterm [$register findITerm CLK]
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst getName] eq "clock_split"} break
      if {[string match delaybuf_* [$inst getName]]} {
        lappend chain $inst
      }
      set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    if {![llength $chain]} {
      error "the latest port register [$register getName] has no delay buffer left above it"
    }
    set buffer [lindex $chain end]
    set buffer_name [$buffer getName]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
    set latest [latest_port_registers $registers]
    puts "UNGATED BRANCH: $buffer_name removed, latest port register [format_latest $latest]"
  }
  puts "UNGATED BRANCH: $removed delay buffers removed, latest port register [format_latest $latest]"
}

if {$design eq "opl_top"} {

  # BRANCH BALANCE
  # Each branch's latency is the mean clock arrival at its registers at the slow corner. The earlier
  # branch of each pair gets a chain of clock buffers at its root, first inside the root gates, then behind
  # the trunk, and last the trunk or each slice pin, so that the slices' registers line up with the top's.
  proc branch_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend registers {*}[branch_registers [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    return $registers
  }

  proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $iterms])}]
  }

  proc branch_latency {net} {
    return [mean_arrival [branch_registers $net]]
  }

  # A chain buffer adds about 17 ps. Each branch is measured again after a round of chains, and a second
  # round adds what is missing.
  proc pad_loads {net loads delay name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set count [expr {int($delay / 17.0)}]
    set input $net
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master ${name}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    return $count
  }

  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc balance {nets name} {
    set total 0
    for {set round 0} {$round < 2} {incr round} {
      set latencies [lmap net $nets {branch_latency $net}]
      set target [tcl::mathfunc::max {*}$latencies]
      foreach net $nets latency $latencies {
        if {$target - $latency >= 17.0} {
          incr total [pad_loads $net [net_loads $net] [expr {$target - $latency}] ${name}_pad_[$net getName]_$round]
        }
      }
      estimate_parasitics -placement
    }
    puts "BALANCE $name: [llength $nets] branches at [lmap net $nets {format %.0f [branch_latency $net]}] ps, $total chain buffers"
  }

  balance [lrange $branch_nets 2 3] solver
  balance [lrange $branch_nets 4 5] attack
  balance [list [[$solver_gate findITerm GCLK] getNet] [[$attack_gate findITerm GCLK] getNet] \
    {*}[lrange $branch_nets 0 1] $ports_branch] trunk

  # A gate with a small tree below it stays early after that, so each gate's own clock input gets a chain
  # up to the trunk's mean.
  proc branch_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master]} {
        lappend gates {*}[branch_gates [[$inst findITerm Y] getNet]]
      }
    }
    return $gates
  }

  set top_latency [branch_latency $trunk_net]
  set padded 0
  foreach net [list [lindex $branch_nets 0] [lindex $branch_nets 2] [lindex $branch_nets 4]] {
    foreach gate [branch_gates $net] {
      set delay [expr {$top_latency - [branch_latency [[$gate findITerm GCLK] getNet]]}]
      if {$delay >= 17.0} {
        set clock_pin [$gate findITerm CLK]
        incr padded [pad_loads [$clock_pin getNet] [list $clock_pin] $delay gate_pad_[$gate getName]]
      }
    }
  }
  estimate_parasitics -placement
  puts "BALANCE gates: $padded chain buffers up to [format %.0f $top_latency] ps"

  # A slice's registers are later than its clock pin by the insertion delay of its view, taken for a
  # rising edge, which the timer does not add at the pin.
  set view [open $slice_view_dir/opl_slice_slow.lib]
  set view_text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> slice_insertion]} {
    error "no max_clock_tree_path in the slice's slow view"
  }
  if {$slice_insertion > 889} {
    error "the slice's view gives $slice_insertion ps of insertion delay: the top needs the views of the routed slice"
  }

  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "opl_slice"} {
      lappend slice_pins [$inst findITerm core_clk]
    }
  }
  for {set round 0} {$round < 2} {incr round} {
    set top_latency [branch_latency $trunk_net]
    set slice_latencies [lmap pin $slice_pins {expr {[mean_arrival [list $pin]] + $slice_insertion}}]
    set latest_slice [tcl::mathfunc::max {*}$slice_latencies]
    if {$latest_slice - $top_latency >= 17.0} {
      pad_loads $trunk_net [net_loads $trunk_net] [expr {$latest_slice - $top_latency}] trunk_pad_$round
      set top_latency $latest_slice
    }
    foreach pin $slice_pins latency $slice_latencies {
      if {$top_latency - $latency >= 17.0} {
        pad_loads [$pin getNet] [list $pin] [expr {$top_latency - $latency}] slice_pad_[[$pin getInst] getName]_$round
      }
    }
    estimate_parasitics -placement
  }
  puts "BALANCE slices: top at [format %.0f [branch_latency $trunk_net]] ps, slices at [lmap pin $slice_pins {format %.0f [expr {[mean_arrival [list $pin]] + $slice_insertion}]}] ps with $slice_insertion ps inside"

  # The SRAM model holds its inputs for 50 ps at every corner, which a fast flop path cannot give. With
  # the banks clocked at the registers' mean, hold repair put 400 ps (SS) of delay cells on write-data
  # pins whose select logic is long, and those paths missed setup by 173 ps. Each SRAM hangs four levels
  # above a leaf and is padded to 60 ps (SS) before the top's mean instead. Its write paths have more than
  # 300 ps of setup slack to give, and its read paths gain.
  # A chain that starts beside the SRAM, far from the tap, adds more than 17 ps a buffer: in run top 6 the
  # south banks came out 85 ps late. So one buffer goes in first, its delay is measured, and the second
  # round adds as many buffers of that delay as still fit under the target.
  set top_latency [expr {[branch_latency $trunk_net] - 60.0}]
  set first_arrival {}
  set sram_index 0
  foreach entry $detached {
    set pin [lindex $entry 0]
    set buffer_input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set arrival [mean_arrival [list $pin]]
    lappend first_arrival $arrival
    if {$top_latency - $arrival >= 17.0} {
      pad_loads [$buffer_input getNet] [list $buffer_input] 17.0 sram_pad_${sram_index}_first
    }
    incr sram_index
  }
  estimate_parasitics -placement
  set sram_index 0
  foreach entry $detached arrival $first_arrival {
    set pin [lindex $entry 0]
    set buffer_input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set padded [mean_arrival [list $pin]]
    set step [expr {$padded - $arrival}]
    if {$step > 1.0 && $top_latency - $padded >= $step} {
      set count [expr {int(($top_latency - $padded) / $step)}]
      pad_loads [$buffer_input getNet] [list $buffer_input] [expr {17.0 * $count}] sram_pad_$sram_index
    }
    incr sram_index
  }
  estimate_parasitics -placement
  puts "BALANCE srams: target [format %.0f $top_latency] ps, SRAMs at [lmap entry $detached {format %.0f [mean_arrival [list [lindex $entry 0]]]}] ps"
  detailed_placement
  estimate_parasitics -placement
}

report_stage 5_cts_tree
report_clock_skew > $build_dir/reports/5_cts_tree_clock.rpt
report_clock_latency >> $build_dir/reports/5_cts_tree_clock.rpt

# REPAIR
# The constraints are read once more on the finished tree and its parasitics, so that the repair counts
# the port budgets from the register that the later stages and sign-off pick.
# Hold is repaired at both corners with the platform's delay cells, which its defaults bar. The margin
# covers flat timing across the levels, which reads hold inside the slice a few picoseconds worse.
estimate_parasitics -placement
read_constraints
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {$design eq "opl_top"} {
  # The top's constraints hold the scan enable by case analysis in both modes, so no hold check starts
  # from it at sign-off. The flow leaves it free for the shift paths, which keep theirs.
  set_false_path -hold -from [get_ports scan_en]
}
if {$design eq "opl_slice"} {
  # HOLD ON SIDE BRANCHES
  # Where a hold path ends on a flop whose setup is tight, as on the credit flops behind the ingress ports,
  # the repair below puts its delay cell at the flop and spends that setup. A delay cell goes first at the
  # input pin with the most setup slack along each such path, so that it delays the short branch alone.
  # The cell is the smallest that covers the missing hold at FF, where it takes about 40% of its time at SS.
  set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R 45}
  for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 15] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {![regexp {/(SI|SE)$} $endpoint]} {
        lappend endpoints $endpoint
      }
    }
    set tight {}
    foreach endpoint $endpoints {
      set setup [get_property [get_pins $endpoint] slack_max]
      if {$setup ne "" && $setup < 100} {
        lappend tight $endpoint
      }
    }
    if {![llength $tight]} break

    # A setup query frees the hold search's paths, so the paths are listed first.
    set hold_paths {}
    foreach path_end [find_timing_paths -path_delay min -to [get_pins $tight] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 15] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend hold_paths [list [lindex $pins end] [get_property $path_end slack] [lrange $pins 0 end-1]]
    }
    set inserted 0
    foreach hold_path $hold_paths {
      lassign $hold_path endpoint hold pins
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
        if {$delay >= 15 - $hold} break
      }
      if {$delay_cell eq ""} continue
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $best] \
        -buffer_name cts_hold_${round}_$inserted -net_name cts_hold_net_${round}_$inserted
      puts [format "HOLD DELAY: %s, hold %.1f ps, %s at %s, setup %.1f ps" $endpoint $hold $delay_cell $best $best_setup]
      incr inserted
    }
    if {!$inserted} break
  }
}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
if {$design eq "opl_top"} {
  source flow/hold_cells.tcl
  repair_timing -hold -hold_margin 15 -max_buffer_percent 20
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_cts
report_clock_skew >> $build_dir/reports/5_cts.rpt
report_clock_latency >> $build_dir/reports/5_cts.rpt

write_db $build_dir/5_cts.odb
