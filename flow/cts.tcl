# Witham-BTS clock tree

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/3_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the clock tree by position, a tree for each region fed by a trunk
# along the west column and the channels (flow/clock_tree.tcl)
source flow/clock_tree.tcl
set tree_roots [build_clock_tree]
global_connect
detailed_placement
estimate_port_budgets -placement
source flow/clock_rc.tcl
pad_clock_regions $tree_roots
source $platform_dir/setRC.tcl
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
