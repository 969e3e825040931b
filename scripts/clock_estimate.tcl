# Witham-BTS clock estimate against routed wires

source flow/config.tcl
source flow/session.tcl
source flow/clock_branches.tcl

# Settings from the environment
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set step [setting CLOCK_ESTIMATE_STEP ""]
set output_dir [setting CLOCK_ESTIMATE_DIR $build_dir/clock_estimate]
set cts_odb [setting CLOCK_ESTIMATE_CTS_ODB $build_dir/4_cts.odb]
set routed_odb [setting CLOCK_ESTIMATE_ROUTED_ODB $build_dir/final/$design.odb]
set routed_spef [setting CLOCK_ESTIMATE_SPEF build/signoff/full/parasitics/slow_1p08V_125C.spef]
set script [info script]
if {$step ni {estimate routed}} {
  error "clock estimate: set CLOCK_ESTIMATE_STEP to estimate or routed, not '$step'"
}
set_thread_count [setting CLOCK_ESTIMATE_THREADS 4]
file mkdir $output_dir

# Check that an input can be read
proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "clock estimate: cannot read $path"
  }
}

# Convert the timer's ns and farads to ps and fF
proc ps {ns} {
  return [format %.1f [expr {$ns * 1e3}]]
}
proc ff {farads} {
  return [format %.1f [expr {$farads * 1e15}]]
}

# Collect the clock nets by name: CLOCK nets and the clock network of clk
proc clock_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  foreach net [sta::find_all_clk_nets] {
    dict set nets [$net getName] $net
  }
  return $nets
}

# Look up the timer's pin of an instance pin, and fail where there is none
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock estimate: the timer has no pin $name"
  }
  return $pin
}

# Antenna diodes load a net but end no clock path
proc is_diode {iterm} {
  return [string match *antenna* [[[$iterm getInst] getMaster] getName]]
}

# Find the input of a cell on the clock network
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_net_set [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  return ""
}

# Describe a net's pins: driver, loads, diodes and the pins' bounding box
proc net_pins {net} {
  set driver ""
  set driver_cell port
  set driver_input ""
  set loads {}
  set diodes 0
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name [timer_pin $iterm]]
      set driver_cell [[[$iterm getInst] getMaster] getName]
      set driver_input [clock_input [$iterm getInst]]
    } elseif {[$iterm isInputSignal]} {
      if {[is_diode $iterm]} {
        incr diodes
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  return [dict create driver $driver driver_cell $driver_cell driver_input $driver_input \
    loads $loads diodes $diodes span $span box $box]
}

# Time one clock net at the slow corner: arrival and slew at its driver,
# the driver's own delay, and the latest arrival among its loads
proc net_timing {net pins} {
  set driver_iterm NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  # The clock port has no arrival of its own, and clk has no source latency
  set arrival 0.0
  set slew 0.0
  set cell_delay ""
  if {$driver_iterm ne "NULL"} {
    set pin [timer_pin $driver_iterm]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set input [dict get $pins driver_input]
    if {$input ne ""} {
      set cell_delay [ps [expr {$arrival - [get_property [timer_pin $input] arrival_max_rise]}]]
    }
  }
  set latest $arrival
  set load_slew 0.0
  foreach iterm [dict get $pins loads] {
    set pin [timer_pin $iterm]
    set load_arrival [get_property $pin arrival_max_rise]
    if {$load_arrival eq ""} {
      error "clock estimate: no arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $load_arrival)}]
    set load_slew [expr {max($load_slew, [get_property $pin slew_max_rise])}]
  }
  set timer_net [get_nets -quiet [$net getName]]
  if {$timer_net eq ""} {
    error "clock estimate: the timer has no net [$net getName]"
  }
  set wire [ff [$timer_net wire_capacitance [sta::cmd_scene] max]]
  return [dict create arrival [format %.4f $arrival] cell_delay $cell_delay slew [ps $slew] \
    latest [format %.4f $latest] net_delay [ps [expr {$latest - $arrival}]] \
    load_slew [ps $load_slew] wire_cap $wire]
}

# Record arrival and slew at every pin of the clock nets
proc pin_arrivals {nets} {
  set arrivals [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [timer_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      dict set arrivals [get_full_name $pin] [list [format %.4f $arrival] [ps [get_property $pin slew_max_rise]]]
    }
  }
  return $arrivals
}

# Group the sinks into branches and fail on a sink left out
proc branch_means {} {
  set branches [clock_branches]
  set sinks [llength [all_registers -edge_triggered -clock_pins]]
  set counted 0
  set means [dict create]
  dict for {key branch} $branches {
    incr counted [llength [dict get $branch arrivals]]
    set arrivals [dict get $branch arrivals]
    dict set means $key [list [llength $arrivals] [format %.4f [branch_mean $branch]] \
      [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f [tcl::mathfunc::max {*}$arrivals]]]
  }
  if {$counted != $sinks} {
    error "clock estimate: branches hold $counted of $sinks register and memory clock pins"
  }
  return $means
}

# Find each branch's root: the input of the gate, of the leaf driver or of
# the memory pin's driver
proc branch_roots {} {
  set roots [dict create]
  dict for {key branch} [clock_branches] {
    set root [lindex [dict get $branch roots] 0]
    if {[lindex $key 0] ne "gate"} {
      set root [clock_input [lindex [clock_path $root] 0]]
    }
    dict set roots $key [get_full_name [timer_pin $root]]
  }
  return $roots
}

# Write a table with a header row
proc write_table {path header rows} {
  set channel [open $path w]
  puts $channel "# Generated by $::script, step $::step"
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "clock estimate: wrote [llength $rows] rows to $path"
}

# Read a table into a dictionary of rows by its first column
proc read_table {path} {
  require_file $path
  set channel [open $path]
  set lines {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $channel
  set header [split [lindex $lines 0] \t]
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "clock estimate: $path: a row has [llength $fields] fields, not [llength $header]: $line"
    }
    set row [dict create]
    foreach column $header value $fields {
      dict set row $column $value
    }
    dict set rows [lindex $fields 0] $row
  }
  return $rows
}

# Format layer lengths as Metal3:72 Metal5:1901
proc layer_text {lengths} {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s:%.0f" $layer [dict get $lengths $layer]]
  }
  return [expr {[llength $parts] ? [join $parts " "] : "-"}]
}

# Name a net's non-default rule
proc ndr_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}

# Find the clock nets whose drivers the parasitics left bare
proc bare_clock_nets {} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {Found (\d+) unannotated drivers} $text]} {
    error "clock estimate: cannot read report_parasitic_annotation"
  }
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] ne ""} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
      error "clock estimate: cannot find the unannotated driver $name"
    }
    if {$net ne "NULL" && [dict exists $::clock_net_set [$net getName]]} {
      lappend bare [$net getName]
    }
  }
  return $bare
}

# Measure a routed net's wire by layer, its vias, widest segment and extent
proc routed_wire {net} {
  set layers [dict create]
  set vias 0
  set width 0
  set xs {}
  set ys {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [odb::dbWirePathShape_shape_get $segment]
        if {[$shape isVia]} {
          incr vias
          continue
        }
        dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
        set width [expr {max($width, min([$shape getDX], [$shape getDY]))}]
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
      }
    }
  }
  set lengths [dict create]
  set total 0.0
  dict for {layer length} $layers {
    dict set lengths $layer [expr {$length / $::dbu}]
    set total [expr {$total + $length / $::dbu}]
  }
  set span [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu : 0.0}]
  return [dict create length $total layers $lengths vias $vias width [expr {$width / $::dbu}] wire_span $span]
}

# Read a figure, with a dash or nothing as zero
proc figure {row column} {
  set value [dict get $row $column]
  return [expr {$value in {- ""} ? 0.0 : $value}]
}

# Look up a key with a default
proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

# Check whether a box in database units overlaps a memory
proc overlaps_macro {box} {
  lassign $box x0 y0 x1 y1
  foreach macro $::macro_boxes {
    lassign $macro left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      return 1
    }
  }
  return 0
}

# Name the likely cause of a net's change from the estimates. A driver whose
# own load hardly changed was slowed or sped up by its input slew, which
# comes from the net above it.
proc net_cause {estimate figures growth_placement growth_global} {
  if {abs($growth_placement) < 10.0 && abs($growth_global) < 10.0} {
    return "-"
  }
  set cell [expr {[figure $figures cell_delay] - [figure $estimate global_cell_delay_ps]}]
  set wire [expr {[figure $figures net_delay] - [figure $estimate global_net_delay_ps]}]
  set load [expr {[figure $figures wire_cap] - [figure $estimate global_wire_cap_ff]}]
  set detour [expr {[dict get $figures wire_span] - [dict get $figures span]}]
  if {abs($cell) > abs($wire) && abs($load) < max(10.0, 0.25 * [figure $estimate global_wire_cap_ff])} {
    return "driver input slew"
  }
  if {[dict get $figures ndr] ne "-"} {
    return "non-default rule"
  }
  if {$detour >= 100.0} {
    return [expr {[overlaps_macro [dict get $figures box]] ? "detour round a memory row" : "detour"}]
  }
  if {[dict get $figures length] >= 300.0} {
    return [expr {[dict get $figures span] >= 300.0 ? "long net, sinks spread" : "layer capacitance and resistance"}]
  }
  return "short net, wire load"
}

# List the stages above a pin, from the clock port down: each stage's net
# and its load pin on the path
proc upstream_stages {pin} {
  set stages {}
  while {[dict exists $::load_net $pin]} {
    set net [dict get $::load_net $pin]
    set stages [linsert $stages 0 [list $net $pin]]
    set pin [dict get $::routed $net driver_input_pin]
    if {$pin eq "" || [llength $stages] > 100} break
  }
  return $stages
}

if {$step eq "estimate"} {
  require_file $cts_odb
  load_stage $cts_odb {slow}
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::clock_tree_built 1
  read_flow_constraints
  set clock_net_set [clock_nets]
  puts "clock estimate: [dict size $clock_net_set] clock nets in $cts_odb"

  # Time the placement estimate without derates, as the tree's own delay
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set wire_model [setting CLOCK_ESTIMATE_RC ""]
  if {$wire_model ne ""} {
    require_file $wire_model
    source $wire_model
    puts "clock estimate: wires priced by $wire_model"
  }
  estimate_parasitics -placement
  unset_timing_derate
  set placement [dict create]
  dict for {name net} $clock_net_set {
    dict set placement $name [net_timing $net [net_pins $net]]
  }
  set placement_pins [pin_arrivals $clock_net_set]
  set placement_branches [branch_means]
  puts "clock estimate: placement estimate timed"

  # Route globally as the route stage does. A routed database loses its
  # signal wires first: with them kept, the global-route estimate of 1.0's
  # final database put every branch 0.6 ns early.
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  if {$dropped} {
    puts "clock estimate: wires of $dropped routed nets dropped before global routing"
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set start [clock seconds]
  global_route -congestion_iterations 30 -congestion_report_file $output_dir/congestion.rpt
  puts "clock estimate: global route in [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
  set global [dict create]
  dict for {name net} $clock_net_set {
    dict set global $name [net_timing $net [net_pins $net]]
  }
  set global_pins [pin_arrivals $clock_net_set]
  set global_branches [branch_means]
  puts "clock estimate: global-route estimate timed"

  # Read each clock net's global route by layer, and its guides' extent
  set lengths_file $output_dir/global_lengths.txt
  grt::create_wl_report_file $lengths_file 1
  utl::redirectStringBegin
  dict for {name net} $clock_net_set {
    grt::report_net_wire_length $net 1 0 1 $lengths_file
  }
  utl::redirectStringEnd
  set channel [open $lengths_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  # Split on spaces only, since the names hold backslashes
  set columns [regexp -all -inline {\S+} [lindex $lines 0]]
  set global_lengths [dict create]
  foreach text [lrange $lines 1 end] {
    set line [regexp -all -inline {\S+} $text]
    if {[llength $line] != [llength $columns] || [lindex $line 0] ne "grt:"} {
      error "clock estimate: $lengths_file: unparsed line: $text"
    }
    dict set global_lengths [lindex $line 1] $line
  }
  set net_rows {}
  dict for {name net} $clock_net_set {
    if {![dict exists $global_lengths $name]} {
      error "clock estimate: no global route length for $name"
    }
    set line [dict get $global_lengths $name]
    set length [lindex $line [lsearch -exact $columns total_wl]]
    set vias [lindex $line [lsearch -exact $columns #vias]]
    set layers [dict create]
    foreach column $columns value $line {
      if {[regexp {^(.+)_wl$} $column -> layer] && $layer ne "total" && $value > 0} {
        dict set layers $layer $value
      }
    }
    set xs {}
    set ys {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set guide_span [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu : 0.0}]
    set pins [net_pins $net]
    set loads [lsort [lmap iterm [dict get $pins loads] {get_full_name [timer_pin $iterm]}]]
    set row [list $name [dict get $pins driver] [dict get $pins driver_cell] [llength $loads] \
      [format %.1f [dict get $pins span]] [format %.1f $length] [layer_text $layers] $vias \
      [format %.1f $guide_span] [ndr_name $net]]
    foreach estimate [list $placement $global] {
      set timing [dict get $estimate $name]
      foreach field {wire_cap arrival cell_delay slew latest net_delay load_slew} {
        set value [dict get $timing $field]
        lappend row [expr {$value eq "" ? "-" : $value}]
      }
    }
    lappend row [join $loads " "]
    lappend net_rows $row
  }
  set header {net driver driver_cell fanout pin_span_um global_length_um global_layers global_vias guide_span_um ndr}
  foreach prefix {placement global} {
    foreach field {wire_cap_ff arrival_ns cell_delay_ps driver_slew_ps latest_ns net_delay_ps load_slew_ps} {
      lappend header ${prefix}_$field
    }
  }
  lappend header loads

  # Write the pin arrivals, the branch means and last the nets, which make
  # takes as the step's target
  set rows {}
  dict for {pin values} $global_pins {
    set before [expr {[dict exists $placement_pins $pin] ? [dict get $placement_pins $pin] : {- -}}]
    lappend rows [list $pin {*}$before {*}$values]
  }
  write_table $output_dir/estimate_pins.tsv \
    {pin placement_arrival_ns placement_slew_ps global_arrival_ns global_slew_ps} $rows
  set roots [branch_roots]
  set rows {}
  dict for {key values} $global_branches {
    lassign [dict get $placement_branches $key] count placement_mean placement_min placement_max
    lassign $values count global_mean global_min global_max
    lappend rows [list $key [dict get $roots $key] $count $placement_mean $placement_min $placement_max \
      $global_mean $global_min $global_max]
  }
  write_table $output_dir/estimate_branches.tsv \
    {branch root sinks placement_mean_ns placement_min_ns placement_max_ns global_mean_ns global_min_ns
    global_max_ns} $rows
  write_table $output_dir/estimate_nets.tsv $header $net_rows
  puts "clock estimate: estimate step done"
} else {
  # Open the routed database and its parasitics
  require_file $routed_odb
  require_file $routed_spef
  load_stage $routed_odb {slow}
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::clock_tree_built 1
  read_flow_constraints
  set clock_net_set [clock_nets]
  puts "clock estimate: [dict size $clock_net_set] clock nets in $routed_odb"

  # Fail on a clock net that has no routed wire
  set unrouted {}
  dict for {name net} $clock_net_set {
    set pins [net_pins $net]
    if {[llength [dict get $pins loads]] && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "clock estimate: clock nets without routed wires: [llength $unrouted], first [lindex $unrouted 0]"
  }

  # Read the parasitics as sign-off does. Sign-off's SPEF writes the escaped
  # slashes of the clock trees under the gates as plain ones, so the database's
  # names are renamed around the read wherever the file has no escaped slash.
  set plain_names [catch {exec grep -q -F {\/} $routed_spef}]
  set ::signoff_spef_files [dict create slow $routed_spef]
  set ::signoff_plain_names $plain_names
  puts "clock estimate: reading $routed_spef with [expr {$plain_names ? {plain} : {escaped}}] names"
  set read_failed [catch {read_corner_spefs} read_message]
  if {$read_failed && ![string match "*routed nets without parasitics*" $read_message]} {
    error "clock estimate: $read_message"
  }
  set bare [bare_clock_nets]
  if {[llength $bare]} {
    foreach name [lrange $bare 0 9] {
      puts "clock estimate: no parasitics on clock net $name"
    }
    error "clock estimate: clock nets without parasitics: [llength $bare] of [dict size $clock_net_set]"
  }
  if {$read_failed} {
    error "clock estimate: $read_message"
  }
  set capacitance_unit [lindex [exec grep -m 1 {^\*C_UNIT} $routed_spef] 1]
  puts "clock estimate: every clock net annotated, capacitance unit $capacitance_unit pF"

  # Time the routed tree without derates
  unset_timing_derate
  set routed [dict create]
  dict for {name net} $clock_net_set {
    set pins [net_pins $net]
    set timing [net_timing $net $pins]
    set loads [lsort [lmap iterm [dict get $pins loads] {get_full_name [timer_pin $iterm]}]]
    set input [dict get $pins driver_input]
    dict set routed $name [dict merge $timing [routed_wire $net] [dict create driver [dict get $pins driver] \
      driver_input_pin [expr {$input eq "" ? "" : [get_full_name [timer_pin $input]]}] \
      driver_cell [dict get $pins driver_cell] fanout [llength $loads] loads $loads diodes [dict get $pins diodes] \
      span [dict get $pins span] box [dict get $pins box] ndr [ndr_name $net]]]
  }
  set routed_pins [pin_arrivals $clock_net_set]
  set routed_branches [branch_means]
  set routed_roots [branch_roots]
  puts "clock estimate: routed tree timed"

  # Keep the memory rows' boxes, which block Metal1 to Metal4
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Read the estimate step's tables
  set estimate_nets [read_table $output_dir/estimate_nets.tsv]
  set estimate_pins [read_table $output_dir/estimate_pins.tsv]
  set estimate_branches [read_table $output_dir/estimate_branches.tsv]

  # Match the clock nets by name
  set only_estimate {}
  dict for {name estimate} $estimate_nets {
    if {![dict exists $routed $name]} {
      lappend only_estimate $name
    }
  }
  set only_routed {}
  set changed [dict create]
  set diode_nets 0
  dict for {name figures} $routed {
    if {[dict get $figures diodes]} {
      incr diode_nets
    }
    if {![dict exists $estimate_nets $name]} {
      lappend only_routed $name
      continue
    }
    set estimate [dict get $estimate_nets $name]
    set differences {}
    if {[dict get $estimate driver_cell] ne [dict get $figures driver_cell]} {
      lappend differences "driver [dict get $estimate driver_cell] became [dict get $figures driver_cell]"
    }
    set before [split [dict get $estimate loads] " "]
    set after [dict get $figures loads]
    set added 0
    foreach pin $after {
      if {$pin ni $before} {
        incr added
      }
    }
    set removed 0
    foreach pin $before {
      if {$pin ni $after} {
        incr removed
      }
    }
    if {$added || $removed} {
      lappend differences "$added loads added, $removed removed"
    }
    if {[llength $differences]} {
      dict set changed $name [join $differences ", "]
    }
  }
  puts "clock estimate: [dict size $estimate_nets] clock nets estimated, [dict size $routed] routed,\
    [llength $only_estimate] only estimated, [llength $only_routed] only routed, [dict size $changed] changed"

  # Map each load pin to its net, and each net to its driver's clock input
  set load_net [dict create]
  dict for {name figures} $routed {
    foreach pin [dict get $figures loads] {
      dict set load_net $pin $name
    }
  }

  # Compare each clock net with both estimates
  set net_rows {}
  set causes [dict create]
  dict for {name figures} $routed {
    set match [expr {[dict exists $changed $name] ? "changed: [dict get $changed $name]" : "both"}]
    if {![dict exists $estimate_nets $name]} {
      set match "routed only"
      set estimate [dict create]
      foreach column {pin_span_um global_length_um global_layers guide_span_um ndr placement_wire_cap_ff
          global_wire_cap_ff placement_net_delay_ps global_net_delay_ps placement_cell_delay_ps
          global_cell_delay_ps global_driver_slew_ps global_load_slew_ps} {
        dict set estimate $column -
      }
    } else {
      set estimate [dict get $estimate_nets $name]
    }
    set routed_stage [expr {[figure $figures cell_delay] + [figure $figures net_delay]}]
    set growth_placement -
    set growth_global -
    set cause -
    if {$match ne "routed only"} {
      set growth_placement [format %.1f [expr {$routed_stage - [figure $estimate placement_cell_delay_ps]
        - [figure $estimate placement_net_delay_ps]}]]
      set growth_global [format %.1f [expr {$routed_stage - [figure $estimate global_cell_delay_ps]
        - [figure $estimate global_net_delay_ps]}]]
      set cause [net_cause $estimate $figures $growth_placement $growth_global]
      if {$cause ne "-"} {
        dict lappend causes $cause [list $name $growth_placement $growth_global]
      }
    }
    set length [dict get $figures length]
    set global_length [dict get $estimate global_length_um]
    lappend net_rows [list $name $match [dict get $figures driver] [dict get $figures driver_cell] \
      [dict get $figures fanout] [dict get $figures diodes] [format %.1f [dict get $figures span]] \
      $global_length [format %.1f $length] \
      [expr {$global_length eq "-" ? "-" : [format %.1f [expr {$length - $global_length}]]}] \
      [dict get $estimate guide_span_um] [format %.1f [dict get $figures wire_span]] \
      [format %.1f [expr {[dict get $figures wire_span] - [dict get $figures span]}]] \
      [expr {[overlaps_macro [dict get $figures box]] ? "yes" : "no"}] \
      [dict get $estimate global_layers] [layer_text [dict get $figures layers]] [dict get $figures vias] \
      [dict get $estimate ndr] [dict get $figures ndr] [format %.2f [dict get $figures width]] \
      [dict get $estimate placement_wire_cap_ff] [dict get $estimate global_wire_cap_ff] [dict get $figures wire_cap] \
      [dict get $estimate placement_net_delay_ps] [dict get $estimate global_net_delay_ps] [dict get $figures net_delay] \
      [dict get $estimate placement_cell_delay_ps] [dict get $estimate global_cell_delay_ps] \
      [expr {[dict get $figures cell_delay] eq "" ? "-" : [dict get $figures cell_delay]}] \
      [dict get $estimate global_driver_slew_ps] [dict get $figures slew] \
      [dict get $estimate global_load_slew_ps] [dict get $figures load_slew] \
      $growth_placement $growth_global $cause]
  }
  foreach name $only_estimate {
    set estimate [dict get $estimate_nets $name]
    lappend net_rows [list $name "estimate only" [dict get $estimate driver] [dict get $estimate driver_cell] \
      [dict get $estimate fanout] - [dict get $estimate pin_span_um] [dict get $estimate global_length_um] - - \
      [dict get $estimate guide_span_um] - - - [dict get $estimate global_layers] - - [dict get $estimate ndr] - - \
      [dict get $estimate placement_wire_cap_ff] [dict get $estimate global_wire_cap_ff] - \
      [dict get $estimate placement_net_delay_ps] [dict get $estimate global_net_delay_ps] - \
      [dict get $estimate placement_cell_delay_ps] [dict get $estimate global_cell_delay_ps] - \
      [dict get $estimate global_driver_slew_ps] - [dict get $estimate global_load_slew_ps] - - - -]
  }
  write_table $output_dir/clock_nets.tsv {net match driver driver_cell fanout diodes pin_span_um
    global_length_um routed_length_um length_growth_um guide_span_um wire_span_um wire_beyond_pins_um
    pins_round_memory global_layers routed_layers routed_vias estimate_ndr routed_ndr routed_width_um
    placement_wire_cap_ff global_wire_cap_ff routed_wire_cap_ff placement_net_delay_ps global_net_delay_ps
    routed_net_delay_ps placement_cell_delay_ps global_cell_delay_ps routed_cell_delay_ps global_driver_slew_ps
    routed_driver_slew_ps global_load_slew_ps routed_load_slew_ps stage_growth_placement_ps
    stage_growth_global_ps cause} $net_rows

  # Compare each branch, stage by stage from the clock port down to its root
  set stage_rows {}
  set branch_stages [dict create]
  set branch_paths [dict create]
  set net_use [dict create]
  dict for {key values} $routed_branches {
    if {![dict exists $estimate_branches $key]} {
      error "clock estimate: branch $key has no estimate"
    }
    set stages [upstream_stages [dict get $routed_roots $key]]
    dict set branch_paths $key [lmap stage $stages {lindex $stage 1}]
    set last_placement 0.0
    set last_global 0.0
    set changes {}
    set index 0
    foreach stage $stages {
      lassign $stage net pin
      incr index
      dict incr net_use $net
      set routed_arrival [lindex [dict get $routed_pins $pin] 0]
      if {![dict exists $estimate_pins $pin] || "-" in [dict values [dict get $estimate_pins $pin]]} {
        lappend stage_rows [list $key $index $net $pin - - $routed_arrival - -]
        continue
      }
      set placement_arrival [dict get $estimate_pins $pin placement_arrival_ns]
      set global_arrival [dict get $estimate_pins $pin global_arrival_ns]
      set growth_placement [expr {1e3 * ($routed_arrival - $placement_arrival) - $last_placement}]
      set growth_global [expr {1e3 * ($routed_arrival - $global_arrival) - $last_global}]
      set last_placement [expr {1e3 * ($routed_arrival - $placement_arrival)}]
      set last_global [expr {1e3 * ($routed_arrival - $global_arrival)}]
      lappend changes [list $net $growth_placement $growth_global]
      lappend stage_rows [list $key $index $net $pin $placement_arrival $global_arrival $routed_arrival \
        [format %.1f $growth_placement] [format %.1f $growth_global]]
    }
    dict set branch_stages $key [list $last_placement $last_global $changes]
  }
  write_table $output_dir/clock_branch_stages.tsv {branch stage net load_pin placement_arrival_ns global_arrival_ns
    routed_arrival_ns stage_growth_placement_ps stage_growth_global_ps} $stage_rows

  # Name each branch's own stages that moved most, leaving out the trunk
  # stages that more than half of the branches share
  set branch_rows {}
  set branch_growth [dict create]
  set shared_limit [expr {[dict size $routed_branches] / 2}]
  dict for {key values} $routed_branches {
    lassign $values sinks routed_mean routed_min routed_max
    lassign [dict get $branch_stages $key] root_placement root_global changes
    set own {}
    foreach change $changes {
      if {[dict get $net_use [lindex $change 0]] <= $shared_limit} {
        lappend own $change
      }
    }
    set rise_placement [expr {[llength $own] ? [lindex [lsort -real -decreasing -index 1 $own] 0] : {- 0.0 0.0}}]
    set fall_placement [expr {[llength $own] ? [lindex [lsort -real -increasing -index 1 $own] 0] : {- 0.0 0.0}}]
    set rise_global [expr {[llength $own] ? [lindex [lsort -real -decreasing -index 2 $own] 0] : {- 0.0 0.0}}]
    set estimate [dict get $estimate_branches $key]
    set placement_mean [dict get $estimate placement_mean_ns]
    set global_mean [dict get $estimate global_mean_ns]
    set versus_placement [expr {1e3 * ($routed_mean - $placement_mean)}]
    set versus_global [expr {1e3 * ($routed_mean - $global_mean)}]
    dict set branch_growth $key [list $versus_placement $versus_global [lindex $rise_placement 0] \
      [lindex $rise_placement 1] [lindex $fall_placement 0] [lindex $fall_placement 1]]
    lappend branch_rows [list $key [dict get $routed_roots $key] $sinks $placement_mean $global_mean $routed_mean \
      $routed_min $routed_max [format %.1f $versus_placement] [format %.1f $versus_global] \
      [format %.1f $root_placement] [format %.1f $root_global] \
      [format %.1f [expr {$versus_placement - $root_placement}]] [format %.1f [expr {$versus_global - $root_global}]] \
      [lindex $rise_placement 0] [format %.1f [lindex $rise_placement 1]] \
      [lindex $fall_placement 0] [format %.1f [lindex $fall_placement 1]] \
      [lindex $rise_global 0] [format %.1f [lindex $rise_global 2]]]
  }
  write_table $output_dir/clock_branches.tsv {branch root sinks placement_mean_ns global_mean_ns routed_mean_ns
    routed_min_ns routed_max_ns growth_placement_ps growth_global_ps root_growth_placement_ps root_growth_global_ps
    below_root_growth_placement_ps below_root_growth_global_ps largest_rise_placement largest_rise_placement_ps
    largest_fall_placement largest_fall_placement_ps largest_rise_global largest_rise_global_ps} $branch_rows

  # Summarize the spread of each timing
  set summary_path $output_dir/summary.txt
  set summary [open $summary_path w]
  puts $summary "Generated by $script from $cts_odb (estimates) and $routed_odb with $routed_spef (routed)."
  puts $summary "Slow corner alone, timing derates removed, so that each arrival is the tree's own delay."
  puts $summary "Routed parasitics: [expr {$plain_names ? {sign-off's SPEF, read with the database's escaped names made plain} : {a SPEF with the database's own names}}],\
    capacitance unit $capacitance_unit pF, resistance as extracted."
  puts $summary ""
  puts $summary "Clock nets: [dict size $estimate_nets] estimated, [dict size $routed] routed,\
    [expr {[dict size $routed] - [llength $only_routed]}] matched by name."
  puts $summary "Only routed: [expr {[llength $only_routed] ? [join $only_routed {, }] : {none}}]."
  puts $summary "Only estimated: [expr {[llength $only_estimate] ? [join $only_estimate {, }] : {none}}]."
  puts $summary "Changed between the databases: [dict size $changed]."
  dict for {name text} $changed {
    puts $summary "  $name: $text"
  }
  puts $summary "Routed clock nets with antenna diodes: $diode_nets."
  set rules [dict create]
  set tech [ord::get_db_tech]
  lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
  dict for {name net} $clock_net_set {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set text {}
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend text [format "%s width %.2f um spacing %.2f um" [$layer getName] \
          [expr {[$layer_rule getWidth] / $dbu}] [expr {[$layer_rule getSpacing] / $dbu}]]
      }
    }
    dict incr rules [join $text ", "]
  }
  dict for {text count} $rules {
    puts $summary "Non-default rule on $count routed clock nets: $text."
  }
  puts $summary ""
  set arrivals [dict create]
  foreach row $branch_rows {
    lassign $row key root sinks placement_mean global_mean routed_mean routed_min routed_max
    set estimate [dict get $estimate_branches $key]
    foreach basis {placement global routed} {
      if {$basis eq "routed"} {
        set mean $routed_mean
        set bounds [list $routed_min $routed_max]
      } else {
        set mean [dict get $estimate ${basis}_mean_ns]
        set bounds [list [dict get $estimate ${basis}_min_ns] [dict get $estimate ${basis}_max_ns]]
      }
      dict lappend arrivals "$basis means" $mean
      dict lappend arrivals "$basis sinks" {*}$bounds
      if {[lindex $key 0] ne "memory"} {
        dict lappend arrivals "$basis registers" {*}$bounds
      }
    }
  }
  puts $summary [format "%-24s %11s %11s %11s %11s %11s %11s" "" "branch mean" "branch mean" "spread of" \
    "register" "register" "spread over"]
  puts $summary [format "%-24s %11s %11s %11s %11s %11s %11s" timing "min (ns)" "max (ns)" "means (ns)" \
    "min (ns)" "max (ns)" "sinks (ns)"]
  foreach {basis label} {placement "placement estimate" global "global-route estimate" routed "routed, extracted"} {
    set means [dict get $arrivals "$basis means"]
    set registers [dict get $arrivals "$basis registers"]
    set sinks [dict get $arrivals "$basis sinks"]
    set low [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    puts $summary [format "%-24s %11.3f %11.3f %11.3f %11.3f %11.3f %11.3f" $label $low $high [expr {$high - $low}] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]
  }

  # Summarize wire by layer and the capacitance per um of single-layer nets
  set global_total 0.0
  set routed_total 0.0
  set global_layers [dict create]
  set routed_layers [dict create]
  set per_layer [dict create]
  set moved 0
  set long_nets 0
  dict for {name figures} $routed {
    if {![dict exists $estimate_nets $name]} continue
    set estimate [dict get $estimate_nets $name]
    set global_length [dict get $estimate global_length_um]
    set length [dict get $figures length]
    set global_total [expr {$global_total + $global_length}]
    set routed_total [expr {$routed_total + $length}]
    set estimate_layers [dict create]
    foreach part [split [dict get $estimate global_layers] " "] {
      if {[regexp {^(\S+):(\S+)$} $part -> layer value]} {
        dict set estimate_layers $layer $value
        dict set global_layers $layer [expr {[lookup $global_layers $layer 0.0] + $value}]
      }
    }
    dict for {layer value} [dict get $figures layers] {
      dict set routed_layers $layer [expr {[lookup $routed_layers $layer 0.0] + $value}]
    }
    if {$length >= 300.0 && $global_length > 0} {
      incr long_nets
      set share [expr {[lookup [dict get $figures layers] Metal5 0.0] / $length}]
      set global_share [expr {[lookup $estimate_layers Metal5 0.0] / $global_length}]
      if {abs($share - $global_share) > 0.2} {
        incr moved
      }
    }
    if {$length < 100.0} continue
    dict for {layer value} [dict get $figures layers] {
      if {$value < 0.8 * $length} continue
      set kind "$layer [expr {[dict get $figures ndr] eq {-} ? {default rule} : {non-default rule}}]"
      lassign [lookup $per_layer $kind {0 0.0 0.0 0.0 0.0}] count routed_cap routed_length global_cap global_sum
      dict set per_layer $kind [list [incr count] [expr {$routed_cap + [figure $figures wire_cap]}] \
        [expr {$routed_length + $length}] [expr {$global_cap + [figure $estimate global_wire_cap_ff]}] \
        [expr {$global_sum + $global_length}]]
    }
  }
  puts $summary ""
  puts $summary [format "Clock wire of the matched nets: %.1f mm in the global route, %.1f mm routed." \
    [expr {$global_total / 1e3}] [expr {$routed_total / 1e3}]]
  puts $summary [format "%-10s %12s %12s" layer "global (mm)" "routed (mm)"]
  foreach layer [lsort [dict keys [dict merge $global_layers $routed_layers]]] {
    puts $summary [format "%-10s %12.1f %12.1f" $layer [expr {[lookup $global_layers $layer 0.0] / 1e3}] \
      [expr {[lookup $routed_layers $layer 0.0] / 1e3}]]
  }
  puts $summary "Layer assignment: $moved of $long_nets nets of 300 um or more changed their Metal5 share by more\
    than 20 points from the global route."
  puts $summary ""
  puts $summary "Wire capacitance per um of nets of 100 um or more with 80% of their wire on one layer:"
  puts $summary [format "%-30s %5s %14s %14s" "layer and rule" nets "global fF/um" "routed fF/um"]
  foreach kind [lsort [dict keys $per_layer]] {
    lassign [dict get $per_layer $kind] count routed_cap routed_length global_cap global_sum
    puts $summary [format "%-30s %5d %14.3f %14.3f" $kind $count [expr {$global_cap / $global_sum}] \
      [expr {$routed_cap / $routed_length}]]
  }

  # Group the nets whose stage changed by 10 ps or more by cause
  puts $summary ""
  puts $summary "Nets whose stage (driver delay and wire delay to the latest load) changed by 10 ps or more,"
  puts $summary "by likely cause. Sums are of the stage changes, routed minus estimate."
  puts $summary [format "%-34s %5s %16s %16s  %s" cause nets "from placement" "from global" "largest change"]
  puts $summary [format "%-34s %5s %16s %16s" "" "" "(ps)" "(ps)"]
  foreach cause [lsort [dict keys $causes]] {
    set nets [dict get $causes $cause]
    set sum_placement 0.0
    set sum_global 0.0
    foreach entry $nets {
      set sum_placement [expr {$sum_placement + [lindex $entry 1]}]
      set sum_global [expr {$sum_global + [lindex $entry 2]}]
    }
    set largest [lindex [lsort -real -decreasing -index 3 [lmap entry $nets {
      list {*}$entry [expr {max(abs([lindex $entry 1]), abs([lindex $entry 2]))}]
    }]] 0]
    puts $summary [format "%-34s %5d %16.1f %16.1f  %s (%+.1f, %+.1f)" $cause [llength $nets] $sum_placement \
      $sum_global [lindex $largest 0] [lindex $largest 1] [lindex $largest 2]]
  }

  # List the nets with the largest changes
  foreach {title index} {"wire beyond the pins' box (um)" 12 "stage change from placement (ps)" 33
      "stage change from global route (ps)" 34} {
    puts $summary ""
    puts $summary "Ten largest by $title:"
    puts $summary [format "%-44s %6s %9s %9s %9s %9s %9s %9s  %s" net fanout "pin span" "beyond" global routed \
      "from plc" "from grt" "routed layers, cause"]
    set compared {}
    foreach row $net_rows {
      if {[lindex $row $index] ne "-"} {
        lappend compared $row
      }
    }
    set ranked [lsort -real -decreasing -index $index $compared]
    foreach row [lrange $ranked 0 9] {
      puts $summary [format "%-44s %6s %9s %9s %9s %9s %9s %9s  %s, %s" [lindex $row 0] [lindex $row 4] [lindex $row 6] \
        [lindex $row 12] [lindex $row 7] [lindex $row 8] [lindex $row 33] [lindex $row 34] [lindex $row 15] \
        [lindex $row 35]]
    }
  }

  # List the branches that moved most against the others
  set count [dict size $branch_growth]
  set mean_placement [expr {[tcl::mathop::+ {*}[lmap values [dict values $branch_growth] {lindex $values 0}]] / $count}]
  set mean_global [expr {[tcl::mathop::+ {*}[lmap values [dict values $branch_growth] {lindex $values 1}]] / $count}]
  set within {0 0 0 0}
  foreach values [dict values $branch_growth] {
    lassign $values versus_placement versus_global
    set checks [list [expr {abs($versus_placement) <= 50.0}] [expr {abs($versus_global) <= 50.0}] \
      [expr {abs($versus_placement - $mean_placement) <= 50.0}] [expr {abs($versus_global - $mean_global) <= 50.0}]]
    set within [lmap total $within check $checks {expr {$total + $check}}]
  }
  puts $summary ""
  puts $summary [format "Branches moved by %+.1f ps on average from the placement estimate and by %+.1f ps from the\
    global-route estimate." $mean_placement $mean_global]
  puts $summary [format "Branch means within 50 ps of the estimate: %d of %d from placement, %d from global route;\
    after the average move: %d and %d." [lindex $within 0] $count [lindex $within 1] [lindex $within 2] \
    [lindex $within 3]]

  # Find where the branches' paths part, and how far the shared stages moved
  set paths [dict values $branch_paths]
  set shared 0
  while {[llength [lsort -unique [lmap path $paths {lindex $path $shared}]]] == 1 && [lindex $paths 0 $shared] ne ""} {
    incr shared
  }
  set parting [lsort -unique [lmap path $paths {lindex $path $shared}]]
  puts $summary "All branches share their first $shared stages. Arrival changes where the paths part:"
  foreach pin [concat [lindex $paths 0 [expr {$shared - 1}]] $parting] {
    if {$pin eq "" || ![dict exists $estimate_pins $pin]} continue
    set routed_arrival [lindex [dict get $routed_pins $pin] 0]
    puts $summary [format "  %-40s placement %.3f, global route %.3f, routed %.3f ns (%+.1f and %+.1f ps)" $pin \
      [dict get $estimate_pins $pin placement_arrival_ns] [dict get $estimate_pins $pin global_arrival_ns] \
      $routed_arrival [expr {1e3 * ($routed_arrival - [dict get $estimate_pins $pin placement_arrival_ns])}] \
      [expr {1e3 * ($routed_arrival - [dict get $estimate_pins $pin global_arrival_ns])}]]
  }
  puts $summary "Branches that moved most against that average, with the stage above their root that moved most"
  puts $summary "the same way from the placement estimate, among the stages that at most half of the branches share:"
  puts $summary [format "%-64s %5s %8s %8s %8s  %s" branch sinks routed "vs plc" "vs grt" "stage"]
  set ranked [lsort -real -decreasing -index 1 [lmap {key values} $branch_growth {
    list $key [expr {[lindex $values 0] - $mean_placement}]
  }]]
  foreach entry [concat [lrange $ranked 0 9] [lrange $ranked end-4 end]] {
    set key [lindex $entry 0]
    lassign [dict get $branch_growth $key] versus_placement versus_global later later_growth earlier earlier_growth
    lassign [dict get $routed_branches $key] sinks routed_mean
    if {$versus_placement >= $mean_placement} {
      set stage $later
      set stage_growth $later_growth
    } else {
      set stage $earlier
      set stage_growth $earlier_growth
    }
    puts $summary [format "%-64s %5d %8.3f %+8.1f %+8.1f  %s %+.1f ps" $key $sinks $routed_mean \
      [expr {$versus_placement - $mean_placement}] [expr {$versus_global - $mean_global}] $stage $stage_growth]
  }
  close $summary
  puts "clock estimate: summary in $summary_path"

  # Keep the routed arrivals for tracing
  set rows {}
  dict for {pin values} $routed_pins {
    lappend rows [list $pin {*}$values]
  }
  write_table $output_dir/routed_pins.tsv {pin routed_arrival_ns routed_slew_ps} $rows
  puts "clock estimate: routed step done"
}
