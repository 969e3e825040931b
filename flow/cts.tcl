# Witham-BTS clock tree

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/3_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build one tree from clk, with leaf clusters inside the kit's fanout limit
# of 8 and buffers 100 um apart. Dummy loads are left out, because the tree
# builder finds no layout master for its dummy inverter here and stops
# (CTS-0118). With clock gates and memory clock pins on leaves of their own
# (-macro_clustering_max_diameter 60) and buffers 200 um apart, the sinks
# spread over 1.88 ns at global route, with 200 um alone over 1.03 ns, and
# with these settings over 0.59 ns (runs A1 to A3, runs/clock_forms.rst).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -dont_use_dummy_load
repair_clock_nets
source flow/clock_split.tcl
global_connect
detailed_placement

# Read the constraints again on the propagated tree, so that port budgets
# count from its registers, and report the branches
source flow/clock_branches.tcl
estimate_port_budgets -placement
report_branches [clock_branches] $report_dir/cts_clock_branches.txt

# Repair setup, then hold with both corners loaded
repair_timing -setup
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement
estimate_port_budgets -placement

write_stage $build_dir/4_cts.odb

# Report slack at each corner and the tree
set summary [open $report_dir/cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary "$corner worst setup slack [format %.3f [worst_slack -max -corner $corner]] ns"
  puts $summary "$corner total negative slack [format %.3f [total_negative_slack -max -corner $corner]] ns"
  puts $summary "$corner worst hold slack  [format %.3f [worst_slack -min -corner $corner]] ns"
}
close $summary
puts [exec cat $report_dir/cts_summary.txt]
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/cts_setup.txt
report_path_skew $report_dir/cts_path_skew.txt 20
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/cts_hold.txt
