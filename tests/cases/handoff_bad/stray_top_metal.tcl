# The final database with a signal wire on TopMetal1, which the abstract must refuse to leave open there.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set swire [odb::dbSWire_create [$block findNet host_req_valid] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] [expr {600 * $dbu}] [expr {600 * $dbu}] \
  [expr {610 * $dbu}] [expr {602 * $dbu}] STRIPE
write_db $::env(OUT_DB)
