# Witham-BTS useful skew on the routed database

source flow/config.tcl
source flow/session.tcl
source flow/clock_branches.tcl
set_thread_count $thread_count
load_stage $build_dir/5_touch.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the wires of the second repair round's reroute
extract_corners $build_dir/skew
report_stage skew_routed
report_path_skew $report_dir/skew_path_skew_before.txt 20

# Lock the cells, so that only the new buffers move
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Delay the clock gate of the worst setup path's capture registers by one
# buffer at a time. In run T10 the reroute of the second repair round left
# lane y's final add 0.08 ns short into the output register, whose gated
# clock arrived 0.13 ns before the capture register that launches into it.
# A buffer is added only while the capture clock is still earlier than the
# launch clock, and hold repair follows on the branch's inputs.
set skew_cell sg13g2_buf_4
set skew_buffers 0
for {set step 1} {$step <= 3} {incr step} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set finish [get_property $path_end endpoint]
  if {$slack >= 0.2} break
  set launch_pin [register_clock_pin $start]
  set capture_pin [register_clock_pin $finish]
  if {$launch_pin eq "" || $capture_pin eq ""} break
  set launch [get_property $launch_pin arrival_max_rise]
  set capture [get_property $capture_pin arrival_max_rise]
  if {$capture > $launch - 0.05} break
  set capture_iterm [sta::sta_to_db_pin $capture_pin]
  set gate ""
  foreach driver [clock_path $capture_iterm] {
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
  }
  if {$gate eq ""} break
  set clock_input [$gate findITerm CLK]
  lassign [$clock_input getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  incr skew_buffers
  insert_buffer -buffer_cell $skew_cell -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name skew_buffer_$skew_buffers -net_name skew_buffer_net_$skew_buffers
  puts [format "skew: %.3f ns from %s to %s, launch %.3f, capture %.3f: buffer %d ahead of %s" \
    $slack [get_full_name $start] [get_full_name $finish] $launch $capture $skew_buffers [$gate getName]]
  read_flow_constraints
}
foreach net [$block getNets] {
  if {[string match *skew_buffer_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "skew: $skew_buffers clock buffers added"

# Repair the hold that the later capture clock took
repair_timing -hold -hold_margin 0.04
report_path_skew $report_dir/skew_path_skew_after.txt 20

# Legalize the new cells and release the rest
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Route every signal wire again, as the second repair round does, since the
# router cannot keep the others
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/skew_drc.rpt -verbose 1
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> violations] && $violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $report_dir/skew_drc.rpt -verbose 1
  check_antennas
}
filler_placement $filler_cells
global_connect
check_placement

write_stage $build_dir/5_skew.odb
