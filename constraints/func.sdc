# Kutchel-TC functional mode

# core clock
set period 8.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Hold test_mode low, as in functional use, so the reset synchronizer stays in the path.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, as in functional use, so the chains do not shift and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MAC receive taps and transmit ready
set mac_inputs [get_ports {rx* tx*_ready}]
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_input_delay {*}$outside -max 5.2 $mac_inputs

# MAC transmit streams
set mac_outputs [get_ports {tx*_data tx*_valid tx*_sop tx*_eop tx*_be}]
set_output_delay {*}$outside -min 0.0 $mac_outputs
set_output_delay {*}$outside -max 5.2 $mac_outputs

# time bus
set_input_delay {*}$outside -min 0.0 [get_ports ptp_time*]
set_input_delay {*}$outside -max 3.2 [get_ports ptp_time*]

# port state and interrupt
set_input_delay {*}$outside -min 0.0 [get_ports port_state*]
set_input_delay {*}$outside -max 4.0 [get_ports port_state*]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
set_output_delay {*}$outside -max 4.0 [get_ports irq]

# test ports
set test_budget [expr {0.25 * $period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max $test_budget $test_inputs
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]

# reset
# Give rst_n its clock at the pin rather than at the registers, so the bound below leaves out the clock tree.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# Bound rst_n instead of timing it to the clock, because it is asynchronous and only enters the first
# stage of the reset synchronizer. A quarter period keeps the path short, so an edge is seen at most one
# cycle late.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.25 * $period}]
# Drop the hold check of rst_n for the same reason: the first stage may take an edge in either cycle.
set_false_path -hold -from [get_ports rst_n]
