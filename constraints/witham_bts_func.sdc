# Witham-BTS constraints, functional mode

# Clock
set period 8.51
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold test_mode low, because the reset synchronizer and the memory enables
# work only outside test mode. scan_en stays free, so that both capture and
# shift paths through the scan flops are timed and repaired in this mode.
set_case_analysis 0 [get_ports test_mode]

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

# Packet input from the host link
set packet_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 4.3 $packet_in
set_input_delay {*}$outside -min 0.0 $packet_in
set_output_delay {*}$outside -max 4.3 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Particle output to the force pipelines
set particle_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 3.4 $particle_out
set_output_delay {*}$outside -min 0.0 $particle_out
set_input_delay {*}$outside -max 3.4 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Return bus, entry at the east edge and exit at the west edge
set return_in [get_ports {rbus_in_valid rbus_in_data[*]}]
set return_out [get_ports {rbus_out_valid rbus_out_data[*]}]
set_input_delay {*}$outside -max 3.8 $return_in
set_input_delay {*}$outside -min 0.0 $return_in
set_output_delay {*}$outside -max 4.3 $return_out
set_output_delay {*}$outside -min 0.0 $return_out

# Scan and test ports
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and enters through the reset synchronizer, so it is
# bounded to one period of wire and buffer delay instead of being timed
# against clk, and it has no hold check. The zero input delay only names
# the clock that the bound is measured in.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
