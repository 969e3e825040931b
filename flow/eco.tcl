# Witham-BTS routed repair

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routed wires at both corners
extract_corners $build_dir/eco

# Report the routed design before repair
report_stage eco_routed

# Repair slew, capacitance and fanout, then setup and hold, on the extracted
# wires, with only new and resized cells free to move
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Repair setup by sizing only, because rebuffering on routed nets fails to
# rebuild their trees from the global routes (RSZ-0074)
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.1
repair_timing -hold -hold_margin 0.04

# Delay rst_n into the synchronizer's first stage by one delay cell. Scan
# shift times rst_n as a tester input with a hold check there, which this
# functional session cannot see, and sign-off found it 37 ps short at the
# fast corner. The functional mode bounds rst_n only by a maximum delay.
set first_stage [$block findInst {u_reset_sync/stage_first$_DFF_P_}]
if {$first_stage eq "NULL"} {
  error "eco: no first synchronizer stage"
}
set data [$first_stage findITerm D]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] reset_hold_delay]
set delayed [odb::dbNet_create $block reset_hold_net]
[$delay findITerm A] connect [$data getNet]
[$delay findITerm X] connect $delayed
$data disconnect
$data connect $delayed
$delay setLocation {*}[$first_stage getLocation]
$delay setPlacementStatus PLACED

# Free the resized cells, legalize, and release the rest
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $masters [$inst getName]] ne [$inst getMaster]} {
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

# Drop every signal wire and route again in detail on the updated guides.
# Dropping only the touched nets left wires whose ends no longer met their
# pins (DRT-1010).
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route, repair antennas and fill again
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> violations] && $violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  check_antennas
}
filler_placement $filler_cells
global_connect
check_placement

write_stage $build_dir/5_eco.odb

