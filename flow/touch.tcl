# Witham-BTS touch-up repair on the routed wires

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/5_eco.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the wires of the repair stage's full reroute
extract_corners $build_dir/touch
report_stage touch_routed

# Record every cell's master, and lock the cells
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair by sizing and hold buffers only, for more margin than the repair
# stage. Its full reroute cost single paths up to 0.2 ns of setup (run F6),
# and this round's reroute can cost as much.
global_route -start_incremental

# Buffer the slow XOR outputs on the worst paths. The kit has one size of
# xor2 and xnor2, so sizing cannot speed them. In run T7 the one path under
# 0.2 ns of setup ended on an sg13g2_xnor2_1 driving 40 fF at 0.54 ns.
set slow_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.25] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![$pin is_driver]} continue
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![string match "sg13g2_x*or2_1" [$cell name]]} continue
    if {[get_property $pin slew_max] < 0.4} continue
    dict set slow_drivers [get_full_name $pin] [sta::sta_to_db_pin $pin]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
dict for {name output} $slow_drivers {
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $buffer_master xor_buffer_$buffered]
  set short [odb::dbNet_create $block xor_buffer_net_$buffered]
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[[$output getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "touch: buffered $name"
  incr buffered
}
puts "touch: $buffered XOR outputs buffered"

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.25
repair_timing -hold -hold_margin 0.04

# Free the new and resized cells, legalize, and release the rest
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Drop every signal wire. The router cannot keep the others: wires that end
# on macro pins and ports off the track grid stop it (DRT-1010), and with
# those dropped too it routed every net again over the kept wires and left
# 320,000 shorts and spacing markers.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route, repair antennas and fill again
detailed_route -output_drc $report_dir/touch_drc.rpt -verbose 1
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> violations] && $violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $report_dir/touch_drc.rpt -verbose 1
  check_antennas
}
filler_placement $filler_cells
global_connect
check_placement

write_stage $build_dir/5_touch.odb
