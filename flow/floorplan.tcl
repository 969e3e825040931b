# Witham-BTS floorplan

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
file mkdir $report_dir

# Read the kit and the trial netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners slow
read_verilog $build_dir/synth/$design.v
link_design $design
read_flow_constraints
source $platform_dir/setRC.tcl

# Remove the buffers that ABC left and give every tie load its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# Measure the standard cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 53% starting utilization, (cells + macros) / core
set utilization 0.53
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Make the die 2:1 with margins of about 10 um round the core, on the site
# and row grid: with die height h and margin m, (2h - 2m)(h - 2m) = core
# area, so 2h^2 - 6mh + 4m^2 - core area = 0.
set site_width 0.48
set row_height 3.78
set margin_x [expr {22 * $site_width}]
set margin_y [expr {3 * $row_height}]
set margin [expr {($margin_x + $margin_y) / 2}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_target))) / 4}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset [expr {fmod($core_x0, 0.48)}] -x_pitch 0.48 \
    -y_offset [expr {fmod($core_y0, 0.42)}] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Measure a macro in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the memories by wrapper and master
set rows {}
foreach axis {x y z} {
  dict set rows $axis coef [memory u_mem_coef_$axis $single_port]
  dict set rows $axis position [memory u_mem_pos_$axis $single_port]
}
set link [memory u_mem_link $two_port]
lassign [macro_size [dict get $rows x coef]] memory_width memory_height
lassign [macro_size $link] link_width link_height

# Measure the lanes in the trial netlist
set channel [open $build_dir/synth/stat.json]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel
set lane_area 0.0
set lane_flops 0
set lane_count 0
dict for {module figures} $modules {
  if {![string match {\\predictor_lane*} $module]} continue
  incr lane_count
  set lane_area [expr {$lane_area + [dict get $figures area]}]
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[string match sg13g2_df* $type]} {
      incr lane_flops $count
    }
  }
}
if {$lane_count != 3} {
  error "the floorplan holds three lanes, the netlist has $lane_count"
}

# Place row y from the lane area. A lane grows by its scan flops (14.5 um2
# each) and by 20% for the tree and repair. Channel A holds lanes x and y and
# channel B lane z, so the channels' free heights are split 2:1, which gives
# both the same density, and each must stay under 60%.
set halo 10.0
set column 100.0
# The two macros of a row stand ten sites (4.80 um) apart. Abutted, their
# edge n-wells are 1.56 um apart and their Metal1 0.12 um, which breaks the
# kit's rules NW.b1 (1.80 um) and M1.b (0.18 um); sign-off's DRC of run S5
# found 6 and 605 markers along the three shared edges.
set macro_gap [expr {10 * $site_width}]
set row_length [expr {2 * $memory_width + $macro_gap}]
set grown_lane [expr {($lane_area + $lane_flops * 14.5) / $lane_count * 1.20}]
set free_height [expr {$core_height - 3 * $memory_height - 4 * $halo}]
set channel_a [expr {$free_height * 2 / 3}]
set channel_b [expr {$free_height - $channel_a}]
set row_y_bottom [expr {$core_y0 + $memory_height + 2 * $halo + $channel_b}]
set row_y_bottom [expr {$core_y0 + round(($row_y_bottom - $core_y0) / $row_height) * $row_height}]
set density_a [expr {2 * $grown_lane / ($row_length * ($core_y1 - $memory_height - $halo - $row_y_bottom - $memory_height - $halo))}]
set density_b [expr {$grown_lane / ($row_length * ($row_y_bottom - $halo - $core_y0 - $memory_height - $halo))}]

# Place the memory rows after the west column, coefficients west of positions
set row_x0 [expr {$core_x0 + ceil($column / $site_width) * $site_width}]
set row_bottoms [dict create \
  x [expr {$core_y1 - $memory_height}] \
  y $row_y_bottom \
  z $core_y0]
set row_orientations [dict create x R0 y MX z MX]
dict for {axis bottom} $row_bottoms {
  set orientation [dict get $row_orientations $axis]
  place_macro -macro_name [[dict get $rows $axis coef] getName] \
    -location [list $row_x0 $bottom] -orientation $orientation -exact
  place_macro -macro_name [[dict get $rows $axis position] getName] \
    -location [list [expr {$row_x0 + $memory_width + $macro_gap}] $bottom] -orientation $orientation -exact
}

# Place the link memory in the east region, in line with row x and clear of the east edge
set east_x0 [expr {$row_x0 + $row_length}]
if {$core_x1 - $east_x0 < $link_width + 2 * $halo} {
  error "the east region is [format %.1f [expr {$core_x1 - $east_x0}]] um wide, too narrow for the link memory"
}
set link_x [expr {$east_x0 + ceil(($core_x1 - $east_x0 - $link_width) / 2 / $site_width) * $site_width}]
set link_y [expr {$core_y1 - $link_height}]
place_macro -macro_name [$link getName] -location [list $link_x $link_y] -orientation R0 -exact

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Record the arithmetic
set channel [open $report_dir/floorplan.txt w]
puts $channel "standard cells (trial netlist, no buffers) [format %.0f $cell_area] um2"
puts $channel "macros                                     [format %.0f $macro_area] um2"
puts $channel "core target at $utilization                 [format %.0f $core_target] um2"
puts $channel "die                                        [format %.2f $die_width] x [format %.2f $die_height] um"
puts $channel "core                                       [format %.2f $core_width] x [format %.2f $core_height] um"
puts $channel "starting utilization                       [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $channel "lane area, mean of $lane_count                       [format %.0f [expr {$lane_area / $lane_count}]] um2, $lane_flops flops in all"
puts $channel "lane area after scan and 20% growth        [format %.0f $grown_lane] um2"
puts $channel "row y bottom                               [format %.2f $row_y_bottom] um"
puts $channel "channel A density estimate                 [format %.1f [expr {100 * $density_a}]] %"
puts $channel "channel B density estimate                 [format %.1f [expr {100 * $density_b}]] %"
close $channel
puts [exec cat $report_dir/floorplan.txt]
if {$density_a > 0.60 || $density_b > 0.60} {
  error "a channel would exceed 60% density"
}

# Spread a group of ports along an edge between two heights, on every other
# track of the pin layer, or on alternate tracks of Metal3 and Metal5 when
# the group is too dense for that
proc place_edge_pins {ports edge low high} {
  global die_width pin_layer bus_pin_layer core_y0
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  set count [llength $names]
  set first [expr {int(ceil(($low - fmod($core_y0, 0.42)) / 0.42))}]
  set last [expr {int(floor(($high - fmod($core_y0, 0.42)) / 0.42))}]
  set step [expr {($last - $first) / max($count, 1)}]
  if {$step < 1} {
    error "$count pins do not fit between $low and $high on the $edge edge"
  }
  set x [expr {$edge eq "west" ? 0.5 : $die_width - 0.5}]
  set index 0
  foreach name $names {
    set layer [expr {$step >= 2 || $index % 2 == 0 ? $pin_layer : $bus_pin_layer}]
    set y [expr {fmod($core_y0, 0.42) + ($first + $step / 2 + $index * $step) * 0.42}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2}
    incr index
  }
}
proc bus {pattern} {
  return [lsort -command compare_bits [get_ports $pattern]]
}
proc compare_bits {a b} {
  regexp {\[(\d+)\]$} [get_full_name $a] -> bit_a
  regexp {\[(\d+)\]$} [get_full_name $b] -> bit_b
  return [expr {$bit_a - $bit_b}]
}

# Place pins by interface, least significant bit south
set row_z_top [expr {$core_y0 + $memory_height + $halo}]
set row_y_top [expr {$row_y_bottom + $memory_height}]
set row_x_bottom [expr {$core_y1 - $memory_height - $halo}]
set link_bottom [expr {$link_y - $halo}]
place_edge_pins [concat [bus rbus_out_data*] [get_ports rbus_out_valid]] west $row_z_top [expr {$row_y_bottom - $halo}]
place_edge_pins [concat [get_ports {clk rst_n scan_en test_mode}] [bus scan_in*] [bus scan_out*]] west $row_y_bottom $row_y_top
place_edge_pins [concat [bus in_data*] [get_ports {in_valid in_ready}]] west [expr {$row_y_top + $halo}] $row_x_bottom
place_edge_pins [concat [bus rbus_in_data*] [get_ports rbus_in_valid]] east $row_z_top [expr {$row_y_bottom - $halo}]
place_edge_pins [concat [bus out_data*] [get_ports {out_valid out_ready}]] east $row_y_bottom $link_bottom

write_stage $build_dir/2_1_floorplan.odb
