# Witham-BTS port fanout trees

# Cut sinks, each {iterm x y}, into groups of at most size by position,
# halving the longer side each time
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * $size}]
  if {$half >= [llength $sinks]} {
    set half [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sinks 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sinks $half end] $size]]
}

# Remove the buffers below a net, so that the net drives their loads itself.
# Timing-driven placement buffers the nets that it sees over the fanout
# limit, before the scan flops join scan_en.
proc collapse_buffers {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set branch [[$inst findITerm X] getNet]
      if {$branch ne "NULL"} {
        if {[llength [$branch getBTerms]] > 0} continue
        foreach load [$branch getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$branch ne "NULL"} {
        odb::dbNet_destroy $branch
      }
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# Build a buffer tree on a net, level by level from its sinks up: one buffer
# at the centroid of each group of at most eight sinks, so that every sink
# reaches the driver through a short, direct branch. repair_design then adds
# repeaters on the long branches only.
proc build_port_tree {net prefix buffer_cell {keep {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [llength $sinks]
  set level 0
  set buffers 0
  while {[llength $sinks] + [llength $keep] > 8} {
    set next {}
    set index 0
    foreach group [split_sinks $sinks 8] {
      set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
      set branch [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "port tree: [$net getName], $count sinks, $buffers buffers in $level levels"
}

# Drive the clock gates' test enables from scan_en on a tree of their own,
# apart from the scan flops' enables, because the gates capture on a clock
# that arrives earlier than their registers'
proc split_gate_enables {port buffer_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set source $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::port_buffer} {
      set source [[[$iterm getInst] findITerm X] getNet]
    }
  }
  puts "port tree: [collapse_buffers $source] buffers removed below $port"
  set gates [odb::dbNet_create $block ${port}_gates]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${port}_gates_root]
  [$root findITerm A] connect $source
  [$root findITerm X] connect $gates
  set moved 0
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      $iterm disconnect
      $iterm connect $gates
      incr moved
    }
  }
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[$block findBTerm $port] getBBox]
    $root setLocation [$box xMin] [$box yMin]
  } else {
    $root setLocation {*}[[$driver getInst] getLocation]
  }
  $root setPlacementStatus PLACED
  puts "port tree: $moved clock gate test enables of $port split off"
  return $gates
}

# Find the stall net: the one gate that the buffered out_ready drives
proc stall_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 0} {$step < 2} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "port tree: $port reaches [llength $loads] loads where one gate was expected"
    }
    set inst [[lindex $loads 0] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {[[$inst getMaster] getName] ne $::port_buffer} {
      puts "port tree: [collapse_buffers $net] buffers removed below [$net getName]"
      return $net
    }
  }
  error "port tree: no gate after the buffer of $port"
}
