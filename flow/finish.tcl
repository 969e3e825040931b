# Witham-BTS final database

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/5_touch.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints
file mkdir $build_dir/final

# Write the database, its DEF for the stream and the netlist
global_connect
write_stage $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $filler_cells $build_dir/final/$design.v

# Extract the routed wires and report each corner
extract_corners $build_dir/final/parasitics
file copy -force $build_dir/final/parasitics/nominal.spef $build_dir/final/$design.spef
report_stage final
report_endpoint_slack $report_dir/final_endpoint_slack.tsv

# Report the clock branches and the skew on the worst paths
source flow/clock_branches.tcl
report_branches [clock_branches] $report_dir/final_clock_branches.txt
report_path_skew $report_dir/final_path_skew.txt 20
utl::teeStringBegin
report_design_area
set area [string trim [utl::teeStringEnd]]
set summary [open $report_dir/final_summary.txt a]
puts $summary $area
close $summary
