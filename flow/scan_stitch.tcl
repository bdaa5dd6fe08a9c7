source [file dirname [info script]]/common.tcl
load_design $results_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_clock [$block findNet scan_clk]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {inst names} {
  foreach iterm [$inst getITerms] {
    if {[lsearch $names [[$iterm getMTerm] getName]] >= 0} {
      return $iterm
    }
  }
  return NULL
}

# the net behind a chain of buffers, such as the port buffer of scan_clk
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[pin_of [$driver getInst] A] getNet]
  }
  return $net
}

# functional clock port behind a flop: through buffers, inverters and clock gates up to the clock mux,
# whose B1 input carries the functional clock and A1 scan_clk
proc clock_domain {net} {
  global scan_clock
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [pin_of $inst CLK]
    } elseif {[string match AO22* $master] && [source_net [[pin_of $inst A1] getNet]] == $scan_clock} {
      set next [pin_of $inst B1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [pin_of $inst A]
    } else {
      return ""
    }
    if {$next == "NULL" || [$next getNet] == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops and their domains
set flops {}
set left_out {}
set domain_flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend left_out [list [$inst getName] "no scan twin ([$master getName])"]
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of $clock_net]} {
    dict set clock_of $clock_net [clock_domain $clock_net]
  }
  set domain [dict get $clock_of $clock_net]
  if {$domain == ""} {
    lappend left_out [list [$inst getName] "clock not traced to a clock mux"]
    continue
  }
  dict lappend domain_flops $domain $inst
  lappend flops $inst
}

# the second stage of a synchronizer shifts right behind its first stage, so no chain ends on a
# first stage and the first stage's output reaches no other flop
# the scan swap made the flops anew at the top level, so they are found by the synchronizer's path
set synchronizers {}
foreach modinst [$block getModInsts] {
  if {[regexp {^bmrx_(reset_)?sync} [[$modinst getMaster] getName]]} {
    lappend synchronizers [$modinst getHierarchicalName]
  }
}
set follower [dict create]
foreach path $synchronizers {
  set stages [dict create]
  foreach inst $flops {
    if {[string first $path/ [$inst getName]] == 0
        && [regexp {^stage([12])(\\?\[(\d+)\\?\])?[^/]*$} [string range [$inst getName] [string length $path/] end] -> stage - bit]} {
      dict set stages $stage,$bit $inst
    }
  }
  if {[dict size $stages] == 0} {
    error "scan: no stage flops found in the synchronizer $path"
  }
  dict for {key inst} $stages {
    lassign [split $key ,] stage bit
    if {$stage == 1} {
      if {![dict exists $stages 2,$bit]} {
        error "scan: [$inst getName] has no second stage"
      }
      dict set follower $inst [dict get $stages 2,$bit]
    }
  }
}
set riders [dict create]
dict for {first second} $follower {
  dict set riders $second 1
}
puts "scan: [llength $flops] scan flops, [dict size $follower] synchronizer first stages, [llength $left_out] flops left out"

# chains per domain: one each, the rest to the domain with the most flops per chain
set scan_chain_count 8
set chains_of [dict create]
dict for {domain members} $domain_flops {
  dict set chains_of $domain 1
}
for {set spare [expr {$scan_chain_count - [dict size $chains_of]}]} {$spare > 0} {incr spare -1} {
  set busiest ""
  set most 0
  dict for {domain members} $domain_flops {
    set load [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$load > $most} {
      set most $load
      set busiest $domain
    }
  }
  dict incr chains_of $busiest
}
if {$scan_chain_count < [dict size $chains_of]} {
  error "scan: [dict size $chains_of] clock domains for $scan_chain_count chains"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over bands from the north edge, the scan ports' side; inside a band the next flop is
# the nearest of the next few in the band's direction
set scan_band_height 2.16
set scan_window 8
proc serpentine {members} {
  global dbu scan_band_height scan_window riders follower
  set band_height [expr {round($scan_band_height * $dbu)}]
  set bands [dict create]
  foreach inst $members {
    if {[dict exists $riders $inst]} {
      continue
    }
    lassign [centre $inst] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $y $inst]
  }
  set order {}
  set east 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set points [lsort -integer -index 0 [dict get $bands $band]]
    if {!$east} {
      set points [lreverse $points]
    }
    set east [expr {!$east}]
    set current [lindex $points 0]
    set points [lrange $points 1 end]
    while 1 {
      set inst [lindex $current 2]
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
      if {[llength $points] == 0} {
        break
      }
      set best 0
      set best_distance Inf
      set last [expr {min($scan_window, [llength $points]) - 1}]
      for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $points $index] x y
        set distance [expr {abs($x - [lindex $current 0]) + abs($y - [lindex $current 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      set current [lindex $points $best]
      set points [lreplace $points $best $best]
    }
  }
  return $order
}

# equal cuts, moved one flop on where a cut would fall between the stages of a synchronizer
set chains {}
foreach domain [lsort [dict keys $domain_flops]] {
  set order [serpentine [dict get $domain_flops $domain]]
  set count [dict get $chains_of $domain]
  set start 0
  for {set chain 1} {$chain <= $count} {incr chain} {
    set end [expr {round(double($chain) * [llength $order] / $count)}]
    if {$end < [llength $order] && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [list $domain [lrange $order $start [expr {$end - 1}]]]
    set start $end
  }
}

# the largest domain takes the lowest port numbers
set chains [lsort -command {apply {{a b} {
  global domain_flops
  expr {[llength [dict get $domain_flops [lindex $b 0]]] - [llength [dict get $domain_flops [lindex $a 0]]]}
}}} $chains]

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set previous ""
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    if {$previous != ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  # scan_out: the RTL ties it low through a buffer, which takes the chain end instead
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [pin_of [$driver getInst] A]
    $input disconnect
    $input connect $source
  } else {
    if {$driver != "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    lassign [centre $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
  }
  puts [format "scan: chain %d %-9s %5d flops, %8.1f um, from %s to %s" $index $domain [llength $members] \
    [expr {double($wire) / $dbu}] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
foreach entry $left_out {
  puts "scan: left out [lindex $entry 0], [lindex $entry 1]"
}

# tie cells that drove only scan_out
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    puts "scan: removed [$inst getName], which drove nothing once scan_out was stitched"
    odb::dbInst_destroy $inst
  }
}

# repair the new loads and long chain wires, then legalize; buffers join the fence they land in
proc adopt_new_cells {} {
  global block fp_fenced
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] != "NULL" || ![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    foreach region [$block getRegions] {
      if {[lsearch $fp_fenced [$region getName]] < 0} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          incr adopted
          break
        }
      }
      if {[$inst getRegion] != "NULL"} {
        break
      }
    }
  }
  puts "scan: $adopted new cells joined their regions"
}

estimate_parasitics -placement
repair_design
adopt_new_cells
detailed_placement
check_placement

# scan_en tree
set enable_buffers 0
set enable_fanout 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr enable_buffers
        lappend nets [[pin_of $inst Y] getNet]
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $fanout)}]
}
puts "scan: $scan_enable_port tree of $enable_buffers buffers, largest fanout $enable_fanout"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 3_2_stitch
write_verilog $results_dir/3_2_stitch.v
