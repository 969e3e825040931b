# Witham-BTS scan flops

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
load_stage $build_dir/2_1_floorplan.odb slow

# Swap every flop for its scan twin before the grid is built
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Count the flops left without scan
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_stage $build_dir/2_2_scan.odb
