# Witham-BTS clock fanout split

# Split each clock net that the tree builder left over the kit's fanout limit
# of 8 into groups of at most 8 sinks by position, each behind a copy of the
# net's driver, so that every sink of the net gains the same delay
set block [ord::get_db_block]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set master [$inst getMaster]
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= 8} continue

  # Cut the sinks into equal groups along the net's longer side
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$inst getName]_split$group"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "[$net getName]_split$group"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock split: [$net getName] had $count sinks, now $groups buffers"
  incr split_count
}
puts "clock split: $split_count clock nets split"
