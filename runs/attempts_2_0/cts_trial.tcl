# Clock tree trial of runs/clock_forms.rst, kept as it was run: the tree
# builder on run Z1's placement with the arguments in TRIAL_ARGS, then the
# clock buffers by master, the arrival spread over every register and memory
# clock pin at the slow corner and the power groups at the typical corner,
# all on placement estimates. Not part of the flow. Run from the project's
# root as
#   TRIAL_PLACE=build/witham_bts/3_place.odb TRIAL_ARGS="..." TRIAL_OUT=DIR/NAME \
#     openroad -no_init -exit runs/attempts_2_0/cts_trial.tcl
# CTS variant trial on Z1's placement: buffers, placement-estimate spread, clock power
source flow/config.tcl
source flow/session.tcl
set_thread_count 2
dict set corner_libs typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${single_port}_typ_1p20V_25C.lib $sram_dir/lib/${two_port}_typ_1p20V_25C.lib]
load_stage $::env(TRIAL_PLACE) {slow fast typical}
set_routing_layers -signal $signal_layers -clock $clock_layers
set args $::env(TRIAL_ARGS)
puts "trial: clock_tree_synthesis $args"
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -dont_use_dummy_load {*}$args
repair_clock_nets
source flow/clock_split.tcl
global_connect
detailed_placement
source flow/clock_branches.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set h [dict create]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match sg13g2_buf* $m]} continue
  set out [$inst findITerm X]; set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  dict incr h $m
}
puts "trial: clock buffers $h"
# arrivals at every register clock pin and macro clock pin, slow
set arr {}
foreach pin [all_registers -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq ""} continue
  lappend arr $a
}
set arr [lsort -real $arr]
puts [format "trial: %d sinks, slow arrival %.3f to %.3f (spread %.3f)" [llength $arr] [lindex $arr 0] [lindex $arr end] [expr {[lindex $arr end]-[lindex $arr 0]}]]
utl::redirectStringBegin
report_power -corner typical -digits 5
set txt [utl::redirectStringEnd]
foreach line [split $txt \n] { if {[string match Clock* $line] || [string match Total* $line] || [string match Seq* $line]} { puts "trial: $line" } }
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $::env(TRIAL_OUT).checks
puts "trial: done"
