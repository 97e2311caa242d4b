# Bus plan of the engine: route, repeaters, stations and flat-timing slack of every bus segment
source [file dirname [file normalize [info script]]]/common.tcl

set database $::env(DATABASE)
set flat_dir $::env(FLAT_DIR)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set title "bus plan [$block getName] ([file tail $database])"
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Shards and their positions
# Shards 0 to 4 are A0 to A4 in the south row, and shards 5 to 7 are B2 to B0
# in the north row, the order of the chain.
set shard_master adf_shard
set shard_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $shard_master} {
    lappend shard_names [$inst getName]
  }
}
set shard_names [lsort -dictionary $shard_names]
result "shard instances" [llength $shard_names] 8 [expr {[llength $shard_names] == 8}]
if {[llength $shard_names] != 8} {
  finish $title $::env(OUT_FILE)
}
set positions {A0 A1 A2 A3 A4 B2 B1 B0}
foreach name $shard_names position $positions {
  set shard [$block findInst $name]
  dict set shard_of $position $shard
  dict set position_of $name $position
  dict set box_of $position [$shard getBBox]
}

# Regions
# Boxes that tile the die: the strip south of the rows, the hub west of the
# shards, the strip north of the B row, the shards, the gaps between them,
# the row channel, the strip east of A4, and the corner east of B2 with the
# notch in it. Each box is half open, so a point on a shared edge lies in
# one box only.
set die [$block getDieArea]
proc side {position edge} {
  return [[dict get $::box_of $position] $edge]
}
set south_bottom [side A0 yMin]
set south_top [side A0 yMax]
set north_bottom [side B0 yMin]
set north_top [side B0 yMax]
set regions [list \
  "south strip" [list [$die xMin] [$die yMin] [$die xMax] $south_bottom] \
  hub [list [$die xMin] $south_bottom [side A0 xMin] [$die yMax]] \
  "row channel" [list [side A0 xMin] $south_top [$die xMax] $north_bottom] \
  "east of A4" [list [side A4 xMax] $south_bottom [$die xMax] $south_top] \
  "east of B2" [list [side B2 xMax] $north_bottom [$die xMax] [$die yMax]] \
  "north strip" [list [side B0 xMin] $north_top [side B2 xMax] [$die yMax]]]
foreach row {{A0 A1 A2 A3 A4} {B0 B1 B2}} {
  foreach position $row {
    lappend regions $position [list [side $position xMin] [side $position yMin] [side $position xMax] [side $position yMax]]
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend regions "gap $west-$east" [list [side $west xMax] [side $west yMin] [side $east xMin] [side $west yMax]]
  }
}
proc region_at {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return outside
}

# Terminals
# A terminal is an instance pin or a port, with its kind.
proc terminal_point {terminal} {
  lassign $terminal kind object
  if {$kind eq "port"} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc terminal_inst {terminal} {
  lassign $terminal kind object
  return [expr {$kind eq "port" ? "" : [$object getInst]}]
}

# Repeaters
# An engine buffer or inverter, also a hold buffer, with one input.
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)[^_]*_ASAP7} [$master getName]]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
proc pin_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net through repeaters, each with the repeaters before it. Scan
# inputs are no load, since the chains are stitched through the bus
# registers' outputs.
proc loads {net {chain {}}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend found {*}[loads [pin_net $inst 0] [concat $chain [list $inst]]]
    } else {
      lappend found [list [list pin $iterm] $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list [list port $bterm] $chain]
    }
  }
  return $found
}

# Driver of a net back through repeaters, with the repeaters in path order
proc source_of {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [list port $bterm] $chain]
        }
      }
      return [list "" $chain]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list [list pin $driver] $chain]
    }
    set chain [concat [list $inst] $chain]
    set net [pin_net $inst 1]
  }
  return [list "" $chain]
}

proc tie_cell {terminal} {
  set inst [terminal_inst $terminal]
  return [expr {$inst ne "" && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]}]
}

# Segments
# A segment is a list of paths, one for each start and end it joins, each
# with its repeaters in order. A bit is one start (or one end, for the hop
# into A0, which is traced back from A0's pins).
proc shard_bus_pins {position direction} {
  set pins {}
  foreach iterm [[dict get $::shard_of $position] getITerms] {
    if {[regexp "^(req|rsp)_${direction}_lane" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc in_shard {terminal position} {
  set inst [terminal_inst $terminal]
  return [expr {$inst ne "" && $inst eq [dict get $::shard_of $position]}]
}
proc in_engine {terminal} {
  set inst [terminal_inst $terminal]
  return [expr {$inst eq "" || ![[$inst getMaster] isBlock]}]
}

# Station cells of a port: the instance's own cells and the output registers
# named after the port. Synthesis leaves the station's multiplexers and
# enables unnamed, and the placer may put them outside the station's rows,
# so an unnamed cell that a send register drives counts as the station's.
proc in_station {terminal port} {
  set inst [terminal_inst $terminal]
  if {$inst eq ""} {
    return 0
  }
  set name [$inst getName]
  return [expr {[string match u_${port}_station.* $name] || [string match ${port}_valid_reg $name]
    || [string match ${port}_data*_reg $name] || [regexp {^_[0-9]+_$} $name]}]
}

# Sending registers of a port: flops, not clock gates
proc send_registers {port} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match *${port}_send_* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set segments {}
set paths {}
set bits {}
set tied {}
proc add_path {segment start chain end} {
  dict lappend ::paths $segment [list $start $chain $end]
}

# Hub to A0, traced back from A0's inputs. A tied input carries no bit.
dict set ends "hub to A0" [list hub A0]
lappend segments "hub to A0"
foreach iterm [shard_bus_pins A0 in] {
  lassign [source_of [$iterm getNet]] start chain
  if {$start eq "" || [tie_cell $start]} {
    dict incr tied "hub to A0"
    continue
  }
  add_path "hub to A0" $start $chain [list pin $iterm]
  dict incr bits "hub to A0"
}

# Shard to shard, and B0 to the hub. An output with no load carries no bit.
foreach from [lrange $positions 0 end] to [concat [lrange $positions 1 end] hub] {
  set segment "$from to $to"
  lappend segments $segment
  dict set ends $segment [list $from $to]
  foreach iterm [shard_bus_pins $from out] {
    set joined 0
    foreach load [loads [$iterm getNet]] {
      lassign $load end chain
      if {($to eq "hub" && [in_engine $end]) || ($to ne "hub" && [in_shard $end $to])} {
        add_path $segment [list pin $iterm] $chain $end
        set joined 1
      }
    }
    if {$joined} {
      dict incr bits $segment
    } else {
      dict incr tied $segment
    }
  }
}

# Descriptor pins to the intake, and desc_ready back from it
set segment "descriptor wire"
lappend segments $segment
dict set ends $segment {west hub}
foreach bterm [$block getBTerms] {
  if {![string match desc_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set joined 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load [loads [$bterm getNet]] {
      lassign $load end chain
      add_path $segment [list port $bterm] $chain $end
      set joined 1
    }
  } else {
    lassign [source_of [$bterm getNet]] start chain
    if {$start ne ""} {
      add_path $segment $start $chain [list port $bterm]
      set joined 1
    }
  }
  if {$joined} {
    dict incr bits $segment
  } else {
    dict incr tied $segment
  }
}

# Output registers in the hub to each port's station
foreach port {verdict punt} {
  set segment "$port wire"
  lappend segments $segment
  dict set ends $segment [list hub u_${port}_station]
  foreach inst [send_registers $port] {
    set joined 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      foreach load [loads [$output getNet]] {
        lassign $load end chain
        if {[in_station $end $port]} {
          add_path $segment [list pin $output] $chain $end
          set joined 1
        }
      }
    }
    if {$joined} {
      dict incr bits $segment
    } else {
      dict incr tied $segment
    }
  }
}

# Names of the cells at one end, by pattern, and where they stand
proc end_summary {terminals} {
  set names {}
  set places {}
  foreach terminal $terminals {
    lassign $terminal kind object
    if {$kind eq "port"} {
      set name "port [$object getName]"
    } elseif {[[[$object getInst] getMaster] isBlock]} {
      set name "[dict get $::position_of [[$object getInst] getName]] [[$object getMTerm] getName]"
    } else {
      set name [[$object getInst] getName]
      if {[regexp {^_[0-9]+_$} $name]} {
        set name "unnamed logic"
      }
    }
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    dict incr names $name
    dict incr places [region_at {*}[terminal_point $terminal]]
  }
  set parts {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $names] {
    lappend parts "$name $count"
  }
  if {[llength $parts] > 3} {
    set parts [concat [lrange $parts 0 2] [list "[expr {[llength $parts] - 3}] more"]]
  }
  set where {}
  foreach {place count} [lsort -stride 2 -index 1 -integer -decreasing $places] {
    lappend where "$place $count"
  }
  return [list [join $parts ", "] "[join $where {, }]; [span [lmap terminal $terminals {terminal_point $terminal}]]"]
}

# Range of a list of points
proc span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [format "x %.1f to %.1f, y %.1f to %.1f um" [um [lindex $xs 0]] [um [lindex $xs end]] \
    [um [lindex $ys 0]] [um [lindex $ys end]]]
}

# Routed wires
# Every wire segment of a net as a centre line on its layer, from one point
# of its path to the next. The shape's own box would add the end extensions,
# which differ at pins from the default half width.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc net_wires {net} {
  set wires {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $wires
  }
  set paths $::wire_paths
  set path $::wire_path
  set shape $::wire_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {![[$shape cget -shape] isVia]} {
        set layer [[$shape cget -layer] getName]
        if {$next_y == $y} {
          lappend wires [list $layer h [expr {min($x, $next_x)}] [expr {max($x, $next_x)}] $y]
        } else {
          lappend wires [list $layer v [expr {min($y, $next_y)}] [expr {max($y, $next_y)}] $x]
        }
      }
      set x $next_x
      set y $next_y
    }
  }
  return $wires
}

# Length of a centre line in each region it crosses
proc wire_regions {wire} {
  lassign $wire layer direction from to across
  set lengths {}
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$direction eq "h"} {
      set inside [expr {$across >= $y0 && $across < $y1}]
      set overlap [expr {min($to, $x1) - max($from, $x0)}]
    } else {
      set inside [expr {$across >= $x0 && $across < $x1}]
      set overlap [expr {min($to, $y1) - max($from, $y0)}]
    }
    if {$inside && $overlap > 0} {
      dict incr lengths $name $overlap
    }
  }
  return $lengths
}

proc slack_figure {value} {
  return [format "%+.1f ps" $value]
}

# Flat timing tables
# Each figure is the table's hop row for the segment: the worst slack and
# the count of ends below the limit. A table whose title is not that of the
# functional mode at its corner is not read.
set tables {}
foreach corner {slow fast} view {SS FF} {
  set file $flat_dir/flat_timing_func_$corner.txt
  set rows {}
  if {![file exists $file]} {
    dict set tables $view [list missing "no table [file tail $file]"]
    continue
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines 0] ne "flat timing func $corner"} {
    dict set tables $view [list missing "[file tail $file] has title '[lindex $lines 0]'"]
    continue
  }
  foreach line [lrange $lines 2 end] {
    dict set rows [string trim [string range $line 0 43]] [string trim [string range $line 45 end]]
  }
  dict set tables $view [list found $rows [file tail $file]]
}
proc flat_slack {segment check view} {
  lassign [dict get $::tables $view] state rows file
  if {$state eq "missing"} {
    return [list 0 $rows]
  }
  set figure "$segment $check"
  if {![dict exists $rows $figure]} {
    return [list 0 "no row '$figure' in $file"]
  }
  set text [dict get $rows $figure]
  if {![regexp {^(-?[0-9]+\.[0-9]+) ps, ([0-9]+)/([0-9]+) ends below} $text -> slack below ends]} {
    return [list 0 "'[string trim [string range $text 0 29]]' in $file"]
  }
  return [list 1 "[slack_figure $slack], $below of $ends ends below 0"]
}

# Figures of each segment
foreach segment $segments {
  set count 0
  set unjoined 0
  if {[dict exists $bits $segment]} {
    set count [dict get $bits $segment]
  }
  if {[dict exists $tied $segment]} {
    set unjoined [dict get $tied $segment]
  }
  result "$segment bits" "$count ($unjoined tied or open)" "at least 1" [expr {$count > 0}]
  if {$count == 0} {
    continue
  }
  set segment_paths [dict get $paths $segment]

  # Ends
  set starts {}
  set finishes {}
  foreach path $segment_paths {
    lassign $path start chain end
    dict set starts $start 1
    dict set finishes $end 1
  }
  lassign [end_summary [dict keys $starts]] names where
  result "$segment from" "$names; in $where"
  lassign [end_summary [dict keys $finishes]] names where
  result "$segment to" "$names; in $where"

  # Repeaters and the distance between stages along each path
  set repeaters {}
  set stage_count 0
  set path_total 0
  set nets {}
  foreach path $segment_paths {
    lassign $path start chain end
    set points [list [terminal_point $start]]
    dict set nets [[lindex $start 1] getNet] 1
    foreach inst $chain {
      dict set repeaters $inst 1
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict set nets [pin_net $inst 0] 1
    }
    lappend points [terminal_point $end]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      incr path_total [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      incr stage_count
    }
  }
  set masters {}
  dict for {inst _} $repeaters {
    dict incr masters [[$inst getMaster] getName]
  }
  set parts {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    lappend parts "$master $number"
  }
  if {[llength $parts] > 4} {
    set parts [concat [lrange $parts 0 3] [list "[expr {[llength $parts] - 4}] more masters"]]
  }
  result "$segment repeaters" [expr {[dict size $repeaters] ? "[dict size $repeaters]: [join $parts {, }]" : "none"}]
  if {[dict size $repeaters]} {
    set places {}
    set points {}
    dict for {inst _} $repeaters {
      set box [$inst getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend points $point
      dict incr places [region_at {*}$point]
    }
    set where {}
    foreach {place number} [lsort -stride 2 -index 1 -integer -decreasing $places] {
      lappend where "$place $number"
    }
    result "$segment repeaters at" "[join $where {, }]; [span $points]"
  }
  result "$segment path length" [format "%.1f um mean, pin to pin through the repeaters" \
    [um [expr {double($path_total) / [llength $segment_paths]}]]]
  result "$segment repeater spacing" [format "%.1f um mean between stages" [um [expr {double($path_total) / $stage_count}]]]

  # Wires by layer, the tracks each layer takes, and the regions they cross
  set layers {}
  set over {}
  set total 0
  set routed 0
  dict for {net _} $nets {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    foreach wire [net_wires $net] {
      lassign $wire layer direction from to across
      set preferred [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? "h" : "v"}]
      dict set layers $layer length [expr {([dict exists $layers $layer length] ? [dict get $layers $layer length] : 0) + $to - $from}]
      if {$direction eq $preferred} {
        dict set layers $layer tracks $across 1
      }
      dict set layers $layer axis [expr {$preferred eq "h" ? "y" : "x"}]
      incr total [expr {$to - $from}]
      dict for {region length} [wire_regions $wire] {
        dict incr over $region $length
      }
    }
  }
  set nets_count [dict size $nets]
  if {$total == 0} {
    result "$segment wires" "none on $routed of $nets_count nets" "routed wires" 0
    continue
  }
  result "$segment wires" [format "%.1f um on %d of %d nets" [um $total] $routed $nets_count] "routed wires" [expr {$routed == $nets_count}]
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set length [dict get $layers $layer length]
    if {[dict exists $layers $layer tracks]} {
      set tracks [lsort -integer [dict keys [dict get $layers $layer tracks]]]
      set span [format "%d tracks, %s %.3f to %.3f" [llength $tracks] [dict get $layers $layer axis] \
        [um [lindex $tracks 0]] [um [lindex $tracks end]]]
    } else {
      set span "jogs only"
    }
    result "$segment $layer" [format "%.1f um, %s um" [um $length] $span]
  }
  set parts {}
  set through {}
  foreach {region length} [lsort -stride 2 -index 1 -integer -decreasing $over] {
    lappend parts [format "%s %.0f%%" $region [expr {100.0 * $length / $total}]]
    if {$region in $positions && $region ni [dict get $ends $segment]} {
      lappend through [format "%s %.1f um" $region [um $length]]
    }
  }
  result "$segment over" [join $parts ", "]
  result "$segment feedthrough" [expr {[llength $through] ? "over [join $through {, }]" : "none"}]
}

# Slack of each segment from the flat timing tables
foreach segment $segments {
  foreach view {SS FF} {
    foreach check {setup hold} {
      lassign [flat_slack $segment $check $view] ok text
      if {$ok} {
        result "$segment $check $view" $text
      } else {
        result "$segment $check $view" $text "a parsed row" 0
      }
    }
  }
}

finish $title $::env(OUT_FILE)
