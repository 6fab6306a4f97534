# LIBRARIES
# One corner is loaded in each session. With several, every view takes the
# slow corner's clock-to-output and the top's hold checks read too optimistic.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

read_db $::env(VIEW_DB)
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# CONSTRAINTS
# The tile's own SDC files without their set_driving_cell lines. A driving
# cell on the clock port is counted into every arc of the model, and the top
# drives these pins with its own cells anyway.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir/sdc
foreach sdc_file $::env(VIEW_SDC) {
  set source_file [open $sdc_file]
  set view_sdc_file $view_dir/sdc/[file tail $sdc_file]
  set view_sdc [open $view_sdc_file w]
  foreach line [split [read $source_file] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $view_sdc $line
    }
  }
  close $source_file
  close $view_sdc
  read_sdc $view_sdc_file
}

# PARASITICS
# A routed tile brings its extracted parasitics and its clock tree. A placed
# one has neither, so its wires are estimated and its clock stays ideal.
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name det_tile_$corner -cell_name det_tile $view_dir/det_tile_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/det_tile.lef
}
