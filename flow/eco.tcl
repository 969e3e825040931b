# Witham-BTS routed repair

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Name the round's new cells and nets after the stage without its number:
# a Verilog name cannot begin with a digit, and write_verilog does not escape
# one (run Z1's netlist stopped sign-off's parser at 5_touch_xor_buffer_0)
set prefix [regsub {^[0-9]+_} $output ""]
load_stage $build_dir/$input.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
global_route -start_incremental

# Time the routed wires on the extraction stage's files, as sign-off does
set signoff_spef_files [dict create slow $build_dir/${input}_parasitics/slow.spef \
  fast $build_dir/${input}_parasitics/fast.spef]
set signoff_plain_names 0
read_corner_spefs
read_port_budgets
set_max_transition $flow_max_transition [current_design]

# Record the cells and the nets' pins before repair
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $terms]
}
remove_fillers

# Take the tree's non-default rule off the clock nets. Their pin access, read
# back from the database, keeps the default spacing, so the router would
# report spacing markers on every one of them and never reach zero (run M2).
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "eco: non-default rule taken off $rules nets"

# Balance the clock branches again on the extracted wires, where a round
# asks for it with the quantile of the register arrivals to aim at
if {[info exists ::env(ECO_CLOCK_QUANTILE)]} {
  source flow/clock_branches.tcl
  balance_branches $::env(ECO_CLOCK_QUANTILE) ${prefix}_clock_balance $report_dir/${output}_clock_branches_before.txt
}

# Buffer the slow XOR outputs on the worst paths. The kit has one size of
# xor2 and xnor2, so sizing cannot speed them. In run T7 the one path under
# 0.2 ns of setup ended on an sg13g2_xnor2_1 driving 40 fF at 0.54 ns.
set slow_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin + 0.1}]] {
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
dict for {name driver} $slow_drivers {
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${prefix}_xor_buffer_$buffered]
  set short [odb::dbNet_create $block ${prefix}_xor_buffer_net_$buffered]
  $driver disconnect
  $driver connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "eco: $buffered XOR outputs buffered"

# Delay rst_n into the synchronizer's first stage by one delay cell. Scan
# shift times rst_n as a tester input with a hold check there, which this
# functional session cannot see, and sign-off found it 37 ps short at the
# fast corner. The functional mode bounds rst_n only by a maximum delay.
if {[$block findInst reset_hold_delay] eq "NULL"} {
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
}

# Repair on the extracted wires: slew, capacitance and fanout, setup by
# sizing only, because rebuffering on routed nets fails to rebuild their
# trees from the global routes (RSZ-0074), then hold
report_stage ${output}_before
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells with the others locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
puts "eco: $added cells added, $resized resized, [llength $moved] moved"

# Route again the nets whose pins changed, and those of resized or moved
# cells. Every other wire stays, ports and macro pins included: rerouting the
# whole block met pin access to the off-grid macro and port pins (DRT-1010).
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set terms {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $start_cells [$inst getName]]
        && ([lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]
          || [$inst getName] in $moved)} {
      set touched 1
    }
  }
  if {$touched || ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $terms]} {
    lappend reroute $net
  }
}
puts "eco: [llength $reroute] nets to route again"
global_route -end_incremental
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1

# Repair antennas on the new wires, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $antenna_log -> violations]} {
    error "eco: cannot read check_antennas"
  }
  puts "eco: antenna round $round, $violations nets"
  if {$violations == 0} break
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *ANTENNA* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
}
if {$violations > 0} {
  error "eco: $violations antenna violations left"
}
filler_placement $filler_cells
global_connect
check_placement

write_stage $build_dir/$output.odb
