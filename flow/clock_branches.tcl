# Witham-BTS clock branches

# Trace a clock pin up to its clock gate, or to the root
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Group the clock sinks into branches, each with the pins to delay
proc clock_branches {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_slgcp* $master_name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {CLK A_CLK B_CLK}} continue
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set path [clock_path $iterm]
      set gate ""
      foreach driver $path {
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
          set gate $driver
          break
        }
      }
      if {[$master isBlock]} {
        set key "memory [$inst getName]/$pin_name"
        set roots [list $iterm]
      } elseif {$gate ne ""} {
        set key "gate [$gate getName]"
        set roots [list [$gate findITerm CLK]]
      } else {
        set key "leaf [[lindex $path 0] getName]"
        set roots [concat [expr {[dict exists $branches $key roots] ? [dict get $branches $key roots] : {}}] $iterm]
      }
      dict set branches $key roots $roots
      dict set branches $key arrivals [concat [expr {[dict exists $branches $key arrivals] ? [dict get $branches $key arrivals] : {}}] $arrival]
    }
  }
  return $branches
}

# Mean arrival of a branch
proc branch_mean {branch} {
  set arrivals [dict get $branch arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Report each branch's sinks and arrivals into a file
proc report_branches {branches path} {
  set channel [open $path w]
  puts $channel [format "%-80s %5s %7s %7s %7s %7s" branch sinks min mean max gate]
  foreach key [lsort [dict keys $branches]] {
    set arrivals [dict get $branches $key arrivals]
    set gate ""
    if {[lindex $key 0] eq "gate"} {
      set root [lindex [dict get $branches $key roots] 0]
      set gate [format %.3f [get_property [get_pins [[$root getInst] getName]/CLK] arrival_max_rise]]
    }
    puts $channel [format "%-80s %5d %7.3f %7.3f %7.3f %7s" $key [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [branch_mean [dict get $branches $key]] [tcl::mathfunc::max {*}$arrivals] $gate]
  }
  close $channel
}

# Register arrivals at the chosen quantile
proc register_quantile {branches quantile} {
  set arrivals {}
  dict for {key branch} $branches {
    if {[lindex $key 0] ne "memory"} {
      lappend arrivals {*}[dict get $branch arrivals]
    }
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  return [list [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]] $spread]
}

# Delay each branch that arrives early against a target, the given quantile
# of the register arrivals, by whole buffers ahead of its own pins, about
# 0.13 ns each and at most four a branch. Branches later than the target are
# left as they are and listed.
proc balance_branches {quantile prefix report {placement_estimate 0}} {
  # Legalize first: insert_buffer places each buffer on the detailed
  # placer's grid, and stopped with a floating-point exception in a session
  # that had not yet built it
  detailed_placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches [clock_branches]
  report_branches $branches $report
  lassign [register_quantile $branches $quantile] target spread
  set count 0
  set late 0

  # Insert on placement estimates where the wires are globally routed. With
  # global-route parasitics each insert_buffer routed the changed nets again,
  # about two seconds a buffer; the caller routes them all once after.
  if {$placement_estimate} {
    estimate_parasitics -placement
  }
  dict for {key branch} $branches {
    set mean [branch_mean $branch]
    if {$mean > $target + 0.065} {
      puts [format "clock balance: %s late at %.3f ns" $key $mean]
      incr late
    }
    set buffers [expr {min(4, round(($target - $mean) / 0.13))}]
    if {$buffers < 1} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach root [dict get $branch roots] {
      lappend pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
      lassign [$root getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
    for {set n 0} {$n < $buffers} {incr n} {
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts [format "clock balance: register spread %.3f ns, target %.3f ns, %d buffers added, %d branches late" \
    $spread $target $count $late]
  return $count
}
