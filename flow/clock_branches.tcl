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
  puts $channel [format "%-80s %5s %7s %7s %7s" branch sinks min mean max]
  foreach key [lsort [dict keys $branches]] {
    set arrivals [dict get $branches $key arrivals]
    puts $channel [format "%-80s %5d %7.3f %7.3f %7.3f" $key [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [branch_mean [dict get $branches $key]] [tcl::mathfunc::max {*}$arrivals]]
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
