# DATABASE
# The routed node of release 1.0.1, with the flow's libraries and settings.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set eco_report [open $::env(ECO_REPORT) w]

proc report_line {text} {
  puts $::eco_report $text
  puts "eco: $text"
}

# LOOKUP
# Registers are found by the names that synthesis gave them, with the
# brackets escaped as the database stores them.
proc register {name} {
  set pattern "^[string map {. \\. [ \\\\\\[ ] \\\\\\]} $name]\\\$_"
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell driver"
}

# START NETS
# Every flop is a scan flop with QN alone, so the patch reads each register
# inverted. The reset tree carries the inverse of the synchronized reset.
proc qn {register_name} {
  return [pin_net [register $register_name] QN]
}

set frame_error_flag [register u_regs.frame_error_flag]
set reset_n_inverse [pin_net [driver_of [pin_net $frame_error_flag D]] A]
set inversions 0
set reset_driver [driver_of $reset_n_inverse]
while {[regexp {^(BUF|HB|INV)} [[$reset_driver getMaster] getName] kind]} {
  if {$kind eq "INV"} {
    incr inversions
  }
  set reset_driver [driver_of [pin_net $reset_driver A]]
}

# The gate reached must be the synchronizer's output gate, which takes the
# test bypass OR2 within a few buffers and inverters.
proc reaches {inst target depth} {
  if {$inst eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && [reaches [$source getInst] $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
if {$inversions % 2 != 1 || ![reaches $reset_driver [$block findInst u_reset_core.u_bypass] 4]} {
  error "net [$reset_n_inverse getName] is not the inverted core reset"
}

# The ingress flop drives one buffer toward the register block, whose output
# serves the count as well.
set frame_error_n [qn u_ingress.frame_error]
set loads [lsearch -all -inline -not [lmap iterm [$frame_error_n getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
  set frame_error_n [pin_net [lindex $loads 0] Y]
}
set valid_n [qn u_bridge.acc_valid]
set write_n [qn u_bridge.acc_write]
set wdata0_n [qn {u_bridge.acc_wdata[0]}]
set busy_n [qn u_regs.busy]
foreach bit {0 1 2 3} {
  set addr_n($bit) [qn "u_bridge.acc_addr\[$bit\]"]
}

# NEW CELLS
set new_cells {}
set new_nets {}
set touched_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco1_net_$name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# add_cell NAME MASTER {X Y} {PIN NET ...}: the cell is put at X Y (um) and
# legalized later. The output pin is listed last.
proc add_cell {name master location connections} {
  set lib_master [$::db findMaster ${master}_ASAP7_75t_L]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: $master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lassign $location x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# PLACES
# The counter sits beside the clock leaf that it joins, the run decode beside
# the bridge registers, and each read gate beside its acc_rdata flop.
set leaf [$block findInst $::env(ECO_CLOCK_LEAF)]
set leaf_net [pin_net $leaf Y]
set counter_place [location_of $leaf]
set decode_place [location_of [register u_regs.busy]]

# RUN START AND RESET
# keep_n is 1 where the count must clear: the synchronized reset, or a START
# that begins a run (acc_valid, acc_write, address 0, bit 0, not busy).
set launch_command [new_net launch_command]
set launch_address [new_net launch_address]
set launch [new_net launch]
set keep_n [new_net keep_n]
add_cell eco1_launch_command NOR3x1 $decode_place [list A $valid_n B $write_n C $wdata0_n Y $launch_command]
add_cell eco1_launch_address AND4x1 $decode_place \
  [list A $addr_n(0) B $addr_n(1) C $addr_n(2) D $addr_n(3) Y $launch_address]
add_cell eco1_launch AND3x1 $decode_place [list A $launch_command B $launch_address C $busy_n Y $launch]
add_cell eco1_keep_n OR2x4 $counter_place [list A $reset_n_inverse B $launch Y $keep_n]

# COUNT REGISTERS
# Scan flops like every other core register, clocked from the leaf and taking
# scan enable from the flop after which they join the chain.
set chain_before [register $::env(ECO_CHAIN_AFTER)]
set scan_enable [pin_net $chain_before SE]
for {set bit 0} {$bit < 16} {incr bit} {
  set count_n($bit) [new_net count_n_$bit]
  set next($bit) [new_net count_next_$bit]
}
set flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend flops [add_cell "u_regs.err_count\\\[$bit\\\]\$_SDFFE_PP0P_" SDFHx1 $counter_place \
    [list CLK $leaf_net D $next($bit) SE $scan_enable QN $count_n($bit)]]
}

# SATURATION AND INCREMENT
# toggle_n(i) is 0 where bit i toggles: a frame_error pulse, the count not
# full, and every lower bit at 1. Groups of four give two gate levels.
for {set group 0} {$group < 4} {incr group} {
  set group_n($group) [new_net group_n_$group]
  set bits {}
  foreach pin {A B C D} bit [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
    lappend bits $pin $count_n($bit)
  }
  add_cell eco1_group_n_$group OR4x1 $counter_place [concat $bits [list Y $group_n($group)]]
}
set not_full [new_net not_full]
set full [new_net full]
add_cell eco1_not_full OR4x1 $counter_place \
  [list A $group_n(0) B $group_n(1) C $group_n(2) D $group_n(3) Y $not_full]
add_cell eco1_full INVx1 $counter_place [list A $not_full Y $full]

set toggle_n(0) [new_net toggle_n_0]
add_cell eco1_toggle_n_0 OR2x2 $counter_place [list A $frame_error_n B $full Y $toggle_n(0)]
set pins {A B C D}
for {set group 1} {$group < 4} {incr group} {
  set bit [expr {4 * $group}]
  set toggle_n($bit) [new_net toggle_n_$bit]
  set inputs [list A $toggle_n(0)]
  for {set lower 0} {$lower < $group} {incr lower} {
    lappend inputs [lindex $pins [expr {$lower + 1}]] $group_n($lower)
  }
  add_cell eco1_toggle_n_$bit [lindex {- OR2x2 OR3x1 OR4x1} $group] $counter_place [concat $inputs [list Y $toggle_n($bit)]]
}
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  for {set offset 1} {$offset < 4} {incr offset} {
    set bit [expr {$base + $offset}]
    set toggle_n($bit) [new_net toggle_n_$bit]
    set inputs [list A $toggle_n($base)]
    for {set lower 0} {$lower < $offset} {incr lower} {
      lappend inputs [lindex $pins [expr {$lower + 1}]] $count_n([expr {$base + $lower}])
    }
    add_cell eco1_toggle_n_$bit [lindex {- OR2x2 OR3x1 OR4x1} $offset] $counter_place [concat $inputs [list Y $toggle_n($bit)]]
  }
}

# NEXT STATE
# count(i) XOR toggle(i) equals count_n(i) XOR toggle_n(i).
for {set bit 0} {$bit < 16} {incr bit} {
  set same [new_net count_same_$bit]
  add_cell eco1_count_same_$bit XNOR2x1 $counter_place [list A $count_n($bit) B $toggle_n($bit) Y $same]
  add_cell eco1_count_next_$bit NOR2x1 $counter_place [list A $keep_n B $same Y $next($bit)]
}

# READ SELECT
# Address 0x6 adds ERR_COUNT to bits 15:0 of the read data and address 0x5
# adds the revision bit 8 of ID. Both addresses read 0 in these bits before
# the change, so each term is ORed into the flop's old next state.
set access [new_net read_access]
set select_count_pair [new_net select_count_pair]
set select_count [new_net select_count]
set select_count_n [new_net select_count_n]
set select_id_pair [new_net select_id_pair]
set select_id [new_net select_id]
add_cell eco1_read_access NOR2x1 $decode_place [list A $reset_n_inverse B $valid_n Y $access]
add_cell eco1_select_count_pair NOR2x1 $decode_place [list A $addr_n(1) B $addr_n(2) Y $select_count_pair]
add_cell eco1_select_count AND4x1 $decode_place \
  [list A $access B $select_count_pair C $addr_n(0) D $addr_n(3) Y $select_count]
add_cell eco1_select_count_n INVx2 $decode_place [list A $select_count Y $select_count_n]
add_cell eco1_select_id_pair NOR2x1 $decode_place [list A $addr_n(0) B $addr_n(2) Y $select_id_pair]
add_cell eco1_select_id AND4x1 $decode_place \
  [list A $access B $select_id_pair C $addr_n(1) D $addr_n(3) Y $select_id]

set changed_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_regs.acc_rdata\[$bit\]"]
  lappend changed_flops $flop
  set old_next [pin_net $flop D]
  set place [location_of $flop]
  set term [new_net read_term_$bit]
  set new_next [new_net read_next_$bit]
  add_cell eco1_read_term_$bit NOR2x1 $place [list A $select_count_n B $count_n($bit) Y $term]
  [$flop findITerm D] disconnect
  touch $old_next
  if {$bit == 8} {
    add_cell eco1_read_next_$bit OR3x1 $place [list A $old_next B $term C $select_id Y $new_next]
  } else {
    add_cell eco1_read_next_$bit OR2x2 $place [list A $old_next B $term Y $new_next]
  }
  [$flop findITerm D] connect $new_next
}

# SCAN CHAIN
# The sixteen flops join the chain after ECO_CHAIN_AFTER, in bit order.
set chain_net [pin_net $chain_before QN]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "[$chain_before getName]: [llength $chain_next] scan loads on its QN"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
$chain_next connect $count_n(15)
touch $chain_net
[[lindex $flops 0] findITerm SI] connect $chain_net
for {set bit 1} {$bit < 16} {incr bit} {
  [[lindex $flops $bit] findITerm SI] connect $count_n([expr {$bit - 1}])
}
report_line "chain: [$chain_before getName] -> err_count\[0..15\] -> [[$chain_next getInst] getName]"

# LEGALIZATION
# Only the new cells may move: every placed cell is locked around the
# detailed placement and given its old status back after it.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

set added_area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_line "cells added: [llength $new_cells], area [format %.2f $added_area] um2, nets added: [llength $new_nets]"
report_line "start nets whose pins changed: [llength [lmap net $touched_nets {expr {[lsearch -exact $new_nets $net] < 0 ? $net : [continue]}}]]"
foreach net $touched_nets {
  report_line "net [$net getName]"
}
foreach inst $new_cells {
  lassign [location_of $inst] x y
  report_line [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# ROUTING
# Wires of every net whose pins changed are removed, and the global and
# detailed routers join those nets again around the fixed wiring.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION_REPORT)
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 3
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 3
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $eco_report
write_db $::env(ECO_OUT_DB)
