# Witham-BTS release 1.1 final database

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
load_stage $eco_dir/6_2_repair.odb {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $eco_dir/final

# Index the placed cells of each row by their left edges
set rows [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [dict keys $rows] {
  dict set rows $row [lsort -integer -index 0 [dict get $rows $row]]
}

# Put the start's filler cells back under their own names wherever no new
# cell took their sites, then fill the rest of the gaps
set db [ord::get_db]
set restored 0
set dropped 0
set channel [open $eco_dir/start_fillers.txt]
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set width [[$db findMaster $master] getWidth]
  set blocked 0
  if {[dict exists $rows $y]} {
    set cells [dict get $rows $y]
    set index [lsearch -integer -sorted -bisect -index 0 $cells [expr {$x + $width - 1}]]
    if {$index >= 0 && [lindex $cells $index 1] > $x} {
      set blocked 1
    }
  }
  if {$blocked} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $channel
puts "finish: $restored start filler cells put back, $dropped under new cells"
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement

# Write the database, its DEF for the stream and the netlist
write_stage $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells $filler_cells $eco_dir/final/$design.v

# Extract the hand-off parasitics as release 1.0 did
extract_corners $eco_dir/final/parasitics
file copy -force $eco_dir/final/parasitics/nominal.spef $eco_dir/final/$design.spef
utl::teeStringBegin
report_design_area
set area [string trim [utl::teeStringEnd]]
set summary [open $report_dir/final_area.txt w]
puts $summary $area
close $summary
