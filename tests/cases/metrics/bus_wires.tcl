# A placed engine database with a straight wire on every signal net, from its driver to each load
# The wires stand in for routing, so that the bus plan's wire figures can be
# checked on a database whose lengths are known: each leg runs on M6 along x
# from the driver's pin, then on M7 along y to the load's pin.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set horizontal [$tech findLayer M6]
set vertical [$tech findLayer M7]

proc pin_point {object port} {
  if {$port} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wired 0
set encoder [odb::dbWireEncoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_point $iterm 0]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [pin_point $iterm 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [pin_point $bterm 1]
    } else {
      lappend loads [pin_point $bterm 1]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  lassign $driver x0 y0
  $encoder begin [odb::dbWire_create $net]
  foreach load $loads {
    lassign $load x1 y1
    if {$x1 != $x0} {
      $encoder newPath $horizontal ROUTED
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y0
    }
    if {$y1 != $y0} {
      $encoder newPath $vertical ROUTED
      $encoder addPoint $x1 $y0
      $encoder addPoint $x1 $y1
    }
  }
  $encoder end
  incr wired
}
puts "straight wires on $wired nets"
write_db $::env(OUT_DB)
