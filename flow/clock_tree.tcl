# Witham-BTS clock tree, built by position with a trunk for each region

# The tree builder's tree of release 2.0's first layout (forms A1 to A3 and
# run Z1, runs/clock_forms.rst) ran nets across memory row y round the west
# column (2,332 um at the longest), built binary levels of four-sink leaves
# under each clock gate, so that the gates' clocks came 0.5 to 0.9 ns before
# their registers', and used 1,716 buffers for 32.4 mW. This tree (run H1)
# keeps every net inside one floorplan region and every buffer at the kit's
# fanout limit of 8:
# - each clock gate moves to the centroid of its registers, which are
#   clustered by position into groups of at most 8 under sg13g2_buf_8 leaf
#   buffers, and those again under sg13g2_buf_16, until at most 8 are left;
#   the gate, whose only size is weak, drives one sg13g2_buf_16 beside it,
#   which drives them. A gate with N registers so has ceil(log8 N) buffer
#   levels, the depth from which its bound is derived;
# - each region (the three thirds of channels A and B, the upper and lower
#   halves of the east region; the west column joins the channel beside it)
#   gets a tree of its own, level by level, over its registers, memory clock
#   pins and clock gates, each gate entering at the level of its own tree's
#   depth plus its gate and buffer;
# - a group spans at most 450 um (half-perimeter), 700 um for the top of a
#   gate's tree, so that no clock net nears 800 um of wire;
# - a trunk of sg13g2_buf_16 repeaters at most 500 um apart carries the
#   clock from a root beside the clk pin along the west column and the
#   region's channel to each region's root;
# - each region's root gets whole sg13g2_buf_8 buffers in front of it until
#   its mean arrival on placement estimates, with the clock wires priced as
#   extraction prices them, is within 0.1 ns of the latest region's.
# The route stage then balances the branches on global routes as before.

set tree_max_fanout 8
set tree_max_span 450.0
set tree_gate_span 700.0
set tree_hop 500.0
set tree_leaf_cell sg13g2_buf_8
set tree_cell sg13g2_buf_16

set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tree_count 0

# An item is a list {x y iterm}: a point in um and the input pin that the
# level above drives
proc tree_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::tree_dbu}] [expr {double($y) / $::tree_dbu}] $iterm]
}

# Half-perimeter of a list of items, um
proc tree_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut items into groups of at most the fanout limit and the span limit, by
# bisection along the longer side in proportion to the groups on each side
proc tree_groups {items} {
  set count [llength $items]
  if {$count <= $::tree_max_fanout && ($count == 1 || [tree_span $items] <= $::tree_max_span)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $::tree_max_fanout - 1) / $::tree_max_fanout)}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {max(1, min($count - 1, round(double($count) * $first_groups / $groups)))}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]]] [tree_groups [lrange $sorted $cut end]]]
}

# Make a buffer at a point in um that drives the given items, and return it
# as an item
proc tree_buffer {cell name x y items} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::tree_block $master $name]
  set net [odb::dbNet_create $::tree_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $::tree_dbu - $width / 2)}] [expr {round($y * $::tree_dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  incr ::tree_count
  return [list $x $y [$inst findITerm A]]
}

# Cluster items once into buffers, returning the buffers as items
proc tree_level {items prefix level} {
  set cell [expr {$level == 1 ? $::tree_leaf_cell : $::tree_cell}]
  set result {}
  set index 0
  set groups [tree_groups $items]
  # Items farther apart than the span limit would each keep a buffer of
  # their own at every level; join them regardless of the span then
  if {[llength $items] > 1 && [llength $groups] == [llength $items]} {
    set limit $::tree_max_span
    set ::tree_max_span 1e12
    set groups [tree_groups $items]
    set ::tree_max_span $limit
    puts [format "clock tree: %s level %d joins %d items over %.0f um" $prefix $level [llength $items] [tree_span $items]]
  }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    lappend result [tree_buffer $cell ${prefix}_l${level}_$index $x $y $group]
    incr index
  }
  return $result
}

# Build the tree of one clock gate over its registers. Return the gate as an
# item and the level at which it enters its region's tree.
proc tree_gate {gate name} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "clock tree: [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a clock pin"
    }
    lappend items [tree_item $iterm]
  }
  # Move the gate to its registers' centroid: the placer puts some gates by
  # their enables, up to a memory row away from their registers (lane z's
  # u_gate_2a sat in channel A over registers in channel B)
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set master [$gate getMaster]
  $gate setLocation [expr {round($x * $::tree_dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $::tree_dbu - [$master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  set level 0
  while {[llength $items] > $::tree_max_fanout || ([llength $items] > 1 && [tree_span $items] > $::tree_gate_span)} {
    incr level
    set items [tree_level $items $name $level]
  }
  # The gate, whose only size is weak, drives one buffer beside it, which
  # drives the top of the gate's tree
  set top [tree_buffer $::tree_cell ${name}_gate $x $y $items]
  set iterm [lindex $top 2]
  $iterm disconnect
  $iterm connect $net
  set clock_input [$gate findITerm CLK]
  return [list [tree_item $clock_input] [expr {$level + 2}]]
}

# The region of a point in um: thirds of channels A and B, halves of the
# east region; the west column joins the channel beside it
proc tree_region {x y regions} {
  lassign [dict get $regions channel_a] a_west a_south a_east a_north
  lassign [dict get $regions channel_b] b_west b_south b_east b_north
  lassign [dict get $regions east_region] e_west e_south e_east e_north
  if {$x >= $e_west} {
    return [expr {$y >= ($e_south + $e_north) / 2 ? "e1" : "e2"}]
  }
  set third [expr {min(2, max(0, int(($x - $a_west) / (($a_east - $a_west) / 3.0))))}]
  set channel [expr {$y >= ($b_north + $a_south) / 2 ? "a" : "b"}]
  return $channel[expr {$third + 1}]
}

proc build_clock_tree {} {
  set block $::tree_block
  set regions [floorplan_regions]
  set clock [$block findNet clk]
  if {$clock eq "NULL"} {
    error "clock tree: no net clk"
  }

  # Sinks of each region by level: registers and memory pins at level 0,
  # each clock gate at the level above its own tree
  set sinks [dict create]
  set gates 0
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match sg13g2_lgcp* [[$inst getMaster] getName]]} {
      lassign [tree_gate $inst gtree[incr gates]] item level
    } elseif {$pin in {CLK A_CLK B_CLK}} {
      set item [tree_item $iterm]
      set level 0
    } else {
      error "clock tree: clk reaches [$inst getName]/$pin, not a clock pin"
    }
    set region [tree_region [lindex $item 0] [lindex $item 1] $regions]
    dict lappend sinks $region $level $item
  }

  # Build each region's tree level by level
  set roots [dict create]
  dict for {region list} $sinks {
    set by_level [dict create]
    set top 0
    foreach {level item} $list {
      dict lappend by_level $level $item
      set top [expr {max($top, $level)}]
    }
    set items [expr {[dict exists $by_level 0] ? [dict get $by_level 0] : {}}]
    set level 0
    while {$level < $top || [llength $items] > 1} {
      if {[llength $items]} {
        incr level
        set items [tree_level $items rtree_$region $level]
      } else {
        incr level
      }
      if {[dict exists $by_level $level]} {
        lappend items {*}[dict get $by_level $level]
      }
    }
    if {[llength $items] != 1} {
      error "clock tree: region $region ended with [llength $items] items"
    }
    puts [format "clock tree: region %s, %d levels, root at (%.0f, %.0f)" $region $level {*}[lrange [lindex $items 0] 0 1]]
    dict set roots $region [lindex $items 0]
  }

  # The root buffer beside the clk pin, in the west column
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_y [expr {double([$port_box yCenter]) / $::tree_dbu}]
  lassign [dict get $regions west_column] w_west w_south w_east w_north
  set root_x [expr {($w_west + $w_east) / 2}]
  set trunk_items {}
  lassign [dict get $regions channel_a] a_west a_south a_east a_north
  lassign [dict get $regions channel_b] b_west b_south b_east b_north
  set hops 0
  dict for {region root} $roots {
    lassign $root x y
    set channel_y [expr {[string index $region 0] eq "a" || $region eq "e1" ? ($a_south + $a_north) / 2 : ($b_south + $b_north) / 2}]
    # Path: along the west column to the channel, along the channel to the
    # root's x, then to the root
    set points [list [list $root_x $root_y] [list $root_x $channel_y] [list $x $channel_y] [list $x $y]]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {int(ceil($length / $::tree_hop)) - 1}]
    # Repeaters from the root's end back to the trunk's start, each driving
    # the one after it
    set item $root
    for {set n $count} {$n >= 0} {incr n -1} {
      set at [expr {$length * $n / ($count + 1)}]
      set point [tree_walk $points $at]
      set item [tree_buffer $::tree_cell trunk_${region}_$n {*}$point [list $item]]
      incr hops
    }
    lappend trunk_items $item
    puts [format "clock tree: trunk to %s, %.0f um, %d repeaters" $region $length [expr {$count + 1}]]
  }
  set root [tree_buffer $::tree_cell trunk_root $root_x $root_y $trunk_items]
  [lindex $root 2] connect $clock
  puts "clock tree: [dict size $roots] regions, $gates clock gates, $::tree_count buffers, $hops in trunks"
  return $roots
}

# The point at a distance along a path of points
proc tree_walk {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $step && $step > 0} {
      set f [expr {$distance / $step}]
      return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Delay each region's root by whole buffers until its registers' mean
# arrival is within one buffer of the latest region's, on placement
# estimates with the clock wires priced as extraction prices them
proc pad_clock_regions {roots} {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {region root} $roots {
      set inst [[lindex $root 2] getInst]
      set arrivals [tree_sink_arrivals [[$inst findITerm X] getNet]]
      dict set means $region [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {region root} $roots {
      set mean [dict get $means $region]
      set buffers [expr {int(($latest - $mean) / 0.10)}]
      puts [format "clock tree: round %d, region %s mean %.3f ns, %d buffers" $round $region $mean $buffers]
      if {$buffers < 1} continue
      set inst [[lindex $root 2] getInst]
      set pin [get_pins [$inst getName]/A]
      for {set n 0} {$n < $buffers} {incr n} {
        insert_buffer -buffer_cell $::tree_leaf_cell -load_pins $pin -location [lrange $root 0 1] \
          -buffer_name pad_${region}_${round}_$n -net_name pad_${region}_${round}_${n}_net
        incr added
      }
    }
    foreach net [$::tree_block getNets] {
      if {[string match pad_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    if {!$added} break
  }
}

# Arrivals at every register and memory clock pin below a net
proc tree_sink_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set output [$inst getFirstOutput]
    if {$pin in {CLK A_CLK B_CLK} && ![string match *lgcp* [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend arrivals {*}[tree_sink_arrivals [$output getNet]]
    }
  }
  return $arrivals
}
