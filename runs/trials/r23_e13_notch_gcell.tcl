# Trial: notch edge on a global-route tile boundary, verdict pins left where they are
source flow/adf_engine/setup.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {round($::env(NOTCH_Y) * $dbu)}]

set moved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [[$block getDieArea] xMax] || [$box yMax] != [[$block getDieArea] yMax]} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]] x0 y0 x1 y1 layer
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $x0 $edge $x1 $y1
  incr moved
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [[$block getDieArea] xMax] || [$box yMax] != [[$block getDieArea] yMax]} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $x0 $edge $x1 $y1
  incr moved
}
puts "trial: $moved notch shapes from y [expr {$y0 / double($dbu)}] to $::env(NOTCH_Y) um"
write_db $::env(OUT_DIR)/4_cts.odb
