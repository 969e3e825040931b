# Witham-BTS netlist, parasitics and constraints in OpenROAD

source flow/config.tcl
source flow/session.tcl
set views $::env(VIEWS)

# Append a result row and show it
proc record {name measured limit pass} {
  set result [expr {$pass ? "pass" : "FAIL"}]
  set channel [open $::env(CHECK_ROWS) a]
  puts $channel [join [list $name $measured $limit $result] \t]
  close $channel
  puts "views: $name: $measured ($limit) $result"
}

# Run a command and return what it wrote, the tool's messages included
proc capture {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# Link the netlist against the kit's cells and the memories' abstracts
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
dict set corner_libs typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${single_port}_typ_1p20V_25C.lib \
  $sram_dir/lib/${two_port}_typ_1p20V_25C.lib]
read_corners {slow typical fast}
set text [capture {
  read_verilog $views/witham_bts.v
  link_design witham_bts
}]
set block [ord::get_db_block]
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
record "netlist link in OpenROAD" "[llength [$block getInsts]] instances of [llength $masters] cells, $warnings warnings" \
  "kit cells and memory LEFs" [expr {[llength [$block getInsts]] > 0 && $warnings == 0}]

# Annotate each corner's parasitics. A net that only has a driver, such as an
# unused memory output, has no wire and so nothing to annotate.
foreach corner {slow typical fast} {
  set text [capture {
    read_spef -name $corner -corner $corner $views/witham_bts_$corner.spef
    report_parasitic_annotation -name $corner -report_unannotated
  }]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text \
      -> unannotated drivers partial]} {
    error "views: cannot read the annotation report for $corner:\n$text"
  }
  set loaded {}
  set unloaded 0
  foreach name [split [string trim $drivers] \n] {
    set name [string map {\\/ /} [string trim $name]]
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      lappend loaded $name
    } elseif {[llength [get_pins -of_objects [get_nets -of_objects $pins]]] > 1} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] + $unloaded != $unannotated} {
    error "views: read [expr {[llength $loaded] + $unloaded}] of $unannotated unannotated drivers at $corner"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  record "SPEF annotation, $corner" \
    "[llength $loaded] loaded nets without parasitics, $partial partly, $unloaded unloaded drivers, $warnings warnings" \
    "every loaded net" [expr {[llength $loaded] == 0 && $partial == 0 && $warnings == 0}]
}

# Read each standalone constraints file
foreach corner {slow typical fast} {
  foreach mode {func shift} {
    set sdc $views/witham_bts_${mode}_$corner.sdc
    set text [capture {
      read_sdc $sdc
    }]
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
    set clocks [llength [all_clocks]]
    record "constraints in OpenROAD, $mode $corner" "$warnings warnings, $clocks clock" "no warning" \
      [expr {$warnings == 0 && $clocks == 1}]
  }
}
