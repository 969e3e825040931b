# Witham-BTS session helpers

# Read the kit's libraries for the named corners
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow's own slew limit, below the kit's 2.5 ns. In run S5 an
# sg13g2_xnor2_1, the only size there is, drove a 400 um wire at 1.06 ns slew
# and took 0.94 ns of the one path that missed setup. Repair with a 20% margin
# then buffers such nets at 0.8 ns. Sign-off keeps the kit's limit.
set flow_max_transition 1.0

# Read the functional constraints with the flow's slew limit
proc read_flow_constraints {} {
  read_sdc $::func_sdc
  set_max_transition $::flow_max_transition [current_design]
}

# Open a saved stage with its timing views and constraints
proc load_stage {odb corners} {
  puts "load: $odb at [join $corners {, }]"
  read_db $odb
  read_corners $corners
  read_flow_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Save a stage's database and a few lines about it
proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
  puts "saved: $odb"
}

# Find a memory by its wrapper instance and master
proc memory {wrapper master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$wrapper/u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no $master under $wrapper"
}

# Bounds of the floorplan regions in um, from the placed memories
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach side {xMin yMin xMax yMax} {
    set core_$side [expr {double([$core $side]) / $dbu}]
  }
  foreach axis {x y z} {
    set box [[memory u_mem_coef_$axis $::single_port] getBBox]
    set west_$axis [expr {double([$box xMin]) / $dbu}]
    set bottom_$axis [expr {double([$box yMin]) / $dbu}]
    set top_$axis [expr {double([$box yMax]) / $dbu}]
    set box [[memory u_mem_pos_$axis $::single_port] getBBox]
    set east_$axis [expr {double([$box xMax]) / $dbu}]
  }
  return [dict create \
    west_column [list $core_xMin $core_yMin $west_x $core_yMax] \
    channel_a [list $west_x $top_y $east_x $bottom_x] \
    channel_b [list $west_x $top_z $east_x $bottom_y] \
    east_region [list $east_x $core_yMin $core_xMax $core_yMax]]
}

# Extract the routed wires and time them as sign-off does: capacitance
# scaled by corner, and the port budgets read again on the extracted wires,
# since the constraints pick their reference register on the arrivals at the
# moment that they are read (runs/flow_signoff_gap.rst). Write the database
# first, because extraction drops the router's patches.
source flow/signoff_timing.tcl
proc extract_corners {folder} {
  extract_signoff_corners $folder
  read_port_budgets
  set_max_transition $::flow_max_transition [current_design]
}

# Estimate the wires and read the port budgets again on the estimate
proc estimate_port_budgets {args} {
  estimate_parasitics {*}$args
  set ::clock_tree_built 1
  read_flow_constraints
  estimate_parasitics {*}$args
}

# Report slack, the worst paths and the electrical misses of a stage
proc report_stage {name} {
  set summary [open $::report_dir/${name}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary "$corner worst setup slack [format %.3f [worst_slack -max -corner $corner]] ns"
    puts $summary "$corner total negative slack [format %.3f [total_negative_slack -max -corner $corner]] ns"
    puts $summary "$corner worst hold slack  [format %.3f [worst_slack -min -corner $corner]] ns"
  }
  puts $summary "slew violations ($::flow_max_transition ns) [sta::max_slew_violation_count]"
  puts $summary "capacitance violations   [sta::max_capacitance_violation_count]"
  close $summary
  puts [exec cat $::report_dir/${name}_summary.txt]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $::report_dir/${name}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout cap slew} -digits 3 > $::report_dir/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/${name}_electrical.txt
}

# Find the clock pin of the register or memory port at a data pin. The path
# end's own endpoint_clock_pin property crashes on max-delay ends.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  set names [expr {[string match {[AB]_*} $port] ? "[string index $port 0]_CLK" : "CLK"}]
  return [get_pins -quiet [get_full_name $cell]/$names]
}

# Report launch and capture clock arrivals on the worst setup paths at the
# slow corner. Both are late arrivals, so their difference is the skew that
# the path sees before derates and pessimism removal. The path ends are read
# out first, because a pin's arrival query frees them.
proc report_path_skew {path count} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
  set channel [open $path w]
  puts $channel [format "%8s %8s %8s %8s  %s" slack launch capture skew "startpoint -> endpoint"]
  foreach end $ends {
    lassign $end slack start finish
    set launch ""
    set capture ""
    if {[string first / [get_full_name $start]] >= 0} {
      set clock_pin [register_clock_pin $start]
      if {$clock_pin ne ""} {
        set launch [get_property $clock_pin arrival_max_rise]
      }
    }
    if {[string first / [get_full_name $finish]] >= 0} {
      set clock_pin [register_clock_pin $finish]
      if {$clock_pin ne ""} {
        set capture [get_property $clock_pin arrival_max_rise]
      }
    }
    set skew [expr {$launch ne "" && $capture ne "" ? [format %.3f [expr {$launch - $capture}]] : "-"}]
    puts $channel [format "%8.3f %8s %8s %8s  %s -> %s" $slack \
      [expr {$launch eq "" ? "port" : [format %.3f $launch]}] \
      [expr {$capture eq "" ? "port" : [format %.3f $capture]}] \
      $skew [get_full_name $start] [get_full_name $finish]]
  }
  close $channel
}

# Write each endpoint's worst setup slack at the slow corner and worst hold
# slack at the fast corner, with its startpoint, down to a bound, in the
# form of sign-off's timing table, so that the two can be compared port
# group by port group
proc report_endpoint_slack {path} {
  set channel [open $path w]
  foreach {delay corner bound} {max slow 2.0 min fast 0.5} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $bound] {
      puts $channel [format "slack\t%s\t%s\t%.6f\t%s\t%s" $delay $corner [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
  }
  close $channel
}
