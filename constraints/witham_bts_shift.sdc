# Witham-BTS constraints, scan shift mode

# Clock
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan_en and test_mode high, which selects the scan inputs of every
# flop, opens every clock gate, holds the memory enables low and passes
# rst_n straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at 40% of the period from the tester
set tester_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $tester_in
set_input_delay {*}$outside -min 0.0 $tester_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
