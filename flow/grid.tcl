# Witham-BTS power grid

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/2_2_scan.odb slow

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid: rails joined to TopMetal1 straps, which are the block's
# supply pins. Metal5 carries no straps in the channels, because the buses
# run east to west on it there.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across the Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name memories -macro -cells [list $single_port $two_port] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -spacing 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_stage $build_dir/2_floorplan.odb
