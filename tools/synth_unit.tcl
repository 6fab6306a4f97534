# ARGUMENTS
# Top module, the netlist to write, then the RTL files.
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set out_dir [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach lib [list \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib
  }
}

# CELL CHOICE
# The unit's own clock gates are instances of the ICG cell, so ICG stays
# free here, unlike in the top's synthesis, where no gate is inferred either.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
}

# REGISTERS
# Registers keep their names, so the proof pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN AND BUILD
# One period for every clock, since a unit has no constraints of its own.
read_rtl -top $top {*}$rtl_files
synthesize -period 1000 -stages $out_dir/stages
write_netlist $netlist
