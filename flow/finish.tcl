source flow/common.tcl

set ::clock_tree_built 1
# The constraints are read after the extracted parasitics, below (flow/common.tcl, load_stage).
# FINISH_DB is the last ECO round of the level (flow/backend.mk).
set finish_db $build_dir/6_2_eco.odb
if {[info exists ::env(FINISH_DB)]} {
  set finish_db $::env(FINISH_DB)
}
load_stage $finish_db 0
set block [ord::get_db_block]

# FILL
# Every row is filled, because the deck counts an empty site as a fault. Each Vt flavour has its own
# implant layer, so the placer needs fillers of every flavour to continue the implant beside a cell.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# NET NAMES
# Verilog keeps nets and instances in one name space. A net named after an instance, as the chain nets
# of earlier top clock trees were, takes a suffix, which leaves its wires as they are.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
# A Verilog name starts with a letter or an underscore. The ECO's first delay cells were named after
# its stage (6_1_eco_hold_...), which the written netlist then gave unescaped; such a name takes the
# prefix eco_, which the ECO now gives its cells itself.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![regexp {^[A-Za-z_\\]} [$object getName]]} {
    $object rename eco_[$object getName]
    incr renamed
  }
}
puts "NET NAMES: $renamed instances and nets renamed to start with a letter"

# CHECKPOINT
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# FINAL CHECKS
set antennas [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]
puts "FINAL CHECKS: $antennas antenna violations"

# EXTRACTION
# The kit has one set of extraction rules, so both corners get the same SPEF, each read for its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
read_constraints
# As in the ECO stage: no hold check from the top's scan enable, which sign-off holds by case analysis.
if {$design eq "opl_top"} {
  set_false_path -hold -from [get_ports scan_en]
}

# REPORTS
proc corner_slack {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

report_stage 6_final
set path $build_dir/reports/6_final.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $path
report_checks -path_delay min -group_path_count 5 -scenes slow >> $path
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $path
  report_clock_skew -hold -scenes $corner >> $path
  report_clock_latency -scenes $corner >> $path
}

set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "VT MIX: %s, SLVT %.1f%%" $counts [expr {100.0 * [dict get $counts SL] / $total}]]
puts [format "FINAL: setup %.1f ps at slow, %.1f ps at fast, hold %.1f ps at slow, %.1f ps at fast" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
