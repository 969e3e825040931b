# Witham-BTS routing

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/4_cts.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints

# Route globally on Metal2 to Metal5, sparing the lower layers' tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route_congestion.rpt
estimate_port_budgets -global_routing
source flow/clock_branches.tcl
report_branches [clock_branches] $report_dir/route_clock_branches.txt

# Balance the clock branches on the global routes, with the clock wires
# priced as extraction prices them (flow/clock_rc.tcl), against the 95%
# quantile of the register arrivals, then route globally again with the new
# buffers. On release 1.0's tree these estimates put 297 of 299 branch means
# within 50 ps of the routed ones once their common shift was taken out.
source flow/clock_rc.tcl
estimate_parasitics -global_routing
balance_branches 0.95 route_clock_balance $report_dir/route_clock_branches_rc.txt 1
detailed_placement
source $platform_dir/setRC.tcl
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route_congestion.rpt
source flow/clock_rc.tcl
estimate_parasitics -global_routing
report_branches [clock_branches] $report_dir/route_clock_branches_balanced.txt
source $platform_dir/setRC.tcl
estimate_port_budgets -global_routing

# Repair with global-route parasitics, then reroute what changed. Setup is
# repaired by sizing only, because rebuffering here strung 36 single-load
# buffers in a row on one adder path (-0.56 ns after routing). Slew is
# repaired again after it, because an earlier route's buffer removal left a
# 3.5 ns slew on a macro enable.
global_route -start_incremental
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence "sizeup,swap"
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental
estimate_port_budgets -global_routing
report_stage route_global

# Protect long gate nets with diodes
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement

# Fill the rows with plain filler, no decap
filler_placement $filler_cells
global_connect

# Route in detail up to Metal5, with Metal1 for pin access
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

# Repair antennas left after detailed routing and route the changes
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> violations] && $violations > 0} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  check_antennas
}

write_stage $build_dir/5_route.odb
