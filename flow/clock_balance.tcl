# Witham-BTS clock branch balancing

# The tree builder puts the 30 clock gates and the memories on its macro tree
# and balances the branches below them against the register tree only
# coarsely: in run T9 the branches' mean arrivals spread from 2.09 to 2.51 ns
# and the leaf clusters of the register tree from 2.07 to 2.58 ns. Each branch
# that arrives early is delayed here by buffers ahead of its own pins, until
# its mean arrival at the slow corner lies within a tolerance of the target,
# which is fixed in the first round.
# A branch is a clock gate with all the registers below it, the registers
# that one buffer of the ungated tree drives, or one memory clock pin. The
# buffers go ahead of the gate's clock pin, or ahead of the registers' or the
# memory's clock pins, so that no branch delays another.

set balance_cell sg13g2_buf_4
set balance_rounds 3
set balance_quantile 0.99
set balance_step 0.13
set balance_tolerance 0.05

source flow/clock_branches.tcl

set block [ord::get_db_block]
set balance_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set branches [clock_branches]
  if {$round == 1} {
    report_branches $branches $report_dir/clock_branches_before.txt
  }
  lassign [register_quantile $branches $balance_quantile] quantile spread
  if {$round == 1} {
    set target $quantile
  }
  puts [format "clock balance: round %d, %d branches, register spread %.3f ns, target %.3f ns" \
    $round [dict size $branches] $spread $target]

  # Delay each early branch by whole buffers ahead of its pins
  set added 0
  dict for {key branch} $branches {
    set late [expr {$target - [branch_mean $branch]}]
    if {$late <= $balance_tolerance} continue
    set count [expr {max(1, int(($late + $balance_tolerance) / $balance_step))}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach root [dict get $branch roots] {
      lappend pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
      lassign [$root getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
    for {set n 0} {$n < $count} {incr n} {
      incr balance_count
      insert_buffer -buffer_cell $balance_cell -load_pins $pins -location $location \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      incr added
    }
  }
  puts "clock balance: round $round added $added buffers"
  if {$added == 0} break
  foreach net [$block getNets] {
    if {[string match *clock_balance_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  detailed_placement
}
estimate_parasitics -placement
set branches [clock_branches]
report_branches $branches $report_dir/clock_branches_after.txt
lassign [register_quantile $branches $balance_quantile] target spread
puts [format "clock balance: %d buffers in all, register spread %.3f ns" $balance_count $spread]
