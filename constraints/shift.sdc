# Kutchel-TC scan shift mode

# core clock, at the tester's shift rate
set period 40.0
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

# Hold test_mode high, so the tester owns the block and rst_n bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so the chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every data port, a quarter period on either side of the tester
set budget [expr {0.25 * $period}]
set inputs [get_ports {rx* tx*_ready ptp_time* port_state* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -max $budget $inputs
set outputs [get_ports {tx*_data tx*_valid tx*_sop tx*_eop tx*_be irq scan_out*}]
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max $budget $outputs

# reset
# Give rst_n its clock at the pin rather than at the registers, so the bound below leaves out the clock tree.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# Bound rst_n instead of timing recovery and removal, because in test mode the tester drives it straight
# to the asynchronous clear of every register. A quarter period, as for the other test inputs, lets every
# register see an edge in the same shift cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $budget
# Drop the removal and hold checks of rst_n for the same reason: the tester moves it well away from a clock edge.
set_false_path -hold -from [get_ports rst_n]
