# Metal-only change: the spliced DEF as the database that the final report and stream read

foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_ROUTED_DEF)
write_db $::env(MECO_ODB)
