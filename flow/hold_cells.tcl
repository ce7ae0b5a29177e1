# SETUP PATHS THROUGH HOLD CELLS
# Hold repair sizes its delay cells at FF, where they take about a third of their SS delay, and on the top
# it put three of them on each of several SRAM write-data paths whose long select logic shares its last
# gates with a short data path. Those paths then missed setup by up to 189 ps. Every hold cell on a path
# that misses setup comes out again, and each hold miss that this leaves gets one delay cell at the input
# pin with the most setup slack along its path, so that it delays the short branch alone.
set hold_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match hold* [get_name $cell]]} {
      dict set hold_cells [get_name $cell] 1
    }
  }
}
if {[dict size $hold_cells]} {
  remove_buffers {*}[dict keys $hold_cells]
}
estimate_parasitics -placement
puts "HOLD CELLS: [dict size $hold_cells] removed from paths that miss setup"

# The delay cells and the hold that each buys at FF.
set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R 45}
set hold_target 15
set inserted_total 0
for {set round 0} {$round < 3} {incr round} {

  # A setup query frees the hold search's paths, so the paths are listed first.
  set hold_paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend hold_paths [list [lindex $pins end] [get_property $path_end slack] [lrange $pins 0 end-1]]
  }

  set inserted 0
  foreach hold_path $hold_paths {
    lassign $hold_path endpoint hold pins
    # Hold repair serves an endpoint whose setup can pay for a delay cell at its pin, except at an SRAM.
    set endpoint_setup [get_property [get_pins $endpoint] slack_max]
    set macro [string match fakeram* [get_property [get_cells -of_objects [get_pins $endpoint]] ref_name]]
    if {$endpoint_setup eq "" || (!$macro && $endpoint_setup > 3.2 * ($hold_target - $hold) + 30)} continue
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

    # A delay cell takes up to 3.2 times as long at SS as the hold it buys at FF.
    set delay_cell ""
    foreach {cell delay} $delay_cells {
      if {$delay * 3.2 > $best_setup - 10} break
      set delay_cell $cell
      if {$delay >= $hold_target - $hold} break
    }
    if {$delay_cell eq ""} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $best] \
      -buffer_name side_hold_${round}_$inserted -net_name side_hold_net_${round}_$inserted
    puts [format "HOLD DELAY: %s, hold %.1f ps, %s at %s, setup %.1f ps" $endpoint $hold $delay_cell $best $best_setup]
    incr inserted
  }
  incr inserted_total $inserted
  estimate_parasitics -placement
  if {!$inserted} break
}
puts "HOLD CELLS: $inserted_total delay cells on side branches"
