# Engine ECO on the routed database: sizing and hold repair on extracted parasitics, local re-route, extraction
source [file dirname [file normalize [info script]]]/setup.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_eco"}]
load_engine_stage $build_dir/$eco_from.odb $sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
# Port budgets on the extracted wires, as sign-off reads them
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_corners ${eco_to}_before

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc pin_delay {from to} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge])}]
  }
  return $delay
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Cells and connections as routed
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Slow tree buffers on extracted wires
# A buffer of the tree whose own delay at SS exceeds 60 ps takes the tree's
# largest buffer, if that is faster by 5 ps (r29: clkbuf_leaf_20_clk_hub_root,
# a BUFx8 into 37.7 fF of four clock gates' wires, 80.9 ps, put the punt
# port's registers 44.7 ps and the punt send words 75 ps after the clk mean).
# Delay cells keep their size; upsizing every buffer over 45 ps moved 52
# leaves and read -151.8 ps.
set db [ord::get_db]
set big_clock_buffer [$db findMaster BUFx16f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set upsized_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match *clk_delay_* [$driver getName]]} continue
  set master [$driver getMaster]
  if {![regexp {^BUFx([0-9]+)f?_} [$master getName] -> size] || $size >= 16} continue
  set delay [pin_delay [sta::find_pin [$driver getName]/A] [sta::find_pin [$driver getName]/Y]]
  if {$delay <= 60.0} continue
  $driver swapMaster $big_clock_buffer
  set upsized [pin_delay [sta::find_pin [$driver getName]/A] [sta::find_pin [$driver getName]/Y]]
  if {$upsized > $delay - 5.0} {
    $driver swapMaster $master
  } else {
    incr upsized_clock
  }
  puts [format "$eco_to: clock buffer %s, %s at %.1f ps, %.1f ps as %s, %s" [$driver getName] [$master getName] $delay \
    $upsized [$big_clock_buffer getName] [expr {$upsized > $delay - 5.0 ? "kept" : "upsized"}]]
}
puts "$eco_to: $upsized_clock tree buffers upsized"

# Registers on functional port paths, kept within the port-skew limit of
# 42 ps (5% of the period); the scan ports reach every register and do not
# count, as in mode func
set port_registers [dict create]
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
foreach path [find_timing_paths -from $functional_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $functional_outputs -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "$eco_to: [dict size $port_registers] registers on functional port paths"

# Group alignment on extracted wires
# The tree aligned the clk groups on placement parasitics, which read the
# long branches slow: extracted, the south group's registers came 88.8 ps
# and the station's 24.8 ps early of the mean of every clk register at SS,
# the hub's 1.6 ps late (r24). A group whose registers' mean stands early by more
# than half a delay cell takes delay cells ahead of its root. The new nets
# are read at zero wire here; the cells stand at the root.
source [file dirname [file normalize [info script]]]/clock_procs.tcl
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set delay_step 18.7
set delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
    set delay_count [expr {max($delay_count, $index)}]
  }
}
set built {}
proc clk_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set clk_mean [clk_register_mean]
foreach group {south station hub} {
  set root [$block findInst clk_${group}_root]
  set registers [downstream_registers [[$root findITerm Y] getNet]]
  set deficit [expr {$clk_mean - [mean_arrival $registers]}]
  set count [expr {int(round($deficit / $delay_step))}]
  if {$count > 8} {
    utl::error FLW 731 "clk group $group needs $count delay cells, more than the tree step allows"
  }
  # and puts no port register of the group more than 30 ps after the mean
  set port_latest -1e9
  foreach iterm $registers {
    if {[dict exists $port_registers [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]]} {
      set port_latest [expr {max($port_latest, [late_arrival $iterm])}]
    }
  }
  set count [expr {min($count, int(floor(($clk_mean + 30.0 - $port_latest) / $delay_step)))}]
  if {$count > 0} {
    delay_before [clock_input $root] $count
  }
  puts [format "$eco_to: clk group %s, %d registers %+.1f ps from the clk mean at SS, %d delay cells, then %+.1f ps" \
    $group [llength $registers] [expr {-$deficit}] [expr {max($count, 0)}] \
    [expr {[mean_arrival $registers] - [clk_register_mean]}]]
}

# Late port registers
# The gated trees were balanced on placement parasitics. Extracted, the punt
# port's gated tree stood 44.7 ps after the clk mean at SS, behind a delay
# cell of the tree (r29: clk_delay_1449, 13 port registers over the limit).
# The delay cell nearest to a port register more than 30 ps late goes, when
# no port register below it comes more than 30 ps early, the registers below
# keep their setup, and the paths they launch keep 2 ps of hold at FF
# without it, or miss by at most 15 ps where setup has 60 ps for the hold
# repair below (r29: the punt port's output hold, 1.2 ps without the cell).
proc db_cells {iterms} {
  return [get_cells -of_objects [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}
set clk_mean [clk_register_mean]
set late_delays [dict create]
foreach name [dict keys $port_registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [clock_input $inst]
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL" || [late_arrival $clock_pin] <= $clk_mean + 30.0} continue
  set driver [net_driver [$clock_pin getNet]]
  for {set hop 0} {$hop < 40 && $driver ne ""} {incr hop} {
    if {[string match clk_delay_* [$driver getName]]} {
      dict set late_delays [$driver getName] 1
      break
    }
    set input [clock_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set driver [net_driver [$input getNet]]
  }
}
set removed_delays 0
foreach name [dict keys $late_delays] {
  set inst [$block findInst $name]
  set below [downstream_registers [[$inst findITerm Y] getNet]]
  set delay [pin_delay [sta::find_pin $name/A] [sta::find_pin $name/Y]]
  set earliest 1e9
  foreach iterm $below {
    if {[dict exists $port_registers [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]]} {
      set earliest [expr {min($earliest, [late_arrival $iterm])}]
    }
  }
  set cells [db_cells $below]
  set setup [worst_slack -path_delay max -scenes slow -to $cells]
  set hold [worst_slack -path_delay min -scenes fast -from $cells]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  set status kept
  if {$earliest - $delay >= $clk_mean - 30.0 && $setup >= $delay && [llength $loads] == 1} {
    # Hold is read again without the cell, and the cell put back if it fails
    set load [lindex $loads 0]
    remove_delay $inst
    set hold [worst_slack -path_delay min -scenes fast -from $cells]
    set hold_end_setup 1e9
    if {$hold < 2.0} {
      set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -from $cells] 0]
      set hold_end_setup [worst_slack -path_delay max -scenes slow -to [get_property $hold_path endpoint]]
    }
    if {$hold >= 2.0 || ($hold >= -15.0 && $hold_end_setup >= 60.0)} {
      set status removed
      incr removed_delays
    } else {
      delay_before $load 1
      set status "kept, hold without it"
    }
  }
  puts [format "$eco_to: %s ahead of %d registers, %.1f ps at SS, setup %.1f ps, hold %.1f ps, %s" $name [llength $below] \
    $delay $setup $hold $status]
}
puts "$eco_to: $removed_delays delay cells taken from late port registers"

# Clock slew on extracted wires
# The limit is 60 ps at TT, and SS reads about 2 ps more (r29: a leaf of
# verdict_send_clock, a BUFx12f with 8 registers, 71.7 ps at SS and 70.1 ps
# at TT). The register pins of a clock net over 55 ps at SS get a buffer
# of the tree's size of their own, at their centre.
set clock_buffer [lindex [get_lib_cells BUFx12f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]] 0]
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 55.0} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_slew_buffers 0
dict for {name pins} $slow_clock_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set buffer_name clk_slew_$clock_slew_buffers
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] -buffer_name $buffer_name
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts [format "$eco_to: clock net %s, %d pins over 55 ps at SS, worst %.1f ps, buffered" $name $count $worst]
  incr clock_slew_buffers
}
puts "$eco_to: $clock_slew_buffers clock buffers for slew"

# Clock nets and their cells stay as the tree left them
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "$eco_to: $clock_cells clock cells held"

# Slew on extracted wires
# Repair's own wire estimate reads these nets short of what extraction
# gives, so, as at the shard, every load pin over the limit gets a buffer
# of its own half-way from its driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  # Shard pins are the shard's own loads, and ports are left to their buffers
  if {$iterm eq "NULL"} {
    if {[string match u_shard_*/* $pin]} {
      set inst [$block findInst [lindex [split $pin /] 0]]
      set iterm [$inst findITerm [lindex [split $pin /] 1]]
    }
    if {$iterm eq "NULL"} {
      puts "$eco_to: slew pin $pin not found, left"
      continue
    }
  }
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "$eco_to: slew pin $pin on clock net [$net getName] left to the tree"
    continue
  }
  # A cell pin's brackets belong to its instance and are escaped; a shard
  # pin's belong to its bus and are not (r25's first pass stopped on them).
  set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$sta_pin eq ""} {
    set sta_pin [get_pins $pin]
  }
  dict set slew_loads [$net getName] [$iterm getId] [list $iterm $sta_pin]
}

# Repair
# Setup repair sizes cells only, since a new or rewired net has no
# parasitics here and would be read at zero wire (shard r21). Hold repair
# gets the kit's hold-buffer cells, as at the route stage.
global_route -start_incremental
set slew_buffers 0
set slew_pins 0
dict for {name loads} $slew_loads {
  set x 0
  set y 0
  set pins {}
  foreach load [dict values $loads] {
    lassign $load iterm pin
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    lappend pins $pin
  }
  set count [llength $pins]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "$eco_to: net $name has no driving cell, left"
    continue
  }
  set box [$driver getBBox]
  set x [expr {($x / $count + ([$box xMin] + [$box xMax]) / 2) / 2.0}]
  set y [expr {($y / $count + ([$box yMin] + [$box yMax]) / 2) / 2.0}]
  # A held clock gate's enable takes a buffer too, so the hold is lifted
  # for the insertion.
  set held {}
  foreach load [dict values $loads] {
    set inst [[lindex $load 0] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_slew_$slew_buffers
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr slew_buffers
  incr slew_pins $count
}
puts "$eco_to: $slew_buffers buffers for $slew_pins slew pins"

# Shard inputs
# The shard's views hold scalar setup and hold, taken at an ideal input
# edge. In r24 a hub wire reached A0 at 170 ps slew and its path inside the
# shard took 36.5 ps more than the view allowed, so flat timing missed where
# the engine met. A shard input that the engine drives, with less than
# 60 ps of setup at SS and a slew over 60 ps, gets a buffer at the pin.
set pin_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $shard_master"] -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match */clk [get_full_name $pin]]} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] eq $shard_master} continue
  if {[get_property $pin slew_max] <= 60.0 || [worst_slack -path_delay max -scenes slow -to $pin] >= 60.0} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] -net $net -load_pins $pin \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name eco_pin_$pin_buffers
  incr pin_buffers
}
puts "$eco_to: $pin_buffers buffers at shard inputs"
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Clock lent to registers that sizing left short
# In r24's first ECO pass sizing left 20 registers in the hub short by up
# to 61 ps, each caught behind a leaf that the routed tree made early. Such
# a register takes delay cells on its own clock pin, one at a time, while
# the paths it launches keep 5 ps at SS and its hold at FF stays met. A port
# register stops 30 ps after the mean of the clk registers, inside the
# port-skew limit of 42 ps. A clock gate whose enable is short takes the
# cells the same way, its gated registers' paths checked as its own (r29:
# the held list's entry gates, -56.5 ps from shard 7, left by sizing).
set lent_registers 0
set lent_cells 0
# A path list lasts only until the next search, so endpoints go by name.
proc failing_endpoints {args} {
  set names {}
  foreach path [find_timing_paths {*}$args -group_path_count 200 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0} {
      lappend names $name
    }
  }
  return $names
}
foreach name [failing_endpoints -path_delay max -scenes slow -slack_max 0] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock_pin [clock_input $inst]
  set launch $cell
  set capture $cell
  set ports {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # A clock gate's enable: its gated registers launch and capture later
    set gated [downstream_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $gated] == 0} continue
    set launch [db_cells $gated]
    set capture [concat [list $cell] $launch]
    foreach iterm $gated {
      if {[dict exists $port_registers [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]]} {
        lappend ports $iterm
      }
    }
  } elseif {[dict exists $port_registers [get_full_name $cell]]} {
    lappend ports $clock_pin
  }
  set leaf [$clock_pin getNet]
  $leaf setDoNotTouch 0
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set added {}
  while {[llength $added] < 6 && [worst_slack -path_delay max -scenes slow -to $pin] < 0} {
    lappend added {*}[delay_before $clock_pin 1]
    set latest 0.0
    foreach port $ports {
      set latest [expr {max($latest, [late_arrival $port] - $clk_mean)}]
    }
    if {[worst_slack -path_delay max -scenes slow -from $launch] < 5 || [worst_slack -path_delay min -scenes fast -to $capture] < 0
        || $latest > 30.0} {
      remove_delay [lindex $added end]
      set added [lrange $added 0 end-1]
      break
    }
  }
  $leaf setDoNotTouch 1
  $inst setDoNotTouch $held
  if {[llength $added] > 0} {
    incr lent_registers
    incr lent_cells [llength $added]
  }
  puts [format "$eco_to: %s, %d delay cells, setup %.1f ps" $name [llength $added] [worst_slack -path_delay max -scenes slow -to $pin]]
}
puts "$eco_to: $lent_cells delay cells lend clock to $lent_registers registers"

# Hold cells off failing setup paths
# The route stage repaired hold on global-route estimates, and some of its
# hold cells lie on paths that miss setup on extracted wires (r29: hold31613,
# 90 ps on select_punt to verdict_send_word[15]). Such a cell goes when the
# hold slack through it at FF exceeds its own delay on the early paths by
# 3 ps.
set removed_holds 0
foreach name [failing_endpoints -path_delay max -scenes slow -slack_max 0] {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins [string map {[ \\[ ] \\]} $name]]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $cell]]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    set a [sta::find_pin [$inst getName]/A]
    set y [sta::find_pin [$inst getName]/Y]
    set early 0.0
    foreach edge {rise fall} {
      set early [expr {max($early, [get_property $y arrival_min_$edge] - [get_property $a arrival_min_$edge])}]
    }
    set margin [expr {[worst_slack -path_delay min -scenes fast -through $y] - $early}]
    if {$margin < 3.0} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_holds
  }
}
puts "$eco_to: $removed_holds hold cells taken off failing setup paths"

# Hold repair
# Margins on extracted wires: 6 ps of hold, since the clock cells added above
# are read at zero wire and come later once routed, and no cell where setup
# would keep less than 20 ps. The new nets have no parasitics here, so each new
# hold cell is placed at its loads: the old driver keeps the long wire and
# the cell drives a stub (r29: cells left at rst_n's pad buffer drove the
# wire to core_ready_reg, 227 ps).
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -setup_margin 20 -max_buffer_percent 10
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  }
  incr hold_buffers
}
puts "$eco_to: $hold_buffers hold buffers, each at its loads"

# Hold left by repair
# repair_timing leaves a few endpoints in each round (RSZ-0064), the punt
# station's ready paths in r24. Each gets hold cells of its own at the pin,
# while its setup keeps 30 ps at SS.
set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set hold_cells 0
foreach name [failing_endpoints -path_delay min -scenes fast -slack_max 0] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  for {set step 0} {$step < 4} {incr step} {
    if {[worst_slack -path_delay min -scenes fast -to $pin] >= 0 || [worst_slack -path_delay max -scenes slow -to $pin] < 30} break
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name eco_hold_$hold_cells
    incr hold_cells
  }
}
puts "$eco_to: $hold_cells hold cells at pins that repair left"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Only new and resized cells move
# The kit's flavours of a cell differ in their implant layers alone, so a
# cell swapped to another threshold stays, and so do its wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $placed $name]} {
    set before [dict get $placed $name]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      if {$before ne $master} {
        incr swapped
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "$eco_to: [llength $changed] cells added or resized, $swapped swapped in threshold only"

# Nets to route again: those on changed cells, new ones and any whose pins changed
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set on_changed [dict size $nets]
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets $name] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
    incr rewired
  }
}
# Nets cut over their own pin at a router tile edge
# The router works in tiles of 7 by 7 gcells, shifted by 0, 2 and 5 gcells
# from pass to pass, and cuts each tile's wires at its edges. A bare cut (no
# via) on a pin that crosses the edge puts the pin into the tile beyond,
# which holds none of its access points, and the router stops (DRT-1231 at
# the shard, r11). Those nets are routed again.
set grid [$block getGCellGrid]
set edges_x {}
set edges_y {}
foreach {edges lines} [list edges_x [$grid getGridX] edges_y [$grid getGridY]] {
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {$i % 7 in {0 2 5}} {
      dict set $edges [lindex $lines $i] 1
    }
  }
}
set decoder [odb::dbWireDecoder]
set on_edges 0
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $decoder begin [$net getWire]
  set layer NULL
  set cut 0
  set found 0
  while {!$found} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getBlockVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set cut 0
      continue
    }
    set found $cut
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    }
    set cut 0
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {![dict exists $pins $layer] || !([dict exists $edges_x $x] || [dict exists $edges_y $y])} continue
    foreach box [dict get $pins $layer] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set cut 1
      }
    }
  }
  if {$found} {
    dict set nets [$net getName] $net
    incr on_edges
  }
}
# A resized register takes its clock net along, routed again like the rest
set clock_nets 0
dict for {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt
puts "$eco_to: [dict size $nets] nets routed again, $on_changed on the changed cells, $rewired with other pins and $on_edges cut over a pin at a tile edge, $clock_nets of them clock nets"
set start [clock seconds]
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -verbose 1
puts "$eco_to: detailed route [minutes_since $start] min"

set file [open $report_dir/${eco_to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "$eco_to: $violations routing violations"

# Fill and supply
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose

# Supply pins
# global_connect skips do-not-touch cells (ODB-0383), such as the delay
# cells added on the held clock nets above, so the holds end here
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 732 "$open_supplies supply pins on no net"
}

# Net names apart from cells, as at the route stage (STA-1652)
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$eco_to: $renamed nets renamed apart from cells"

write_db $build_dir/$eco_to.odb
write_def $build_dir/$eco_to.def
write_verilog $build_dir/$eco_to.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_to.spef
}
read_sdc $sdc
report_corners $eco_to
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${eco_to}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${eco_to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_to}_electrical.rpt
