# Witham-BTS placement

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/2_floorplan.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pin each memory read's capture flop to its data pin, just outside the
# keep-out, because the read leaves only about 1 ns for the wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(10.0 * $dbu)}]
set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set facing_south [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    if {![string match {?_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
      set height [[$flop getMaster] getHeight]
      set x [expr {[[$iterm getBBox] xCenter] - [[$flop getMaster] getWidth] / 2}]
      set y [expr {$facing_south ? [$box yMin] - $keep_out - $height : [$box yMax] + $keep_out}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend captures $flop
    }
  }
}
puts "place: [llength $captures] capture flops at the memory pins"

# Place globally, keeping every bin under the channels' density limit
set density 0.55
global_placement -density $density -timing_driven
foreach flop $captures {
  $flop setPlacementStatus PLACED
}

# Stitch the scan chains by placement
source flow/stitch.tcl

# Buffer the ports, then give the stall net a tree by position, and the
# clock gates' test enables a tree of their own apart from the scan flops'.
# The scan flops' enables keep the fanout tree of repair_design: a tree by
# position on all 4,166 of them (run U3) took 4.4 ns from scan_en to the
# farthest capture flop at global route, 0.44 ns short.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source flow/port_trees.tcl
build_port_tree [stall_net out_ready] stall_tree sg13g2_buf_4
set gate_enables [split_gate_enables scan_en sg13g2_buf_8]
build_port_tree $gate_enables scan_gate_tree sg13g2_buf_4

# Repair slew, capacitance and fanout
repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner. Mirroring is not optimized, because
# optimize_mirroring flipped four return-bus flops differently in two builds
# of one netlist, with every position the same.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_stage $build_dir/3_place.odb

# Report slack: all paths, the stall from out_ready, and the memory reads
proc worst {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
set reads [get_pins -quiet {*/u_macro/A_DOUT[*] */u_macro/B_DOUT[*]}]
set summary [open $report_dir/place_summary.txt w]
puts $summary "worst setup slack        [worst] ns"
puts $summary "total negative slack     [format %.3f [total_negative_slack -max]] ns"
puts $summary "worst from out_ready     [worst -from [get_ports out_ready]] ns"
puts $summary "worst SRAM read          [worst -through $reads] ns"
puts $summary "worst hold slack (slow)  [format %.3f [worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay max -from [get_ports out_ready] -group_path_count 5 -digits 3 > $report_dir/place_out_ready.txt
report_checks -path_delay max -through $reads -group_path_count 5 -digits 3 > $report_dir/place_sram_read.txt
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]

# Measure cell density in each floorplan region over its row area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [floorplan_regions]
set used {}
set free {}
dict for {region box} $regions {
  dict set used $region 0.0
  dict set free $region 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    set width [expr {min([$box xMax] / $dbu, $x1) - max([$box xMin] / $dbu, $x0)}]
    set height [expr {min([$box yMax] / $dbu, $y1) - max([$box yMin] / $dbu, $y0)}]
    if {$width > 0 && $height > 0} {
      dict set free $region [expr {[dict get $free $region] + $width * $height}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $region [expr {[dict get $used $region] + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
      break
    }
  }
}
dict for {region area} $used {
  puts $summary [format "density %-16s %5.1f %% of %.0f um2" $region [expr {100 * $area / [dict get $free $region]}] [dict get $free $region]]
}

# Estimate congestion with a quick global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 20 -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unknown"
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts $summary "global route overflow    $overflow"
close $summary
puts [exec cat $report_dir/place_summary.txt]

# Draw the placement
write_def $build_dir/3_place.def
