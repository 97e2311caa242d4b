# Channels between the engine's shards, and the strips at the hub and the notch
source [file dirname [file normalize [info script]]]/common.tcl

# Limits
# Plan, Floorplan, Sizes: gaps of at most 12 um between the shards of a row,
# and a row channel of at most 12 um. The hub strip is 36 um, the width that
# the engine's cell area needs, held to one step of the 0.432 um grid that
# the shard origins sit on. The strip east of
# A4 and the one between B2 and the notch give the engine access to those
# shards' pins, and are at least the 6 um that the plan allows for them.
set shard_gap_um 12.0
set row_channel_um 12.0
set hub_strip_um 36.0
set hub_strip_step_um 0.432
set access_strip_um 6.0
tighten shard_gap_um max
tighten row_channel_um max
tighten access_strip_um min

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc figure {value} {
  return [format "%.3f um" $value]
}

# Shards and their positions
# Shards 0 to 4 are A0 to A4 in the south row, and shards 5 to 7 are B2 to B0
# in the north row.
set shard_master adf_shard
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $shard_master} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set names [lsort -dictionary [dict keys $boxes]]
result "shard instances" [llength $names] 8 [expr {[llength $names] == 8}]
if {[llength $names] != 8} {
  finish "channels [$block getName] ([file tail $database])" $::env(OUT_FILE)
}
set positions {A0 A1 A2 A3 A4 B2 B1 B0}
foreach name $names position $positions {
  dict set shards $position [dict get $boxes $name]
}

# Rows, west to east
set south_row {A0 A1 A2 A3 A4}
set north_row {B0 B1 B2}
foreach row [list $south_row $north_row] {
  set y [[dict get $shards [lindex $row 0]] yMin]
  foreach position $row {
    if {[[dict get $shards $position] yMin] != $y} {
      result "$position in the row of [lindex $row 0]" no yes 0
    }
  }
}
foreach row [list $south_row $north_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[dict get $shards $east] xMin] - [[dict get $shards $west] xMax]}]]
    result "gap $west to $east" [figure $gap] "0 to $shard_gap_um um" [expr {$gap > 0 && $gap <= $shard_gap_um}]
  }
}

# Row channel, under each north-row shard
foreach north $north_row south [lrange $south_row 0 2] {
  set channel [um [expr {[[dict get $shards $north] yMin] - [[dict get $shards $south] yMax]}]]
  result "row channel $south to $north" [figure $channel] "0 to $row_channel_um um" [expr {$channel > 0 && $channel <= $row_channel_um}]
}

# Hub strip
set die [$block getDieArea]
foreach position {A0 B0} {
  set strip [um [expr {[[dict get $shards $position] xMin] - [$die xMin]}]]
  result "hub strip, west edge to $position" [figure $strip] "$hub_strip_um +- $hub_strip_step_um um" \
    [expr {abs($strip - $hub_strip_um) <= $hub_strip_step_um}]
}

# Notch
# The notch is the hard blockage in the die's north-east corner.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
result "notch blockage" [expr {$notch eq "" ? "none" : "found"}] found [expr {$notch ne ""}]
if {$notch ne ""} {
  set b2_strip [um [expr {[$notch xMin] - [[dict get $shards B2] xMax]}]]
  result "access strip, B2 to the notch" [figure $b2_strip] "at least $access_strip_um um" [expr {$b2_strip >= $access_strip_um}]
  foreach position {A3 A4} {
    result "channel, $position to the notch" [figure [um [expr {[$notch yMin] - [[dict get $shards $position] yMax]}]]]
  }
}
set a4_strip [um [expr {[$die xMax] - [[dict get $shards A4] xMax]}]]
result "access strip, A4 to the east edge" [figure $a4_strip] "at least $access_strip_um um" [expr {$a4_strip >= $access_strip_um}]
result "strip, north row to the north edge" [figure [um [expr {[$die yMax] - [[dict get $shards B0] yMax]}]]]

finish "channels [$block getName] ([file tail $database])" $::env(OUT_FILE)
