# Witham-BTS extraction of a routed stage

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
set stage $::env(EXTRACT_STAGE)

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory (81,260 patch shapes to 815 on 1.0's
# final database, run M5), and the stage that reads these files writes it
load_stage $build_dir/$stage.odb {slow fast}
set ::clock_tree_built 1
extract_corners $build_dir/${stage}_parasitics
report_stage ${stage}_routed
report_path_skew $report_dir/${stage}_routed_path_skew.txt 20
source flow/clock_branches.tcl
report_branches [clock_branches] $report_dir/${stage}_routed_clock_branches.txt
