# Witham-BTS release 1.1 extraction of a routed stage

source flow/config.tcl
source flow/session.tcl
source eco/signoff_timing.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set stage $::env(ECO_STAGE)
file mkdir $report_dir

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory (81,260 patch shapes to 815 on 1.0's
# final database, run M5), and the stage that reads these files writes it
load_stage $eco_dir/$stage.odb {slow fast}
extract_signoff_corners $eco_dir/${stage}_parasitics
read_port_budgets
set_max_transition $flow_max_transition [current_design]
report_stage [string map {/ _} $stage]
