# QN DRIVERS OF BLOCK NETS
# Scan flops have only QN, so each register that feeds tiles or SRAMs drives
# its net through an inverter, which synthesis maps as INVx1. The placement
# repair then puts a slew buffer right behind most of these inverters. The
# inverter is sized here for the long net instead, ahead of that repair.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^INVx1_ASAP7_75t_(.+)$} $master_name -> vt]} {
    continue
  }
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    continue
  }

  # Driven by a scan flop's QN
  set from_qn 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set from_qn 1
    }
  }

  # Loads a block pin
  set block_loads 0
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr block_loads
    }
  }

  if {$from_qn && $block_loads > 0} {
    $inst swapMaster [[ord::get_db] findMaster $::env(NODE_QN_DRIVER)_ASAP7_75t_$vt]
    incr resized
  }
}
puts "node_qn_drivers: $resized inverters to $::env(NODE_QN_DRIVER)"
