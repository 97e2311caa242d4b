# Holds the placed shard and its flow settings to the floorplan and scan targets
source [file dirname [file normalize [info script]]]/adf_shard/setup.tcl

set target_utilization 0.52
set utilization_tolerance 0.02
set target_layer M5
set target_chains 4
set target_bus_layer M4
set bus_edge_band 52.0
set bus_bits 526

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings
verdict [expr {$utilization == $target_utilization}] "utilization setting $utilization, target $target_utilization"
verdict [expr {$max_routing_layer eq $target_layer}] "top routing layer setting $max_routing_layer, target $target_layer"
verdict [expr {$supply_pin_layer eq $target_layer}] "supply pin layer setting $supply_pin_layer, target $target_layer"
verdict [expr {$scan_chains == $target_chains}] "scan chain setting $scan_chains, target $target_chains"
verdict [expr {$bus_layer eq $target_bus_layer}] "bus pin layer setting $bus_layer, target $target_bus_layer"

# Utilization: cells, taps and SRAMs over the core
set used 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$used / $core_area}]
verdict [expr {$unplaced == 0}] "$unplaced unplaced instances"
verdict [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% of %.0f um2 core, target %.0f%% +- %.0f" \
    [expr {100 * $placed_utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

set islands {}
foreach row [$block getRows] {
  if {[string match gate_island_* [$row getName]]} {
    lappend islands [$row getBBox]
  }
}
proc on_island {cell} {
  set box [$cell getBBox]
  foreach island $::islands {
    if {[$box xMin] >= [$island xMin] && [$box xMax] <= [$island xMax] && [$box yMin] >= [$island yMin] && [$box yMax] <= [$island yMax]} {
      return 1
    }
  }
  return 0
}

# SRAM band, orientation and keep-outs
# A macro's pins are on its left edge, so R0 and MX face west, MY and R180
# east. Each one must face a partner across a channel at least as wide as the
# setting. Filter ways stand upright, mapping ways turned top to bottom.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
set orientations [dict create $filter_master {R0 MY} $map_master {MX R180}]
verdict [expr {[llength $macros] == 6}] "[llength $macros] SRAMs"
set band_height 0
foreach macro $macros {
  set band_height [expr {max($band_height, [[$macro getMaster] getHeight])}]
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set side [pin_side $macro]
  verdict [expr {[$macro getOrient] in [dict get $orientations [[$macro getMaster] getName]]}] "$name orientation [$macro getOrient]"
  verdict [expr {[um [expr {[$box yMax] - [$core yMin] - $band_height}]] < 1.0}] "$name in the south band"
  set partner ""
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  if {$partner eq ""} {
    verdict 0 "$name pins face no SRAM"
  } else {
    verdict [expr {[pin_side $partner] ne $side && [um $gap] >= $sram_channel}] \
      "$name pins face [$partner getName] ([$partner getOrient]) across [format %.2f [um $gap]] um"
  }

  # Keep-out: the halo all round and the whole channel on the pin side
  set halo [expr {round($sram_halo * $dbu)}]
  set channel [expr {round($sram_channel * $dbu)}]
  set x_low [expr {[$box xMin] - ($side eq "west" ? $channel : $halo)}]
  set x_high [expr {[$box xMax] + ($side eq "east" ? $channel : $halo)}]
  set y_low [expr {[$box yMin] - $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[on_island $cell]} continue
    if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out holds $intruders cells off the clock gate islands"
}

# Clock gate islands
# The channels hold rows only on the islands, each with the clock gate of
# the SRAM beside it and its taps.
set island_cells 0
set island_gates 0
foreach cell $cells {
  if {![on_island $cell]} continue
  set master_name [[$cell getMaster] getName]
  if {[string match TAPCELL* $master_name]} continue
  set drives_sram 0
  if {[string match ICG* $master_name]} {
    foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_sram 1
      }
    }
  }
  if {$drives_sram} {
    incr island_gates
  } else {
    incr island_cells
  }
}
verdict [expr {$island_gates == [llength $macros] && $island_cells == 0}] \
  "clock gate islands hold $island_gates SRAM clock gates and $island_cells other cells"

# Bus pins
# Inputs on the west edge, outputs on the east edge, on M4 within the band
# below the north edge, each output level with its input, and no two pins
# closer than every second track.
set min_spacing [expr {2 * [[$tech findLayer $target_bus_layer] getPitch]}]
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(req|rsp)_(in|out)_lane[01]\[} $name -> kind direction]} {
    continue
  }
  set pin_boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $pin_boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr {$direction eq "in" ? [$die xMin] : [$die xMax]}]
  set on_edge [expr {$direction eq "in" ? [$box xMin] == $edge : [$box xMax] == $edge}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_band [expr {[um [expr {[$die yMax] - $y}]] <= $bus_edge_band}]
  if {$layer ne $target_bus_layer || !$on_edge || !$in_band} {
    lappend misplaced "$name ($layer, [format %.3f [um $y]])"
  }
  dict set heights $direction [string map {_in_ _ _out_ _} $name] $y
}
verdict [expr {[llength $misplaced] == 0}] "[llength $misplaced] bus pins off their edge, layer or band [lrange $misplaced 0 3]"
set unmatched 0
dict for {bit y} [dict get $heights in] {
  if {![dict exists $heights out $bit] || [dict get $heights out $bit] != $y} {
    incr unmatched
  }
}
verdict [expr {$unmatched == 0 && [dict size [dict get $heights in]] == $bus_bits && [dict size [dict get $heights out]] == $bus_bits}] \
  "[dict size [dict get $heights in]] inputs and [dict size [dict get $heights out]] outputs, $unmatched not level with their partner"
foreach direction {in out} {
  set sorted [lsort -integer [dict values [dict get $heights $direction]]]
  set closest 1e9
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set closest [expr {min($closest, [lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]])}]
  }
  verdict [expr {$closest >= $min_spacing}] "bus $direction pins at least [um $min_spacing] um apart (closest [um $closest])"
}

# Layers
set top_level [[$tech findLayer $target_layer] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "$high_shapes pin or grid shapes above $target_layer"
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $target_layer} {
          incr supply_pins
        }
      }
    }
  }
}
verdict [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $target_layer"

# Scan
# Chains are traced from each scan input through buffers and inverters to
# the next SI, then on from that flop's QN, until a scan output.
set plain_flops 0
set scan_flops 0
foreach cell $cells {
  set master [$cell getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"

proc chain_next {net} {
  set reached {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst]
      }
    }
  }
  return $reached
}

set chained 0
set complete 0
set lengths {}
set broken {}
foreach input [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]] {
  set expected [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  set length 0
  set seen {}
  while {1} {
    set reached [chain_next $net]
    if {[llength $reached] != 1} {
      lappend broken "$input after $length flops reaches [llength $reached] loads"
      break
    }
    lassign [lindex $reached 0] kind object
    if {$kind eq "port"} {
      if {$object eq $expected} {
        incr complete
      } else {
        lappend broken "$input ends on $object"
      }
      break
    }
    if {[dict exists $seen $object]} {
      lappend broken "$input loops"
      break
    }
    dict set seen $object 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
}
verdict [expr {[llength $broken] == 0}] "chains traced [lrange $broken 0 3]"
verdict [expr {$complete == $target_chains}] "$complete complete chains (lengths $lengths), target $target_chains"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all pass"
exit 0
