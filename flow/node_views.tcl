# LIBRARIES
# One corner is loaded in each session, as for the tile's views.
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
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(VIEW_TILE_LIB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The functional mode's hand-off constraints of this corner, whose budgets
# count from the clock ports, without a driving cell on the clock ports. A
# driving cell there is counted into every arc of the model, and the chip
# drives these pins from its own tree.
set view_dir $::env(VIEW_DIR)
set source_file [open $::env(VIEW_SDC)]
set text [read $source_file]
close $source_file
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text]
set clock_ports [lmap {line port} $clock_ports {set port}]
if {[llength $clock_ports] != 2} {
  puts "node_views: FAIL, [llength $clock_ports] clock ports in $::env(VIEW_SDC)"
  exit 1
}
set view_sdc_file $view_dir/det_node_views_$corner.sdc
set view_sdc [open $view_sdc_file w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $view_sdc
if {$dropped != [llength $clock_ports]} {
  puts "node_views: FAIL, $dropped driving cells dropped for the clock ports $clock_ports"
  exit 1
}
read_sdc $view_sdc_file
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name det_node_$corner -cell_name det_node $view_dir/det_node_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/det_node.lef
}
puts "node_views: $corner_tag written to $view_dir"
