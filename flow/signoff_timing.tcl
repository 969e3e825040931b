# Timing as sign-off sees it

# Sign-off's corners by the flow's names
set signoff_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]

# Sign-off's capacitance scale by corner. Sign-off extracts with the flow's
# rules but scales only capacitance, by 1.12 and 0.88, where the flow's
# extract_corners scales resistance and capacitance by 1.11 and 0.89.
set signoff_capacitance [dict create slow 1.12 fast 0.88]

# Rename each instance and net whose name holds an escaped slash to the plain
# form, and return the objects with their old names. Sign-off's copy of the
# layout is renamed so, and its SPEF names the clock nets under the gates in
# that form.
proc plain_slash_names {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
    foreach object $objects {
      set name [$object getName]
      if {![regsub -all {\\/} $name / plain]} continue
      if {[$block find$kind $plain] ne "NULL"} {
        error "signoff timing: $name and $plain would share a name"
      }
      $object rename $plain
      lappend renamed $object $name
    }
  }
  return $renamed
}

# Fail on a routed net that a corner's parasitics left bare
proc check_annotation {corner} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -name $corner -report_unannotated} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "signoff timing: $corner: cannot read report_parasitic_annotation"
  }
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [[[ord::get_db_block] findBTerm [get_full_name [get_ports $name]]] getNet]
    } else {
      error "signoff timing: $corner: cannot find the unannotated driver $name"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      if {$bare < 10} {
        puts "signoff timing: $corner: no parasitics on routed net [$net getName]"
      }
      incr bare
    }
  }
  if {$bare} {
    error "signoff timing: $corner: routed nets without parasitics: $bare"
  }
  puts "signoff timing: $corner: every routed net annotated, $count unrouted drivers bare"
}

# Read each corner's SPEF, renaming around the read where its names are plain
proc read_corner_spefs {} {
  set renamed [expr {$::signoff_plain_names ? [plain_slash_names] : {}}]
  set failed [catch {
    dict for {corner file} $::signoff_spef_files {
      if {![file readable $file]} {
        error "signoff timing: cannot read $file"
      }
      set divider [lindex [exec grep -m 1 {^\*DIVIDER} $file] 1]
      sta::set_path_divider $divider
      read_spef -corner $corner $file
      sta::set_path_divider /
      puts "signoff timing: $corner: read $file"
    }
  } message]
  sta::set_path_divider /
  foreach {object name} $renamed {
    $object rename $name
  }
  if {$failed} {
    error $message
  }
  dict for {corner file} $::signoff_spef_files {
    check_annotation $corner
  }
}

# Read sign-off's parasitics of each corner from a sign-off run folder. They
# fit only the database that sign-off extracted, so a net that an ECO added
# or rerouted fails the annotation check.
proc read_signoff_parasitics {run_dir {corners {slow fast}}} {
  set ::signoff_spef_files [dict create]
  foreach corner $corners {
    dict set ::signoff_spef_files $corner $run_dir/parasitics/[dict get $::signoff_corners $corner].spef
  }
  set ::signoff_plain_names 1
  read_corner_spefs
}

# Extract the routed wires and write each corner as sign-off scales it. The
# corner files differ from the nominal one only in their capacitance unit.
# Write the database first, because extraction drops the router's patches.
proc extract_signoff_corners {folder {corners {slow fast}}} {
  file mkdir $folder
  if {![info exists ::signoff_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::signoff_process_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $folder/nominal.spef
  set channel [open $folder/nominal.spef]
  set text [read $channel]
  close $channel
  set ::signoff_spef_files [dict create]
  foreach corner $corners {
    set unit "*C_UNIT [dict get $::signoff_capacitance $corner] PF"
    if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled]} {
      error "signoff timing: no capacitance unit of 1 PF in $folder/nominal.spef"
    }
    set channel [open $folder/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    dict set ::signoff_spef_files $corner $folder/$corner.spef
  }
  set ::signoff_plain_names 0
  read_corner_spefs
}

# Read the functional constraints again on the extracted wires. The SDC
# picks the register nearest the mean clock arrival at the moment it is
# read, and the flow's stages read it before extraction, where on S10's
# database it picked a register that made every port path 0.11 ns too good.
# A port load that is set again after an arrival was measured is timed
# wrongly until the parasitics are read again, so they are read once more.
proc read_port_budgets {} {
  if {![info exists ::signoff_spef_files]} {
    error "signoff timing: read or extract the parasitics before the port budgets"
  }
  array unset ::clock_arrival::chosen
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set chosen [array names ::clock_arrival::chosen]
  if {[llength $chosen] != 1} {
    error "signoff timing: the constraints named [llength $chosen] reference registers"
  }
  read_corner_spefs
  dict for {corner file} $::signoff_spef_files {
    puts [format "signoff timing: %s: mean clock arrival %.4f ns" $corner [mean_clock_arrival clk $corner]]
  }
  set reference [lindex $chosen 0]
  puts "signoff timing: port budgets count from [string range $reference [string first , $reference]+1 end]"
}

# Time as sign-off: its parasitics from a run folder, then the port budgets
proc read_signoff_timing {run_dir {corners {slow fast}}} {
  read_signoff_parasitics $run_dir $corners
  read_port_budgets
}
