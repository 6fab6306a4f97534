# RELEASE 2.0.1 ECO: CONNECTIONS
# The routed node of release 2.0. The change is wired from the spare cells of
# the register block's first cluster; no cell is added, moved or resized.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set eco_report [open $::env(ECO_REPORT) w]
set touched_nets {}

proc report_line {text} {
  puts $::eco_report $text
  puts "eco: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# START NETS
# Each net that the change reads is named as release 2.0's database has it,
# and the cells around it must be as the synthesis left them, so that a
# different database stops the stage here rather than giving other logic.
# expect INSTANCE MASTER {PIN NET ...}
proc expect {inst_name master connections} {
  set inst [find_inst $inst_name]
  if {![string match $master [[$inst getMaster] getName]]} {
    error "$inst_name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net_name} $connections {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      error "$inst_name/$pin is not on $net_name"
    }
  }
}

# frame_error_flag: OA21 (frame_error, keep, reset released)
expect {u_regs.frame_error_flag$_SDFF_PP0_} SDFHx1_* {D _22437_}
expect _34037_ OA21x2_* {A1 _14062_ A2 _13751_ B net108066 Y _22437_}
expect _25378_ INVx1_* {A net109409 Y _14062_}
expect rebuffer109426 BUFx12f_* {A _08694_ Y net109409}
expect {u_ingress.frame_error$_SDFF_PP0_} SDFHx1_* {QN _08694_}

# its keep term: OA211 (wdata[2] or no STATUS write, the flag, no CLEAR)
expect _25077_ OA211x2_* {A1 _00147_ A2 _13747_ B _13748_ C _13750_ Y _13751_}
expect {u_bridge.acc_wdata\[2\]$_DFFE_PP_} SDFHx1_* {QN _00147_}
expect _25073_ OR3x1_* {A _13745_ B _08693_ C _08686_ Y _13747_}
expect {u_bridge.acc_write$_DFFE_PP_} SDFHx1_* {QN _08693_}
expect {u_bridge.acc_valid$_SDFF_PP0_} SDFHx1_* {QN _08686_}
expect _25071_ OR4x2_* {Y _13745_}
expect _25076_ OR4x1_* {Y _13750_}
expect {u_bridge.acc_wdata\[6\]$_DFFE_PP_} SDFHx1_* {QN _00151_}

# ERR_COUNT at 0xFFFF: bits 14 to 0 at 1 (_13919_) and bit 15 at 1 (_13920_)
expect _25239_ AO21x1_* {A1 _13919_ A2 _13920_ B net109409}
expect _25237_ INVx1_* {Y _13919_}
expect _25238_ INVx1_* {A _00080_ Y _13920_}
expect {u_regs.err_count\[15\]$_SDFFE_PP0P_} SDFHx1_* {QN _00080_}

# read data bit 6 and the read enable: no access or reset (_13727_)
expect {u_regs.acc_rdata\[6\]$_SDFFE_PP0P_} SDFHx1_* {D _13794_}
expect _25120_ INVx1_* {A _13793_ Y _13794_}
expect _25053_ OR2x4_* {A net108044 B _08686_ Y _13727_}

# clock leaf, scan enable branch and chain join
expect {u_regs.rb_count\[7\]$_SDFFE_PP0P_} SDFHx1_* {CLK clknet_leaf_82_core_clk SE net111185 QN _00104_}
expect {u_regs.frames_to_accept\[3\]$_SDFFE_PP0P_} SDFHx1_* {SI _00104_}

# revision bit 0 and its pair
expect u_regs.u_revision.u_tie_low_0 TIELOx1_* {L _13817_}
expect u_regs.u_revision.u_tie_high_0 TIEHIx1_* {H _22596_}
expect _25143_ INVx1_* {A _13817_}
foreach {net_name loads} {_13817_ 1 _22596_ 0} {
  if {[llength [[find_net $net_name] getITerms]] != $loads + 1} {
    error "revision net $net_name does not have $loads load"
  }
}

# SPARE CELLS
# A used input is taken off the cluster's tie, and each output gets a net of
# its own. Inputs left unused stay on the tie.
set cluster spare_regs_1
set tie_net [find_net ${cluster}_tie_net]
set tie_dont_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
set spares_used {}

proc wire_spare {kind connections} {
  set inst [find_inst ${::cluster}_$kind]
  if {[lsearch -exact $::spares_used $inst] < 0} {
    lappend ::spares_used $inst
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "[$inst getName]/$pin is already driving [$old getName]"
      }
      set net [odb::dbNet_create $::block $net_name]
      $net setSigType SIGNAL
    } else {
      if {$old eq "NULL" || $old ne $::tie_net} {
        error "[$inst getName]/$pin is not on ${::cluster}_tie_net"
      }
      $iterm disconnect
      touch $old
      set net [find_net $net_name]
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $dont_touch
}

# STICKY BIT
# next = reset released & (uncounted event | (err_lost & no CLEAR & no write
# of 1 to bit 6)). The flop has QN alone, as every scan flop here.
wire_spare sdfh_0 {QN eco2_err_lost_n}
wire_spare inv_0 {A eco2_err_lost_n Y eco2_err_lost}
wire_spare or2_0 {A _13747_ B _00151_ Y eco2_no_write_clear}
wire_spare and4_0 {A eco2_err_lost B eco2_no_write_clear C _13750_ D net108066 Y eco2_kept}
wire_spare and3_0 {A _14062_ B _13919_ C _13920_ Y eco2_uncounted}
wire_spare and2_0 {A eco2_uncounted B net108066 Y eco2_set}
wire_spare or2_1 {A eco2_kept B eco2_set Y eco2_err_lost_next}
wire_spare sdfh_0 {D eco2_err_lost_next CLK clknet_leaf_82_core_clk SE net111185 SI _00104_}

# STATUS READ
# Bit 6 of the read data was 0 at STATUS, so the new term is ORed into the
# flop's old next state: err_lost at a STATUS access out of reset.
wire_spare or3_0 {A eco2_err_lost_n B _13745_ C _13727_ Y eco2_status_read_n}
wire_spare inv_1 {A eco2_status_read_n Y eco2_status_read}
wire_spare or4_0 {A _13794_ B eco2_status_read Y eco2_rdata_6}

$tie_net setDoNotTouch $tie_dont_touch

# The revision nets are dont_touch, which also bars a metal change: it is
# lifted for the move and set again after it.
proc move_pin {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set new [find_net $net_name]
  set marks [list [$old isDoNotTouch] [$new isDoNotTouch]]
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  $old setDoNotTouch [lindex $marks 0]
  $new setDoNotTouch [lindex $marks 1]
  touch $old
  touch [find_net $net_name]
  report_line "start cell $inst_name/$pin: [$old getName] -> $net_name"
}

move_pin {u_regs.acc_rdata\[6\]$_SDFFE_PP0P_} D eco2_rdata_6

# SCAN CHAIN
# The flop joins the chain between rb_count[7] and frames_to_accept[3], both
# on the same clock leaf.
move_pin {u_regs.frames_to_accept\[3\]$_SDFFE_PP0P_} SI eco2_err_lost_n

# REVISION 0x03
# Bit 0 moves from the low tie of its pair to the high one.
move_pin _25143_ A _22596_

# REPORT
foreach inst $spares_used {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $tie_net && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  report_line "spare [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
report_line "spares used: [llength $spares_used]"
report_line "nets changed: [llength $touched_nets]"
set nets_file [open $::env(ECO_NETS) w]
foreach net $touched_nets {
  puts $nets_file [$net getName]
  report_line "net [$net getName]"
}
close $nets_file

# WIRES
# The changed nets lose their wires, which the routing session replaces.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $eco_report
write_def $::env(ECO_PATCHED_DEF)
