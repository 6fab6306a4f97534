source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(SPARE_FAULT)

# CHAIN ORDER
# Flops of chain 0 from scan_in[0], through buffers and inverters, in the
# order of the chain.
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {block} {
  set flops {}
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  while {[set iterm [next_scan_input $net]] ne ""} {
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc tie_low {block name near} {
  set tie [odb::dbInst_create $block [$::db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  lassign [$near getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  return $net
}

set flops [chain_flops $block]
if {[llength $flops] < 22} {
  error "damage: chain 0 has [llength $flops] flops"
}
set victim [lindex $flops 20]
set next [lindex $flops 21]

# FAULTS
switch $fault {
  unchained {
    # The next flop takes the victim's scan input, and the victim's own is
    # tied, so the chain goes on without it.
    set scan_net [[$victim findITerm SI] getNet]
    set next_input [$next findITerm SI]
    $next_input disconnect
    $next_input connect $scan_net
    set victim_input [$victim findITerm SI]
    $victim_input disconnect
    $victim_input connect [tie_low $block fault $victim]
    puts "damage: [$victim getName] taken off chain 0"
  }
  unclocked {
    set clock [$victim findITerm CLK]
    puts "damage: [$victim getName] clock pin taken off [[$clock getNet] getName] and tied"
    $clock disconnect
    $clock connect [tie_low $block fault $victim]
  }
  spare_used {
    # One spare flop is clocked with the victim, and another joins chain 0
    # after it.
    set spares {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend spares $inst
      }
    }
    if {[llength $spares] < 2} {
      error "damage: [llength $spares] spare flops"
    }
    lassign $spares clocked chained
    foreach inst [list $clocked $chained] {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
    }
    set clock [$clocked findITerm CLK]
    $clock disconnect
    $clock connect [[$victim findITerm CLK] getNet]
    set spare_input [$chained findITerm SI]
    $spare_input disconnect
    $spare_input connect [[$victim findITerm QN] getNet]
    set next_input [$next findITerm SI]
    $next_input disconnect
    set spare_output [odb::dbNet_create $block [$chained getName]_scan]
    [$chained findITerm QN] connect $spare_output
    $next_input connect $spare_output
    puts "damage: [$clocked getName] clocked, [$chained getName] on chain 0 after [$victim getName]"
  }
  default {
    error "damage: no fault $fault"
  }
}

global_connect
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
