# Witham-BTS floorplan and scan check

source flow/config.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "[file dirname $odb]/2_1_floorplan.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/floorplan_check.txt"}]
foreach file [list $odb $floorplan_odb] {
  if {![file readable $file]} {
    error "floorplan check: cannot read $file"
  }
}

# Record one result row and print it
set results {}
set failures 0
proc record {name measured target pass} {
  global results failures
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  lappend results [list $name $measured $target $verdict]
  puts [format "floorplan check: %-28s %-44s %-28s %s" $name $measured $target $verdict]
}

# Open the placed design
puts "floorplan check: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [expr {[$die $side] / $dbu}]
  set core_$side [expr {[$core $side] / $dbu}]
}

# Outline, 2:1 with the long side east-west
set die_width [expr {$die_xMax - $die_xMin}]
set die_height [expr {$die_yMax - $die_yMin}]
set aspect [expr {$die_width / $die_height}]
record "outline aspect" [format "%.2f x %.2f um, %.4f:1" $die_width $die_height $aspect] "2:1 within 1%, wide" \
  [expr {abs($aspect / 2.0 - 1.0) <= 0.01}]

# Measure standard-cell, macro and filler area of one block in um2. Filler
# and decap cells (LEF class CORE SPACER) only take sites that nothing else
# uses, so they are counted apart. A tap cell would count as a cell, because
# its sites are taken before placement, but the kit has none.
proc cell_areas {target} {
  set scale [expr {double([$target getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  set fillers 0.0
  foreach inst [$target getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fillers [expr {$fillers + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros $fillers]
}

# Starting utilization, counted on the floorplan database as the floorplan
# step sized the core: the synthesized cells, ABC's buffers removed, and the macros
puts "floorplan check: reading $floorplan_odb"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set start_core [$start_block getCoreArea]
set same_core [expr {[$start_core xMin] == [$core xMin] && [$start_core yMin] == [$core yMin]
  && [$start_core xMax] == [$core xMax] && [$start_core yMax] == [$core yMax]}]
record "floorplan database" [expr {$same_core ? "same core" : "different core"}] "same core as placed" $same_core
set core_area [expr {($core_xMax - $core_xMin) * ($core_yMax - $core_yMin)}]
lassign [cell_areas $start_block] start_cells start_macros start_fillers
set utilization [expr {100.0 * ($start_cells + $start_macros) / $core_area}]
record "starting utilization" [format "%.2f %% (%.0f + %.0f um2)" $utilization $start_cells $start_macros] \
  "53 % within 0.5 points" [expr {abs($utilization - 53.0) <= 0.5}]
odb::dbDatabase_destroy $start_db
lassign [cell_areas $block] placed_cells placed_macros placed_fillers
record "placed utilization" [format "%.2f %% (%.0f + %.0f um2, no filler)" \
  [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}] $placed_cells $placed_macros] "recorded only" 1
puts [format "floorplan check: %.0f um2 of filler and decap cells left out of the placed utilization" $placed_fillers]

# Find the memories by wrapper
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set memories [dict create]
foreach wrapper {u_mem_coef_x u_mem_pos_x u_mem_coef_y u_mem_pos_y u_mem_coef_z u_mem_pos_z u_mem_link} {
  set found {}
  foreach inst $macros {
    if {[string match "*$wrapper/u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan check: [llength $found] macros match $wrapper/u_macro"
  }
  set box [[lindex $found 0] getBBox]
  dict set memories $wrapper [dict create inst [lindex $found 0] \
    x0 [expr {[$box xMin] / $dbu}] y0 [expr {[$box yMin] / $dbu}] \
    x1 [expr {[$box xMax] / $dbu}] y1 [expr {[$box yMax] / $dbu}]]
}
if {[llength $macros] != 7} {
  record "macro count" [llength $macros] 7 0
}
proc bound {wrapper side} {
  return [dict get $::memories $wrapper $side]
}

# West column before the rows
set rows_west [tcl::mathfunc::min {*}[lmap wrapper {u_mem_coef_x u_mem_coef_y u_mem_coef_z} {bound $wrapper x0}]]
set column [expr {$rows_west - $core_xMin}]
record "west column" [format "%.2f um" $column] ">= 100 um" [expr {$column >= 100.0}]

# Find which way a macro's signal pins face, from their mean height
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return "none"
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}

# Macro rows: x north R0, y MX, z south MX, coefficients west of positions
set edge_gap 10.0
set plan [dict create x {R0 south} y {MX north} z {MX north}]
dict for {axis expected} $plan {
  lassign $expected orientation facing
  foreach wrapper [list u_mem_coef_$axis u_mem_pos_$axis] {
    set inst [dict get $memories $wrapper inst]
    set actual "[$inst getOrient], pins [pin_side $inst]"
    record "$wrapper" $actual "$orientation, pins $facing" [expr {$actual eq "$orientation, pins $facing"}]
  }
  set same_row [expr {[bound u_mem_coef_$axis y0] == [bound u_mem_pos_$axis y0]}]
  set coef_west [expr {[bound u_mem_coef_$axis x1] <= [bound u_mem_pos_$axis x0]}]
  record "row $axis" [format "bottoms %.2f, %.2f um, coef %s" [bound u_mem_coef_$axis y0] [bound u_mem_pos_$axis y0] \
    [expr {$coef_west ? "west" : "east"}]] "one row, coef west" [expr {$same_row && $coef_west}]
}
set north_gap [expr {$core_yMax - [bound u_mem_coef_x y1]}]
set south_gap [expr {[bound u_mem_coef_z y0] - $core_yMin}]
set order [expr {[bound u_mem_coef_x y0] >= [bound u_mem_coef_y y1] && [bound u_mem_coef_y y0] >= [bound u_mem_coef_z y1]}]
record "row order" [format "x north gap %.2f, z south gap %.2f um, %s" $north_gap $south_gap \
  [expr {$order ? "x over y over z" : "out of order"}]] "x, y, z; edge gap <= $edge_gap um" \
  [expr {$order && $north_gap <= $edge_gap && $south_gap <= $edge_gap}]

# Link memory east of the rows
set rows_east [tcl::mathfunc::max {*}[lmap wrapper {u_mem_pos_x u_mem_pos_y u_mem_pos_z} {bound $wrapper x1}]]
set link [dict get $memories u_mem_link inst]
set actual "[$link getOrient], pins [pin_side $link]"
set link_east [expr {[bound u_mem_link x0] >= $rows_east}]
record "u_mem_link" "$actual, [format %.2f [expr {[bound u_mem_link x0] - $rows_east}]] um east of rows" \
  "R0, pins south, east region" [expr {$actual eq "R0, pins south" && $link_east}]

# Separation of two boxes in um, negative when they overlap
proc separation {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

# Keep-outs: the halo, or else the distance to the nearest row, must reach
# the minimum, and no standard cell may come closer. The capture flops sit
# right at this distance from the read data pins.
set keep_out_min 10.0
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "floorplan check: [llength $row_boxes] rows and [llength $cell_boxes] standard cells against [dict size $memories] macros"
dict for {wrapper entry} $memories {
  set box [list [dict get $entry x0] [dict get $entry y0] [dict get $entry x1] [dict get $entry y1]]
  set halo 0.0
  set halo_box [[dict get $entry inst] getHalo]
  if {$halo_box ne "NULL"} {
    set halo [expr {min([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax]) / $dbu}]
  }
  set row_gap inf
  foreach row $row_boxes {
    set row_gap [expr {min($row_gap, [separation {*}$box {*}$row])}]
  }
  set cell_gap inf
  foreach cell $cell_boxes {
    set cell_gap [expr {min($cell_gap, [separation {*}$box {*}$cell])}]
  }
  set keep_out [expr {max($halo, $row_gap)}]
  record "keep-out $wrapper" [format "halo %.2f, rows %.2f, cells %.2f um" $halo $row_gap $cell_gap] \
    ">= $keep_out_min um, no cell in it" [expr {$keep_out >= $keep_out_min && $cell_gap >= $keep_out}]
}

# Pin sides by interface, on Metal3 or Metal5
set west_ports {in_valid in_data* in_ready rbus_out_* clk rst_n scan_en test_mode scan_in* scan_out*}
set east_ports {out_valid out_data* out_ready rbus_in_*}
set pin_layers {Metal3 Metal5}
set tally [dict create west {0 0} east {0 0}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name belongs to no interface"
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  set good 1
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set on_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$on_edge || $layer ni $pin_layers} {
      set good 0
      lappend misplaced "$name on $layer at [format %.2f [expr {[$box xMin] / $dbu}]] um, not on the $side edge on $pin_layers"
    }
  }
  lassign [dict get $tally $side] placed total
  dict set tally $side [list [expr {$placed + $good}] [incr total]]
}
dict for {side counts} $tally {
  lassign $counts placed total
  record "$side pins" "$placed of $total on edge and layer" "all, [join $pin_layers { or }]" [expr {$total > 0 && $placed == $total}]
}
foreach line [lrange $misplaced 0 19] {
  puts "floorplan check: pin $line"
}
if {[llength $misplaced]} {
  record "pins outside the plan" [llength $misplaced] 0 0
}

# Routing layers: the flow's settings, literal layers in its scripts, and
# the limit stored in the database
set top_level [[$tech findLayer Metal5] getRoutingLevel]
proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "floorplan check: $name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}
set settings [list signal_layers $signal_layers clock_layers $clock_layers pin_layer $pin_layer bus_pin_layer $bus_pin_layer]
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {match option layer} [regexp -all -inline {(-top_routing_layer|-max_routing_layer|-signal|-clock)\s+(Metal\d|TopMetal\d)\M} $text] {
    lappend settings "$script $option" $layer
  }
}
set highest ""
set layer_pass 1
foreach {setting value} $settings {
  set top [lindex [split $value -] end]
  if {[layer_level $top] > $top_level} {
    set layer_pass 0
    puts "floorplan check: $setting reaches $top"
  }
  if {$highest eq "" || [layer_level $top] > [layer_level $highest]} {
    set highest $top
  }
}
record "flow routing layers" "[expr {[llength $settings] / 2}] settings, highest $highest" "<= Metal5" $layer_pass
set stored [$block getMaxRoutingLayer]
set stored_name [expr {$stored > 0 ? [[$tech findRoutingLayer $stored] getName] : "none"}]
record "database routing limit" $stored_name "<= Metal5" [expr {$stored > 0 && $stored <= $top_level}]

# Find the kit's flop masters, scan and plain, in the Liberty
set liberty [lindex [dict get $corner_libs slow] 0]
set channel [open $liberty]
set text [read $channel]
close $channel
set scan_masters {}
set plain_masters {}
set starts [lmap match [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {lindex $match 0}]
lappend starts [string length $text]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set body [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
  if {![regexp {cell\s*\(\s*"?([^")\s]+)} $body -> name] || ![regexp {\mff\s*\(} $body]} continue
  if {[string match *test_cell* $body]} {
    lappend scan_masters $name
  } else {
    lappend plain_masters $name
  }
}
if {![llength $scan_masters] || ![llength $plain_masters]} {
  error "floorplan check: no flop masters found in $liberty"
}
puts "floorplan check: scan flops $scan_masters, plain flops $plain_masters"

# Every flop a scan flop; the plan exempts none
set scan_exempt {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    lappend scan_flops $inst
  } elseif {$master in $plain_masters} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain_flops $inst
      if {[llength $plain_flops] <= 10} {
        puts "floorplan check: plain flop [$inst getName] ($master)"
      }
    }
  }
}
record "scan flops" "[llength $scan_flops] scan, [llength $plain_flops] plain" "every flop scan" \
  [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}]

# Follow a net through buffers to the pins and ports it finally drives
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

# Trace each chain from scan_in through SCD and Q to scan_out
set chain_count 8
set chain_lengths {}
set chained [dict create]
set chain_pass 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set ending "scan_out\[$chain\]"
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "floorplan check: chain $chain has no scan_in port"
    set chain_pass 0
    continue
  }
  set net [$port getNet]
  set length 0
  set closed 0
  while {$length <= [llength $scan_flops]} {
    set next {}
    set out 0
    foreach sink [net_sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq $ending} {
          set out 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        lappend next [$sink getInst]
      }
    }
    if {$out && ![llength $next]} {
      set closed 1
      break
    }
    if {[llength $next] != 1} {
      puts "floorplan check: chain $chain forks or stops after $length flops ([llength $next] next flops)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      puts "floorplan check: chain $chain meets [$flop getName] twice"
      break
    }
    dict set chained $flop $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {!$closed} {
    set chain_pass 0
  }
  lappend chain_lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
record "scan chains" "$chain_count chains, [join $chain_lengths /]" "closed, within one flop" \
  [expr {$chain_pass && $spread <= 1}]
record "flops on chains" "[dict size $chained] of [llength $scan_flops]" "all" [expr {[dict size $chained] == [llength $scan_flops]}]

# Scan enables from scan_en
set enable_pins [lmap sink [net_sinks [[$block findBTerm scan_en] getNet]] {
  expr {[string match *dbBTerm* $sink] ? "" : $sink}
}]
set enabled 0
foreach iterm $enable_pins {
  if {$iterm ne "" && [[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
    incr enabled
  }
}
record "scan enables" "$enabled of [llength $scan_flops] from scan_en" "all" [expr {$enabled == [llength $scan_flops]}]

# Write the results table
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Floorplan and scan check of $odb, written by scripts/check_floorplan.tcl"
puts $channel "Starting utilization counted on $floorplan_odb"
puts $channel ""
puts $channel [format "%-28s %-48s %-30s %s" check measured target result]
foreach row $results {
  puts $channel [format "%-28s %-48s %-30s %s" {*}$row]
}
close $channel
puts "floorplan check: report in $report"
if {$failures} {
  error "floorplan check: $failures of [llength $results] checks failed on $odb"
}
puts "floorplan check: all [llength $results] checks pass on $odb"
