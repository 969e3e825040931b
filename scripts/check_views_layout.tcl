# Witham-BTS abstract against the final database

set views $::env(VIEWS)
set work $::env(VIEWS_WORK)
set odb $::env(VIEWS_ODB)

# Append a result row and show it
proc record {name measured limit pass} {
  set result [expr {$pass ? "pass" : "FAIL"}]
  set channel [open $::env(CHECK_ROWS) a]
  puts $channel [join [list $name $measured $limit $result] \t]
  close $channel
  puts "views: $name: $measured ($limit) $result"
}

# Name a few items of a list
proc some {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown {, }]
}

# Read the final database and the abstract beside it
puts "views: reading $odb and $views/witham_bts.lef"
read_db $odb
read_lef -library $views/witham_bts.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster witham_bts]
if {$master eq "NULL"} {
  error "views: $views/witham_bts.lef has no macro witham_bts"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.3f [expr {$value / $::microns}]]
}

# Outline
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
record "LEF outline" "[um $width] x [um $height] um, database [um [$die dx]] x [um [$die dy]] um" "equal" \
  [expr {$width == [$die dx] && $height == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0 \
    && $origin_x == 0 && $origin_y == 0}]

# Shapes of each LEF pin, and the netlist's port bits with their directions
set shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ports [dict create]
set channel [open $work/ports.txt]
foreach line [split [read -nonewline $channel] \n] {
  lassign [split $line \t] name direction bits first last
  if {$first eq "-"} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $channel

# One signal pin for each port, with the port's direction and one shape
set wrong {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $ports $name]} {
    lappend wrong "$name (not a port)"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    lappend wrong "$name ([string tolower [$mterm getIoType]])"
  }
  set count [expr {[dict exists $shapes $name] ? [llength [dict get $shapes $name]] : 0}]
  if {$count != 1} {
    lappend wrong "$name ($count shapes)"
  }
  dict set ports $name found
}
dict for {name state} $ports {
  if {$state ne "found"} {
    lappend wrong "$name (no pin)"
  }
}
record "LEF signal pins" [expr {[llength $wrong] ? "differ: [some $wrong]" : "[dict size $ports] pins, one shape each"}] \
  "one for each port of the netlist" [expr {![llength $wrong]}]

# Pin shapes against the final database
set wrong {}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  if {[lsort $boxes] ne [lsort $lef]} {
    lappend wrong $name
  }
  incr compared
}
record "LEF pin shapes" [expr {[llength $wrong] ? "differ from the database: [some $wrong]" : "$compared pins as in the database"}] \
  "equal" [expr {![llength $wrong] && $compared == [llength [$master getMTerms]]}]

# Edge and layer of each signal pin, as the integration notes give them
# (section Outline and pins)
set edges {
  in_valid west in_data west in_ready west
  rbus_out_valid west rbus_out_data west
  clk west rst_n west scan_en west test_mode west scan_in west scan_out west
  out_valid east out_data east out_ready east
  rbus_in_valid east rbus_in_data east
}
set pin_layers {Metal3 Metal5}
set wrong_edge {}
set wrong_layer {}
set counts [dict create west 0 east 0]
dict for {name state} $ports {
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $shapes $name]} continue
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set sides {}
    if {$x0 == 0} { lappend sides west }
    if {$x1 == $width} { lappend sides east }
    if {$y0 == 0} { lappend sides south }
    if {$y1 == $height} { lappend sides north }
    set expected [expr {[dict exists $edges $base] ? [dict get $edges $base] : "none given"}]
    if {$sides ne [list $expected]} {
      lappend wrong_edge "$name ([expr {[llength $sides] ? [join $sides /] : "inside"}], not $expected)"
    } else {
      dict incr counts $expected
    }
    if {$layer ni $pin_layers} {
      lappend wrong_layer "$name ($layer)"
    }
  }
}
record "LEF pin edges" \
  [expr {[llength $wrong_edge] ? "wrong: [some $wrong_edge]" : "[dict get $counts west] west, [dict get $counts east] east"}] \
  "integration notes" [expr {![llength $wrong_edge]}]
record "LEF pin layers" [expr {[llength $wrong_layer] ? "wrong: [some $wrong_layer]" : "all on [join $pin_layers { or }]"}] \
  "Metal3 or Metal5" [expr {![llength $wrong_layer]}]

# Supply pins on TopMetal1
set supplies {}
set wrong {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set list [expr {[dict exists $shapes [$mterm getName]] ? [dict get $shapes [$mterm getName]] : {}}]
  set layers [lsort -unique [lmap shape $list {lindex $shape 0}]]
  lappend supplies "[$mterm getName] [string tolower $type] [llength $list] shapes"
  if {$layers ne "TopMetal1"} {
    lappend wrong "[$mterm getName] on [join $layers /]"
  }
}
set names [lsort [lmap supply $supplies {lindex $supply 0}]]
record "LEF supply pins" [expr {[llength $wrong] ? "wrong: [some $wrong]" : [join $supplies {, }]}] \
  "VDD and VSS on TopMetal1" [expr {![llength $wrong] && $names eq {VDD VSS}}]

# Obstructions over every layer that the block uses, none over a pin
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set overlaps {}
dict for {name list} $shapes {
  foreach shape $list {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} continue
    foreach box [dict get $obstructions $layer] {
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        lappend overlaps "$name on $layer"
        break
      }
    }
  }
}
set faults {}
set counts {}
foreach layer $covered {
  if {[dict exists $obstructions $layer]} {
    lappend counts "[llength [dict get $obstructions $layer]] on $layer"
  } else {
    lappend faults "none on $layer"
  }
}
if {[llength $overlaps]} {
  lappend faults "[llength $overlaps] pins covered: [some $overlaps]"
}
record "LEF obstructions" [expr {[llength $faults] ? [join $faults {; }] : "[join $counts {, }] rectangles"}] \
  "Metal1 to TopMetal1 outside the pins" [expr {![llength $faults]}]

# Nothing on TopMetal2
set top [expr {[dict exists $obstructions TopMetal2] ? [llength [dict get $obstructions TopMetal2]] : 0}]
dict for {name list} $shapes {
  foreach shape $list {
    if {[lindex $shape 0] eq "TopMetal2"} {
      incr top
    }
  }
}
record "LEF on TopMetal2" "$top shapes" "none" [expr {$top == 0}]

# Write the abstract's shapes for the GDS comparison
set channel [open $work/lef_shapes.txt w]
puts $channel [join [list outline 0 0 $width $height] \t]
dict for {name list} $shapes {
  foreach shape $list {
    puts $channel [join [concat pin $name $shape] \t]
  }
}
dict for {layer list} $obstructions {
  foreach box $list {
    puts $channel [join [concat obstruction - $layer $box] \t]
  }
}
close $channel
puts "views: abstract shapes in $work/lef_shapes.txt"
