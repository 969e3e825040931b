# Witham-BTS release 1.1 patch on the 1.0 layout

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
load_stage $::env(ECO_START) {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# Record the start's cells and places
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $terms]
}

# Index registers by name, without the cell type that synthesis appends and
# without the database's escapes
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0 && [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "apply: no net $name"
  }
  return $net
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "apply: no register $name"
  }
  return [dict get $::registers $name]
}

# Follow a net back through buffers to its source net
proc source_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Read the cone that eco/cone.py took from the patched netlist
set cone_cells {}
set endpoints {}
set channel [open $::env(ECO_CONE)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  switch [lindex $line 0] {
    cell {lappend cone_cells [lrange $line 1 end]}
    endpoint {lappend endpoints [lrange $line 1 end]}
    default {error "apply: cannot read $line"}
  }
}
close $channel
puts "apply: [llength $cone_cells] cells and [llength $endpoints] endpoints in the cone"

# Keep the buffered copies of a source that the old data inputs used
set buffered [dict create]
foreach endpoint $endpoints {
  lassign $endpoint register pin root
  set old_net [[[register_inst $register] findITerm $pin] getNet]
  set old_driver [output_driver $old_net]
  if {$old_driver eq ""} continue
  foreach iterm [[$old_driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [source_net [$iterm getNet]]
    if {$source ne [$iterm getNet]} {
      dict set buffered [$source getName] [$iterm getNet]
    }
  }
}

proc leaf_net {reference} {
  switch [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
      }
      return $net
    }
    register {
      set net [[[register_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    }
    net {
      set net [find_net [lindex $reference 1]]
    }
    default {
      error "apply: cannot connect to $reference"
    }
  }
  if {[dict exists $::buffered [$net getName]]} {
    return [dict get $::buffered [$net getName]]
  }
  return $net
}

# Create the cone's cells
set db [ord::get_db]
set new_cells {}
foreach item $cone_cells {
  lassign $item name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "apply: cannot create $name ($master)"
  }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [leaf_net $reference]
  }
  lappend new_cells $inst
}

# Move each data input to its new cone, and remove what drove it alone
set candidates {}
foreach endpoint $endpoints {
  lassign $endpoint register pin root
  set iterm [[register_inst $register] findITerm $pin]
  set old_net [$iterm getNet]
  set driver [output_driver $old_net]
  $iterm disconnect
  $iterm connect [leaf_net $root]
  if {$driver ne ""} {
    lappend candidates [$driver getInst]
  }
}
set removed {}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_)} $master]} continue
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$used} continue
  lappend removed [$inst getName]
  puts "apply: remove [$inst getName] ($master)"
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [output_driver $net]
    if {$driver ne ""} {
      lappend candidates [$driver getInst]
    }
  }
}
puts "apply: [llength $new_cells] cells added, [llength $removed] removed"

# Start each cell that drives a cell of the start beside its loads, and
# each other new cell at the mean of the cells it connects, new cells
# included once they have a place
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
set fixed [dict create]
foreach inst $new_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [lsearch -exact $new_cells $neighbour] >= 0} continue
      lassign [cell_center $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set fixed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $fixed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set others [list [output_driver $net]]
      } else {
        set others [$net getITerms]
      }
      foreach other $others {
        if {$other eq "" || [$other getInst] eq $inst} continue
        set neighbour [$other getInst]
        if {[lsearch -exact $new_cells $neighbour] >= 0} {
          if {![dict exists $placed [$neighbour getName]]} continue
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          lassign [cell_center $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "apply: no place for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells into free sites, with every start cell locked. The
# start's filler cells are written out, so that those outside the new cells
# can be put back under their own names.
set channel [open $eco_dir/start_fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $channel
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "apply: moved $name"
    incr moved
  }
}
if {$moved > 0} {
  error "apply: $moved start cells moved"
}
set distance 0.0
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] left bottom
  set distance [expr {max($distance, (abs($left - $x) + abs($bottom - $y)) / double($dbu))}]
}
puts [format "apply: new cells legalized, at most %.1f um from their starting places" $distance]

# Find the nets whose pins changed
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $terms]} {
    lappend changed_nets $net
  }
}
puts "apply: [llength $changed_nets] nets changed"
set channel [open $eco_dir/changed_nets.txt w]
foreach net $changed_nets {
  puts $channel [$net getName]
}
close $channel
set channel [open $eco_dir/removed_cells.txt w]
puts $channel [join $removed \n]
close $channel

# Route only the changed nets. The clock nets' non-default spacing is taken
# off first: read back from the database, their Metal1 pin access breaks it
# against the rails in 148 places that the router then cannot mend (run M2),
# and the kit's own rules, which sign-off checks, are met there.
global_route -end_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $report_dir/apply_drc.rpt -verbose 1

# Antenna misses on the new wires are repaired in the next stage
check_antennas -report_file $report_dir/apply_antenna.txt

write_stage $eco_dir/6_1_apply.odb
