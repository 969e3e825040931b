# Witham-BTS release 1.1 repair of the patched layout

source flow/config.tcl
source flow/session.tcl
source eco/signoff_timing.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
load_stage $eco_dir/6_1_apply.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
global_route -start_incremental

# Time the routed patch as sign-off does, on the extraction stage's files and
# with the port budgets counted from the register nearest the mean clock
# arrival on those wires
set signoff_spef_files [dict create slow $eco_dir/6_1_apply_parasitics/slow.spef \
  fast $eco_dir/6_1_apply_parasitics/fast.spef]
set signoff_plain_names 0
read_corner_spefs
read_port_budgets
set_max_transition $flow_max_transition [current_design]
report_stage repair_before

# Record the new paths into the output register before repair
set mask_report $report_dir/repair_before_mask_paths.txt
set mask_pins [get_pins {u_output_register/out_data[6?]$*/D u_output_register/out_data[7?]$*/D}]
file delete $mask_report
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -corner $corner -to $mask_pins -group_path_count 16 \
      -endpoint_path_count 1 -digits 3 -format end >> $mask_report
  }
}
report_checks -path_delay max -corner slow -to $mask_pins -digits 3 -fields {fanout cap slew} >> $mask_report

# Record the start's cells and nets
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

# Hang the patch's loads on buffers of their own where they take a net past
# the kit's fanout limit of 8. Where the net already had 8 loads, the old load
# nearest to the patch's loads joins them behind the buffer. The select of the
# reply, with 16 loads, is split the same way.
set max_fanout 8
set buffer_cell sg13g2_buf_2
set buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set patch_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    if {[string match *level_mask_* [[$iterm getInst] getName]]} {
      lappend patch_loads [list $x $y $iterm]
    } else {
      lappend old_loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout || [llength $patch_loads] == 0} continue
  set patch_loads [lsort -integer -index 0 $patch_loads]
  set groups [expr {([llength $patch_loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $patch_loads] + $groups - 1) / $groups}]
  set group_list {}
  for {set first 0} {$first < [llength $patch_loads]} {incr first $size} {
    lappend group_list [lrange $patch_loads $first [expr {$first + $size - 1}]]
  }

  # Move the old loads nearest to the first group behind its buffer
  set excess [expr {[llength $old_loads] + $groups - $max_fanout}]
  if {$excess > 0} {
    set first_group [lindex $group_list 0]
    lassign [lindex $first_group 0] center_x center_y
    set ranked {}
    foreach item $old_loads {
      lassign $item x y
      lappend ranked [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $item]
    }
    foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$excess - 1}]] {
      lappend first_group [lindex $item 1]
    }
    lset group_list 0 $first_group
  }
  foreach group $group_list {
    if {[llength $group] > $max_fanout} {
      error "repair: [$net getName] needs a buffer tree"
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item x y iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group] / $dbu}]
    set y [expr {$sum_y / [llength $group] / $dbu}]
    incr buffers
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name level_mask_buffer_$buffers -net_name level_mask_buffer_net_$buffers
  }
  puts "repair: [$net getName]: [llength $loads] loads, the patch's [llength $patch_loads] and [expr {max(0, $excess)}] old on $groups buffers"
}
puts "repair: $buffers fanout buffers added"

# Size up the new cells that drive a net past 80% of the flow's slew limit,
# one drive strength a pass, since the reroute that follows can lengthen their
# wires. In the first patched layout the AND-OR gates of the mask drove
# 300 um to the output register at up to 1.07 ns, and two of them sized from
# 0.99 ns alone came back from the reroute at 1.04 ns (run M4).
set db [ord::get_db]
for {set pass 1} {$pass <= 2} {incr pass} {
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match *level_mask_* [$inst getName]]} continue
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst <= 0.8 * $flow_max_transition} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> function drive]} continue
    set bigger ""
    foreach size {2 4 8} {
      if {$size > $drive && [$db findMaster ${function}_$size] ne "NULL"} {
        set bigger ${function}_$size
        break
      }
    }
    if {$bigger eq ""} {
      puts [format "repair: %s (%s) drives %.2f ns, no larger cell" [$inst getName] $master $worst]
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    puts [format "repair: %s drives %.2f ns, %s to %s" [$inst getName] $worst $master $bigger]
    incr sized
  }
  if {$sized == 0} break
}

# Repair setup by sizing and hold by buffers, on the changed nets only and
# without margin, so that the repair leaves the paths of 1.0 as they are
set channel [open $eco_dir/changed_nets.txt]
set free_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set free_nets $name 1
}
close $channel
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $free_nets $name] && ![string match *level_mask_* $name] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
repair_timing -setup -sequence "sizeup,swap"
repair_timing -hold
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_stage repair_sized
report_check_types -max_fanout -max_slew -max_capacitance -violators > $report_dir/repair_sized_electrical.txt

# Legalize the new and resized cells with the start's cells locked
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
set moved 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    puts "repair: resized $name from $master to [[$inst getMaster] getName]"
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]
      && ![string match *level_mask_* $name]} {
    puts "repair: moved $name"
    incr moved
  }
}
if {$moved > 0} {
  error "repair: $moved cells of release 1.0 moved"
}
puts "repair: $added cells added, $resized resized, no cell of release 1.0 moved"

# Route again the nets whose pins changed, and those of resized cells
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set terms {}
  set resized_pin 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $start_cells [$inst getName]]
        && [lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      set resized_pin 1
    }
  }
  if {$resized_pin || ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $terms]} {
    lappend reroute $net
  }
}
puts "repair: [llength $reroute] nets to route again"
global_route -end_incremental
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1

# Repair antennas on the new wires, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $antenna_log -> violations]} {
    error "repair: cannot read check_antennas"
  }
  puts "repair: antenna round $round, $violations nets"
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
  detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
}
if {$violations > 0} {
  error "repair: $violations antenna violations left"
}

write_stage $eco_dir/6_2_repair.odb
