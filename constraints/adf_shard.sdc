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
# The flow leaves scan_en free, so that repair also sees the shift paths.
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, and has a 10 ns shift
  # cycle to settle. Timing it over twelve core cycles keeps repair from
  # chasing it at the core rate, while its hold stays at the core edge.
  set_multicycle_path -setup 12 -from [get_ports scan_en]
  set_multicycle_path -hold 11 -from [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes select the functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: the scan muxes select the chain
  set_case_analysis 1 [get_ports scan_en]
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

# The SRAMs have a typical view only
set typical_only [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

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
  set_input_delay {*}$outside -min 20 $control_inputs
  set_output_delay {*}$outside -max 330 [get_ports scan_out*]
  set_output_delay {*}$outside -min -10 [get_ports scan_out*]
}

# The next file read starts from the flow mode again
unset sdc_mode
