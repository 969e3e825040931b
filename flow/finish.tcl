# Witham-BTS final database

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_sdc $func_sdc
file mkdir $build_dir/final

# Write the database, its DEF for the stream and the netlist
global_connect
write_stage $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $filler_cells $build_dir/final/$design.v

# Extract the routed wires and report slack at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$design.spef
}
set summary [open $report_dir/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary "$corner worst setup slack [format %.3f [worst_slack -max -corner $corner]] ns"
  puts $summary "$corner worst hold slack  [format %.3f [worst_slack -min -corner $corner]] ns"
}
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
puts [exec cat $report_dir/final_summary.txt]
