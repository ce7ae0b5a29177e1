source flow/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# CONSTRAINTS
# One SDC a mode (VIEW_MODE, func or shift), as sign-off reads the level: both corners loaded with their
# extracted parasitics (VIEW_SPEF_SLOW, VIEW_SPEF_FAST) before the constraints are read, as the flow's
# stages load them, since the port budgets count from the register nearest the registers' mean clock
# arrival, picked when the constraints are read (flow/common.tcl, load_stage). The driving cells stay.
if {$::env(VIEW_KIND) eq "sdc"} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  load_stage $::env(VIEW_DB) 0
  foreach spef_corner {slow fast} {
    read_spef -corner $spef_corner $::env(VIEW_SPEF_[string toupper $spef_corner])
  }
  # In shift mode the case analysis on scan_en holds the clock gates' SE pins at 1, and OpenSTA then passes
  # no clock edge through them (signoff help closing, asap7), so only ungated registers would have an
  # arrival when the budgets pick their register. Sign-off times the gated registers and picks the same
  # register in both modes. The mode's case analysis is therefore applied once the constraints are read.
  set deferred_cases {}
  if {$::env(VIEW_MODE) eq "shift"} {
    rename ::set_case_analysis ::view_set_case_analysis
    proc ::set_case_analysis {args} {
      lappend ::deferred_cases $args
    }
  }
  tee -variable messages [list read_sdc constraints/$design.sdc]
  if {$::env(VIEW_MODE) eq "shift"} {
    rename ::set_case_analysis {}
    rename ::view_set_case_analysis ::set_case_analysis
    if {![llength $deferred_cases]} {
      error "constraints/$design.sdc sets no case analysis in shift mode"
    }
    foreach case $deferred_cases {
      set_case_analysis {*}$case
    }
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "constraints/$design.sdc gives [llength $warnings] timer warnings, the first: [lindex $warnings 0]"
  }
  write_sdc -no_timestamp $view_dir/${design}_$::env(VIEW_MODE).sdc
  exit
}

read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer that the slice uses is blocked whole, so the top routes over it on M7 only.
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# TIMING VIEW
# One corner in this session, and no driving cell on the inputs, which would add its delay to every arc.
# A routed database brings its extracted parasitics for this corner.
set ::env(FLOW_BLOCK_VIEW) 1
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_timing_libs $corner
read_constraints
set_parasitics_model
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
