# Database of the ECO's layout, from its spliced DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(OUT_ODB)
