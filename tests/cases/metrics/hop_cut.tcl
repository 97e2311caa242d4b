# An engine database with B2's (u_shard_5) bus inputs disconnected, which leaves the A4 to B2 hop without a bit
read_db $::env(IN_DB)
set block [ord::get_db_block]
set cut 0
foreach iterm [[$block findInst u_shard_5] getITerms] {
  if {[regexp {^(req|rsp)_in_lane} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr cut
  }
}
puts "u_shard_5: $cut bus inputs disconnected"
write_db $::env(OUT_DB)
