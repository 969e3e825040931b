# Hold-cell model of runs/clock_forms.rst, kept as it was run: for every SRAM
# input pin with a finite hold slack at the fast corner, the delay that its
# chain of delay cells gives and the delay it needs for a 0.02 ns margin,
# then the cells of 0.24 ns that it would need if the memory clock came
# earlier by each of several shifts. Not part of the flow. Run from the
# project's root as
#   HM_ODB=build/witham_bts/final/witham_bts.odb HM_SPEF=build/witham_bts/final/parasitics/fast.spef \
#     openroad -no_init -exit runs/attempts_2_0/hold_model.tcl
source flow/config.tcl
source flow/session.tcl
set odb $::env(HM_ODB)
read_db $odb
read_corners fast
read_sdc $func_sdc
read_spef -corner fast $::env(HM_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reqs {}
set nochain 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal]} continue
    set m [[$it getMTerm] getName]
    if {[string match *CLK* $m]} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/$m]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    # chain delay: walk up dlygates
    set cur $net; set chain 0.0; set n 0
    while {1} {
      set d [$cur getFirstOutput]; if {$d eq "NULL"} break
      set di [$d getInst]
      if {![string match sg13g2_dlygate* [[$di getMaster] getName]]} break
      set a_out [get_property [get_pins [$di getName]/X] arrival_min_rise]
      set a_in [get_property [get_pins [$di getName]/A] arrival_min_rise]
      set chain [expr {$chain + $a_out - $a_in}]
      incr n
      set cur [[$di findITerm A] getNet]
    }
    lappend reqs [list [expr {$chain - $slack + 0.02}] $n]
  }
}
puts "pins [llength $reqs]"
foreach s {-0.05 0.0 0.05 0.1 0.15 0.2 0.25 0.3} {
  set cells 0
  foreach r $reqs {
    set need [expr {[lindex $r 0] - $s}]
    if {$need > 0} { incr cells [expr {int(ceil($need / 0.24))}] }
  }
  puts [format "shift %+.2f ns earlier at fast: %d cells" $s $cells]
}
set now 0; foreach r $reqs { incr now [lindex $r 1] }
puts "cells now $now"
