# Synthesis of one level: yosys -c flow/synth/synth.tcl, with DESIGN, RTL_FILES, OUT_DIR and optionally SLANG_ARGS set
yosys -import
source [file dirname [file normalize [info script]]]/../lib/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period_ps [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 840}]
file mkdir $out_dir

# Cells and SRAMs as black boxes
set libs [liberty_files slow]
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [expr {[info exists ::env(SLANG_ARGS)] ? $::env(SLANG_ARGS) : ""}]
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
# No adder map and no generic ABC pass, so that adders reach the Liberty
# mapping below as plain gates and are mapped for delay, rather than onto the
# kit's slow FAx1 and HAxp5.
synth -top $design -flatten -noabc
chformal -remove
delete {t:$print}
opt -purge

# Register names
# Each flop takes the name of the bit that it drives, so that equivalence
# checking can pair registers by name.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# Flops
# The kit's scan flops have only QN, so each flop holds its register's value
# and an inverter after QN gives the register's net. The state then matches
# the RTL's bit for bit, which the RTL comparison at sign-off pairs by name:
# with the value inverted at D instead, 5,401 of 5,721 shard registers read
# as different. ABC merges most of these inverters into the logic.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x
set flop_flavour [vt_tag [lindex $vt_list 0]]
set flop_map $out_dir/flops.v
set file [open $flop_map w]
foreach {generic edge} {P H N L} {
  puts $file "module \\\$_DFF_${generic}_ (input D, input C, output Q);"
  puts $file "  wire QN;"
  puts $file "  DFF${edge}QNx1_ASAP7_75t_$flop_flavour _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));"
  puts $file "  assign Q = ~QN;"
  puts $file "endmodule"
}
close $file
techmap -map $flop_map
techmap
opt
setundef -zero

set dont_use {}
foreach cell $dont_use_synthesis {
  lappend dont_use -dont_use $cell
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Logic
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc {*}$lib_args {*}$dont_use -D $period_ps -constr $constraints
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Cell count
proc count_cells {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}

tee -q -o $out_dir/1_synth_stat.rpt stat {*}$lib_args
set total [count_cells t:*_ASAP7_75t_*]
set report [open $out_dir/1_synth_cells.rpt w]
puts $report "design $design"
foreach vt $vt_list {
  set count [count_cells t:*_ASAP7_75t_[vt_tag $vt]]
  puts $report [format "%-6s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d cells" total $total]
puts $report [format "%-6s %7d cells" flops [count_cells t:DFF* t:SDF*]]
puts $report [format "%-6s %7d cells" icg [count_cells t:ICG*]]
puts $report [format "%-6s %7d cells" macros [count_cells t:fakeram*]]
close $report
