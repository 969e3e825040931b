# Witham-BTS scan chains

# Collect the scan flops with their placed centres
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set chain_count [llength [get_ports {scan_in[*]}]]
puts "stitch: $flop_count scan flops into $chain_count chains"

# Keep each synchronizer's stages together and in order, so that a first
# stage feeds its second stage and nothing else
proc synchronizer_next {inst} {
  set net [[$inst findITerm Q] getNet]
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {$other ne $inst && [string match $::synchronizer_stages [$other getName]]
        && [[$load getMTerm] getName] eq "D"} {
      return $other
    }
  }
  return ""
}

# Cut the die into one horizontal band a chain, each with the same number of
# flops to within one, and run each chain east along the lower half of its
# band and back west along the upper half, so that both ends lie at the west edge
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $outward $inward] {
    lappend order [lindex $entry 0]
  }
  lappend chains $order
}

# Move each synchronizer's later stage right behind its earlier one
set ordered {}
foreach order $chains {
  set kept {}
  foreach inst $order {
    if {[string match $synchronizer_stages [$inst getName]]} {
      set later 0
      foreach other $order {
        if {[synchronizer_next $other] eq $inst} {
          set later 1
        }
      }
      if {$later} continue
    }
    lappend kept $inst
    for {set next [synchronizer_next $inst]} {$next ne ""} {set next [synchronizer_next $next]} {
      lappend kept $next
    }
  }
  lappend ordered $kept
}
set chains $ordered
set sizes [lmap order $chains {llength $order}]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  error "chains are not balanced: $sizes"
}

# Drive every scan enable from scan_en
set enable [[$block findBTerm scan_en] getNet]
foreach entry $flops {
  [[lindex $entry 0] findITerm SCE] connect $enable
}

# Link each chain from scan_in through Q to SCD and on to scan_out
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set last [lindex $order end]
  if {[string match $synchronizer_stages [$last getName]] && [synchronizer_next $last] ne ""} {
    error "chain $chain ends on a synchronizer's first stage"
  }

  # Move scan_out from its tie cell to the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  foreach driver [$tied getITerms] {
    set cell [$driver getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "stitch: chain $chain, [llength $order] flops, ends at [$last getName]"
  incr chain
}
