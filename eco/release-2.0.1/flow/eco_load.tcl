# DATABASE OF A METAL-ONLY ECO
# The spliced DEF holds every cell, fill and wire of the ECO'd layout. It is
# read with the same libraries as the start database and written as the
# flow's fill stage, from which the final report and the GDS merge run.
read_lef -tech $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_CELL_LEFS) {
  read_lef -library $lef
}
read_def $::env(ECO_SPLICED_DEF)
check_placement -verbose
write_db $::env(ECO_OUT_DB)
