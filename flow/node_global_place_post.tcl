source [file join [file dirname [info script]] node_keep_cells.tcl]
source [file join [file dirname [info script]] node_revision.tcl]
source [file join [file dirname [info script]] spares.tcl]
if {$::env(NODE_SCAN_EN_SPINE)} {
  source [file join [file dirname [info script]] node_scan_enable.tcl]
}
if {$::env(NODE_QN_DRIVER) ne ""} {
  source [file join [file dirname [info script]] node_qn_drivers.tcl]
}
