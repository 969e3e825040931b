# Witham-BTS placed design checks

source flow/config.tcl
source flow/session.tcl
set_thread_count $thread_count
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
read_db $odb
read_corners slow
source $platform_dir/setRC.tcl
set failures {}
puts "check: $odb in mode $mode"

# Read the constraints; every warning, such as a name that matches nothing, fails
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: $line"
  }
}

# Find unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[string match {Warning:*} $line]} {
    lappend failures "timing setup: $line"
  }
}

# Hold every macro to the core, the manufacturing grid and its own space
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$corner % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid ($corner)"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# Find supply pins on no net or on a net of the wrong kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net: $message"
  }
}

# Report and fail on any finding
set channel [open $report_dir/check_$mode.txt w]
foreach failure $failures {
  puts $channel $failure
}
close $channel
if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts "check failed: $failure"
  }
  error "[llength $failures] checks failed on $odb in mode $mode"
}
puts "check: $odb passes in mode $mode"
