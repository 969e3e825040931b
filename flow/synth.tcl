# Witham-BTS synthesis

yosys -import
source flow/config.tcl
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$build_dir/synth"}]
file mkdir $synth_dir
set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]
puts "synth: $design with LANES=$lanes into $synth_dir"

# Read the kit cells and memories as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Elaborate with the lane count
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design -G LANES=$lanes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map to generic gates, keeping every module
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after its register
splitnets
yosys rename -wire t:*DFF*

# Map flops to plain kit flops; scan flops come in later
set dont_use_args {}
foreach cell [concat $dont_use_cells sg13g2_sdf*] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic against the period with ABC's own script. A script that sized
# gates as well met the same placed timing with 17,600 more cells.
set constraints $synth_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $port_buffer"
puts $channel "set_load 10.0"
close $channel
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 8510
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $synth_dir/$design.v

# Report area and cells by module
tee -q -o $synth_dir/stat.txt stat -top $design -liberty $cell_lib
tee -q -o $synth_dir/stat.json stat -json -top $design -liberty $cell_lib

# Count logic cells without buffers and ties, and all cells
proc count_cells {counts} {
  set logic 0
  set all 0
  dict for {type count} $counts {
    if {![string match sg13g2_* $type]} continue
    incr all $count
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $type]} {
      incr logic $count
    }
  }
  return [list $logic $all]
}
set channel [open $synth_dir/stat.json]
set statistics [json::json2dict [read $channel]]
close $channel
set channel [open $synth_dir/cells.txt w]
puts $channel [format "%-56s %8s %8s %12s" module logic all area_um2]
set modules [dict get $statistics modules]
dict for {module figures} $modules {
  set counts [dict get $figures num_cells_by_type]
  lassign [count_cells $counts] logic all
  set area [dict get $figures area]
  dict for {type count} $counts {
    if {[dict exists $modules \\$type]} {
      set area [expr {$area - $count * [dict get $modules \\$type area]}]
    }
  }
  puts $channel [format "%-56s %8d %8d %12.1f" [string trimleft $module \\] $logic $all $area]
}
set figures [dict get $statistics design]
lassign [count_cells [dict get $figures num_cells_by_type]] logic all
puts $channel [format "%-56s %8d %8d %12.1f" "total (LANES=$lanes)" $logic $all [dict get $figures area]]
close $channel
puts "synth: $logic logic cells, $all cells, [format %.0f [dict get $figures area]] um2"
