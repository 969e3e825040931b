# Clock power breakdown of runs/clock_forms.rst, kept as it was run: on run
# Z1's final database with its typical-corner SPEF and no workload activity,
# the SRAM input pins and the delay cells ahead of them, and the clock
# buffers by role (driving a register, memory or clock gate, or not) and
# master, with their power at the typical corner. Not part of the flow. Run
# from the project's root as
#   openroad -no_init -exit runs/attempts_2_0/clock_power.tcl
source flow/config.tcl
source flow/session.tcl
dict set corner_libs typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${single_port}_typ_1p20V_25C.lib $sram_dir/lib/${two_port}_typ_1p20V_25C.lib]
read_db build/witham_bts/final/witham_bts.odb
read_corners typical
read_sdc $func_sdc
read_spef -corner typical build/witham_bts/final/parasitics/nominal.spef
set block [ord::get_db_block]
# 1. SRAM input pins and the hold cells in their fan-in chain
set pins 0; set withcells 0; set cells_total 0; set hist [dict create]; set srcfan [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal]} continue
    set mname [[$it getMTerm] getName]
    if {[string match *CLK* $mname]} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    incr pins
    set n 0; set cur $net; set chain {}
    while {1} {
      set drv ""
      foreach d [$cur getITerms] { if {[$d isOutputSignal]} { set drv $d } }
      if {$drv eq ""} break
      set di [$drv getInst]; set dm [[$di getMaster] getName]
      if {[string match sg13g2_dlygate* $dm] || [string match hold* [$di getName]] } {
        incr n; lappend chain $dm
        foreach i2 [$di getITerms] { if {[$i2 isInputSignal]} { set cur [$i2 getNet] } }
        continue
      }
      break
    }
    dict incr hist $n
    incr cells_total $n
    set key "[$inst getName]/$mname"
  }
}
puts "SRAM input pins $pins, hold cells on their chains $cells_total, histogram of cells per pin: $hist"
# 2. Clock buffers: leaf or not, master, power
set clkbufs {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match sg13g2_buf* $m]} continue
  set out ""
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
  if {$out eq "NULL" || $out eq ""} continue
  if {[$out getSigType] ne "CLOCK"} continue
  lappend clkbufs $inst
}
puts "clock buffers [llength $clkbufs]"
set stats [dict create]
foreach inst $clkbufs {
  set m [[$inst getMaster] getName]
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
  set leaf 0; set loads 0
  foreach it [$out getITerms] {
    if {![$it isInputSignal]} continue
    incr loads
    if {[[[$it getInst] getMaster] isSequential] || [[[$it getInst] getMaster] isBlock] || [string match *lgcp* [[[$it getInst] getMaster] getName]]} { set leaf 1 }
  }
  set role [expr {$leaf ? "leaf" : "inner"}]
  dict lappend stats "$role $m" [get_full_name [sta::find_instance [$inst getName]]]
}
dict for {k v} $stats { puts "$k: [llength $v]" }
dict for {k v} $stats {
  set cells [get_cells $v]
  utl::redirectStringBegin
  report_power -instances $cells -corner typical -digits 6
  set txt [utl::redirectStringEnd]
  set tot 0.0
  foreach line [split $txt \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} { set tot [expr {$tot + [lindex $line 3]}] }
  }
  puts [format "power %-28s %8.3f mW (%d cells)" $k [expr {$tot*1e3}] [llength $v]]
}
report_power -corner typical -digits 4
