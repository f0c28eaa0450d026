read_db build/rtt_tile-eco/results/6_final.odb
set block [ord::get_db_block]
foreach n {VDD VSS} { foreach sw [[$block findNet $n] getSWires] { odb::dbSWire_destroy $sw } }
source $::env(PDN_VARIANT)
pdngen
write_db $::env(OUT_DB)
