# SESSION
set design $::env(DESIGN)
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
set threads 8
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}
set_thread_count $threads

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_lef $platform_dir/lef/fakeram_256x64.lef
set sram_lib $lib_dir/fakeram_256x64.lib
set site asap7sc7p5t

# Flops and clock buffers come from the first flavour.
set vt_flavors {L R SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Scaled cells are barred as in the platform, and DFFHQx4 because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CORNERS
set corner_tags {slow SS fast FF typ TT}

proc corner_libs {tag} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    set flavor [string map {L LVT R RVT SL SLVT} $vt]
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
  }
  return $libs
}

# ROUTING RESOURCES
# ROUTING_ADJUSTMENT holds back one share of every layer, or gives one share per layer as pairs
# (M2 0.45 M3 0.35 ...), so that global wires leave the pin layers to pin access.
proc set_layer_adjustments {top_layer} {
  set adjustments $::env(ROUTING_ADJUSTMENT)
  if {[llength $adjustments] == 1} {
    set_global_routing_layer_adjustment M2-$top_layer $adjustments
    return
  }
  foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# HARDENED SLICE
# The top reads the slice by its abstract and one timing view per corner.
set slice_view_dir [file dirname $build_dir]/opl_slice/views
set slice_lef $slice_view_dir/opl_slice.lef

proc read_physical {} {
  global tech_lef cell_lefs sram_lef design slice_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {$design eq "opl_top"} {
    read_lef $slice_lef
  }
}

proc read_timing_libs {{corners {slow fast}}} {
  global corner_tags sram_lib design slice_view_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$design eq "opl_top"} {
      read_liberty -corner $corner $slice_view_dir/opl_slice_$corner.lib
    }
  }
}

# The flow times one mode, the functional one with scan_en left free, so that shift paths get their hold
# repair too. The scan enable then keeps most of the 10 ns shift period, into either clock domain.
# Any warning from the timer while it reads the constraints stops the flow, because a name that matches
# nothing only warns and leaves its constraint out.
proc read_constraints {} {
  global design
  set sdc constraints/$design.sdc
  if {[info exists ::env(SDC_FILE)]} {
    set sdc $::env(SDC_FILE)
  }
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "$sdc gives [llength $warnings] timer warnings, the first: [lindex $warnings 0]"
  }
  unset_case_analysis [get_ports scan_en]
  set_max_delay 8000 -from [get_ports scan_en]
}

# PARASITICS
# Clock nets are estimated on M5, as the tree is routed there, and not at the platform's 51 ohm/um.
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
}

# The constraints count the port budgets from the register nearest the registers' mean clock arrival,
# and that register is picked when the constraints are read. Read before any parasitics, the pick fell
# on u_attack.finished (617 ps at SS on run top 16's final database), and with its extracted parasitics
# on a bank register (655 ps), as sign-off picks it: ing1_tdata[14] read -1.9 ps in the first session
# and -39.2 ps in the second, and sign-off read -36.1 ps. A stage that times wires therefore passes
# with_constraints 0, loads its parasitics, and reads the constraints itself.
proc load_stage {odb {with_constraints 1}} {
  read_db $odb
  read_timing_libs
  if {$with_constraints} {
    read_constraints
  }
  set_parasitics_model
  apply_dont_use
}

# REPORTS
proc report_stage {stage} {
  global build_dir
  set path $build_dir/reports/$stage.rpt
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_design_area >> $path
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" [string toupper $stage] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
