# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same
# instance name, so that registers still pair with the RTL by name. The
# asynchronous DFFASRHQN flops stay: they must be the reset and crossing
# synchronizers, which are the only flops outside the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizer_pattern {^u_reset_[a-z_]+\.|^u_bridge\.u_[a-z]+_sync\.}

set swapped 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    if {![regexp $synchronizer_pattern [$inst getName]]} {
      error "node_scan_swap: [$inst getName] ($master_name) has an asynchronous reset outside the synchronizers"
    }
    incr synchronizers
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L|R)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "node_scan_swap: no SDFHx${drive} in flavour $flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setOrigin {*}$origin
  $scan_flop setPlacementStatus $status
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    incr plain
  }
}
puts "node_scan_swap: $swapped flops swapped to SDFH, $synchronizers synchronizer flops kept, $plain other plain flops"
if {$plain} {
  error "node_scan_swap: $plain flops have no scan twin"
}
