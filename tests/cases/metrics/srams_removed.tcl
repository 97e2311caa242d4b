# A shard database with two of its six SRAMs taken out
read_db $::env(IN_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $removed < 2} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $::env(OUT_DB)
