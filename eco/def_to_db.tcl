# Database of a routed DEF
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
write_db $::env(ECO_OUT_DB)
