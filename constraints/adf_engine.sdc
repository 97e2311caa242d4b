# Engine constraints in ps and fF, for the flow and, through the mode files, for sign-off

if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# Clocks
# axi_clk is divided from the core clock's source outside the engine and
# enters on its own port, so no path inside the engine leads from clk to it.
# It is a second primary clock whose waveform starts at 0 like clk's, which
# makes the two synchronous and edge aligned, and every crossing is timed at
# the 2:1 ratio with no exception. A generated clock would need a source
# path from the clk port that does not exist here.
create_clock -name clk -period [expr {$shift ? 10000 : 840}] [get_ports clk]
create_clock -name axi_clk -period [expr {$shift ? 10000 : 1680}] [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# The flow and the shift mode leave scan_en free, so that repair sees the
# shift paths and sign-off times the switch between shift and capture.
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, and has a 10 ns shift
  # cycle to settle, which is twelve clk or six axi_clk cycles by capture
  # clock. Its hold stays at the launch edge. Both are counted in capture
  # cycles (-end): a hold counted in the launch clock's stood 9.2 ns late
  # at axi_clk registers, and hold repair after the tree added 17,975
  # buffers for it.
  set_multicycle_path -setup -end 12 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold -end 11 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 6 -from [get_ports scan_en] -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
} elseif {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes select the functional data
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Shard inputs
# A shard's timing view has no slew limit on its inputs, behind which sit
# its port buffers. The kit's limit of 320 ps holds for those pins too.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates by corner
# The SRAMs sit inside the shards, so only a flat session across both levels
# has them, and the shards' views carry them otherwise. They have a typical
# view only. At SS and FF they take the kit's own scaling from TT with the
# 5% above (the plan, SRAM derates). Sign-off names the one corner of its
# session. A flow session goes by the kit Liberty it has read, and one with
# both SS and FF takes SS's late factors and FF's early ones.
set typical_only [get_lib_cells -quiet */fakeram_*]
if {[llength $typical_only]} {
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set sram_corners [list $::env(SIGNOFF_CORNER)]
  } else {
    set sram_corners {}
    foreach library [get_libs -quiet asap7sc7p5t_*] {
      if {[regexp {_(SS|TT|FF)_} [get_name $library] -> process]} {
        lappend sram_corners $process
      }
    }
    set sram_corners [lsort -unique $sram_corners]
  }
  set late_corner [expr {"SS" in $sram_corners ? "SS" : [lindex $sram_corners 0]}]
  set early_corner [expr {"FF" in $sram_corners ? "FF" : [lindex $sram_corners 0]}]

  # Corner: late delay, early delay, setup, hold
  # SS late 1.62: slowest SS/TT delay 1.535 (INVx1_R rising) x 1.05
  # SS early 0.90: the typical view's, under every SS/TT delay (1.29 up)
  # FF late 1.10: the typical view's, over every FF/TT delay (up to 0.80)
  # FF early 0.66: fastest FF/TT delay 0.702 (INVx1_R rising) x 0.95
  # Setup and hold inside the macro scale as its gates do: the slowest delay
  # ratio x 1.05 at SS, and 1.10 elsewhere, since no derate may shorten a
  # check (at FF the kit's scaling would give 0.85 for hold).
  set sram_derates {
    SS {1.62 0.90 1.62 1.62}
    TT {1.10 0.90 1.10 1.10}
    FF {1.10 0.66 1.10 1.10}
  }
  if {![dict exists $sram_derates $late_corner] || ![dict exists $sram_derates $early_corner]} {
    error "SRAM derates: no corner of SS, TT or FF in the session ($sram_corners)"
  }
  lassign [dict get $sram_derates $late_corner] late_delay - setup_check -
  lassign [dict get $sram_derates $early_corner] - early_delay - hold_check
  set_timing_derate -late $late_delay -cell_delay $typical_only
  set_timing_derate -early $early_delay -cell_delay $typical_only
  set_timing_derate -late $setup_check -cell_check $typical_only
  set_timing_derate -early $hold_check -cell_check $typical_only
}

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc port_budget {clock pattern budget} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Scan chains by clock
# Chains 0 to 31 run through the shards and 32 to 35 through the engine's
# clk registers, all on clk. Chain 36 holds the axi_clk registers. Scan
# stitching puts an engine flop at both ends of every shard chain, so each
# scan port meets an engine register nearby in every mode, and the route to
# a far shard has a cycle of its own. No scan path needs an exception.
set axi_chain 36
set core_scan [list scan_en]
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set axi_scan [list "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]"]

if {$shift} {
  # Scan shift: 40% of the 10 ns period outside on every port
  port_budget $core {desc_* verdict_* punt_* rst_n} 4000
  port_budget $core $core_scan 4000
  port_budget $axi {s_axi_* axi_rst_n} 4000
  port_budget $axi $axi_scan 4000
} else {
  # clk: descriptors in from the parser
  port_budget $core desc_* 336

  # clk: verdicts out to the packet buffer
  port_budget $core verdict_* 294

  # clk: punts out to the slow path
  port_budget $core punt_* 462

  # clk: reset and scan
  port_budget $core rst_n 420
  port_budget $core $core_scan 420

  # axi_clk: AXI4-Lite, its reset and its scan chain
  port_budget $axi {s_axi_* axi_rst_n} 840
  port_budget $axi $axi_scan 420
}

# The next file read starts from the flow mode again
unset sdc_mode
