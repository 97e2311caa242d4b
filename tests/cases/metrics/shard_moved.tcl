# An engine database with A1 (u_shard_1) moved 2 um east, which widens the gap from A0
read_db $::env(IN_DB)
set block [ord::get_db_block]
set shard [$block findInst u_shard_1]
lassign [$shard getLocation] x y
# A FIRM instance cannot be moved
$shard setPlacementStatus PLACED
$shard setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$shard setPlacementStatus FIRM
puts "u_shard_1 from $x to [lindex [$shard getLocation] 0]"
write_db $::env(OUT_DB)
