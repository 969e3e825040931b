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

# Open a saved stage with its timing views and constraints
proc load_stage {odb corners} {
  puts "load: $odb at [join $corners {, }]"
  read_db $odb
  read_corners $corners
  read_sdc $::func_sdc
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
