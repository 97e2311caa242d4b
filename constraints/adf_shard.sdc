# Shard partition constraints in ps and fF, for the flow and, through the mode files, for sign-off

if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clock
set period [expr {$sdc_mode eq "shift" ? 10000 : 840}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# The flow and the shift mode leave scan_en free, so that repair sees the
# shift paths and sign-off times the switch between shift and capture.
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, and has a 10 ns shift
  # cycle to settle. Timing it over twelve core cycles keeps repair from
  # chasing it at the core rate, while its hold stays at the core edge.
  set_multicycle_path -setup -end 12 -from [get_ports scan_en]
  set_multicycle_path -hold -end 11 -from [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes select the functional data
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Views are written from this file with sdc_for_views set, and without the
# drivers, since write_timing_model would count the clock port's driver into
# every arc of the view.
set bus_inputs [get_ports {req_in_lane* rsp_in_lane*}]
set bus_outputs [get_ports {req_out_lane* rsp_out_lane*}]
set control_inputs [get_ports {rst_n scan_en scan_in*}]
if {![info exists sdc_for_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [concat [all_inputs] [all_outputs]]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates by corner
# The SRAMs have a typical view only. At SS and FF they take the kit's own
# scaling from TT with the 5% above (the plan, SRAM derates). Sign-off names
# the one corner of its session. A flow session goes by the kit Liberty it
# has read, and one with both SS and FF takes SS's late factors and FF's
# early ones.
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
set typical_only [get_lib_cells */fakeram_*]
set_timing_derate -late $late_delay -cell_delay $typical_only
set_timing_derate -early $early_delay -cell_delay $typical_only
set_timing_derate -late $setup_check -cell_check $typical_only
set_timing_derate -early $hold_check -cell_check $typical_only

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
  # Scan shift: 40% of the 10 ns period outside on every port
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Request and response lanes
  # The input maximum is the A4 to B2 hop and the minimum the 12 um hop. The
  # output budget leaves 120 ps from the station register to the pin.
  set_input_delay {*}$outside -max 330 $bus_inputs
  set_input_delay {*}$outside -min 20 $bus_inputs
  set_output_delay {*}$outside -max 695 $bus_outputs
  set_output_delay {*}$outside -min -10 $bus_outputs

  # Reset and scan
  # rst_n and scan_in come from hub registers up to about 500 um away.
  # scan_en comes straight from the engine's pin, and only the flow times
  # it, over twelve cycles. Each shard chain ends on a hub flop, so scan_out
  # is timed like a bus output into a far register.
  set_input_delay {*}$outside -max 420 $control_inputs
  set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_in*}]
  set_output_delay {*}$outside -max 330 [get_ports scan_out*]
  set_output_delay {*}$outside -min -10 [get_ports scan_out*]

  # scan_en's hold is judged in the shift mode, with no minimum delay, so
  # the flow repairs it to that
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# The next file read starts from the flow mode again
unset sdc_mode
