proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# sink pins below a clock net, through the buffers and inverters of the tree
proc clock_sinks {net {stop_at_gates 1}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $inst] || (!$stop_at_gates && [string match ICG* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late arrival of the rising functional clock edge at the slow corner
# the pin's property would give the latest over all scenes, scan_clk in shift included
proc clock_arrival {iterm} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [iterm_name $iterm]]}
  if {![regexp {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock value] || $clock == "scan_clk"} {
    return ""
  }
  return $value
}

proc net_of_output {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the ungated buffer is the one tree cell on the trunk beside the gates
proc ungated_buffer {} {
  global cts_root_mux
  foreach iterm [[net_of_output $cts_root_mux/u_cell] getITerms] {
    if {![$iterm isOutputSignal]} {
      set root [$iterm getInst]
    }
  }
  foreach iterm [[net_of_output [$root getName]] getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "layout: no ungated buffer on the clk_core trunk"
}

# the clk_core branches: the four gates and the ungated buffer, with their sinks
proc core_branches {} {
  global cts_gated_branches
  set ungated [ungated_buffer]
  set branches {}
  foreach gate $cts_gated_branches {
    dict set branches $gate [clock_sinks [net_of_output $gate/u_cell]]
  }
  dict set branches ungated [clock_sinks [net_of_output $ungated]]
  return $branches
}

proc branch_figures {sinks} {
  set arrivals {}
  set macro_arrivals {}
  foreach iterm $sinks {
    set arrival [clock_arrival $iterm]
    if {$arrival == ""} {
      continue
    }
    lappend arrivals $arrival
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_arrivals $arrival
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  if {$count == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set figures [dict create count $count min [lindex $sorted 0] max [lindex $sorted end] mean $mean \
    middle [expr {([lindex $sorted 0] + [lindex $sorted end]) / 2}] unclocked [expr {[llength $sinks] - $count}]]
  if {[llength $macro_arrivals] > 0} {
    set macro_sorted [lsort -real $macro_arrivals]
    dict set figures macro_min [lindex $macro_sorted 0]
    dict set figures macro_max [lindex $macro_sorted end]
  }
  return $figures
}

proc report_clock_tree {title} {
  global cts_gated_branches cts_small_trees
  puts "$title: clk_core tree, late rising arrival at the slow corner (ps)"
  set gate_arrivals {}
  foreach gate $cts_gated_branches {
    set block [ord::get_db_block]
    set arrival [clock_arrival [[$block findInst $gate/u_cell] findITerm CLK]]
    lappend gate_arrivals $arrival
    puts [format "%s: pin to %-12s %6.1f" $title $gate $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  puts [format "%s: pin to gate spread %.1f, limit 20; largest %.1f, limit 160" $title $spread [tcl::mathfunc::max {*}$gate_arrivals]]

  set all_min 1e9
  set all_max -1e9
  dict for {branch sinks} [core_branches] {
    set figures [branch_figures $sinks]
    if {[dict size $figures] == 0} {
      puts "$title: branch $branch has no timed sink"
      continue
    }
    set macros ""
    if {[dict exists $figures macro_min]} {
      set macros [format " macros %.1f to %.1f" [dict get $figures macro_min] [dict get $figures macro_max]]
    }
    puts [format "%s: branch %-12s sinks %5d insertion %6.1f to %6.1f mean %6.1f skew %5.1f%s" $title $branch \
      [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean] \
      [expr {[dict get $figures max] - [dict get $figures min]}] $macros]
    if {[dict get $figures unclocked] > 0} {
      puts "$title: branch $branch has [dict get $figures unclocked] sinks without a clock arrival"
    }
    set all_min [expr {min($all_min, [dict get $figures min])}]
    set all_max [expr {max($all_max, [dict get $figures max])}]
  }
  puts [format "%s: clk_core insertion %.1f to %.1f, limit 350; skew %.1f, limit 80" $title $all_min $all_max [expr {$all_max - $all_min}]]
  foreach mux $cts_small_trees {
    set figures [branch_figures [clock_sinks [net_of_output $mux/u_cell]]]
    puts [format "%s: tree %-12s sinks %5d insertion %6.1f to %6.1f mean %6.1f skew %5.1f" $title $mux \
      [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean] \
      [expr {[dict get $figures max] - [dict get $figures min]}]]
  }
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}

# both corners in func, and both in shift for hold and the scan_en tree, for the stages from the clock tree on
proc load_layout {odb} {
  global slow_libs fast_libs cts_wire_layer layout_threads
  set_thread_count $layout_threads
  foreach lib $fast_libs {
    if {[lsearch $slow_libs $lib] < 0} {
      read_liberty $lib
    }
  }
  load_design $odb 1
  define_scene slow -mode func -liberty $slow_libs
  define_scene fast -mode func -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
  set_wire_rc -clock -layer $cts_wire_layer
}

proc propagate_clocks {} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# cells added by the tree or by repair join the fenced region in which they stand, so legalizing keeps them there
# setup repair can leave inverters and buffers whose loads it moved elsewhere; they serve nothing and go
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_tree_cell $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net != "NULL" \
              && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "layout: $removed unloaded cells removed"
}

proc adopt_new_cells {} {
  global fp_fenced
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[lsearch $fp_fenced [$region getName]] >= 0} {
      lappend fences $region
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $fences {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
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
  puts "layout: $adopted new cells joined their regions"
}

# the tree builder keeps its buffers out of every region, so the fences are taken down while it runs
# and built again, with the new cells that stand inside them, before anything is legalized
proc open_fences {} {
  global fences fp_fenced
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    set name [$region getName]
    if {[lsearch $fp_fenced $name] < 0} {
      continue
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members [lmap inst [$region getRegionInsts] {$inst getName}]
    dict set fences $name [list [$region getRegionType] $boxes $members]
    odb::dbRegion_destroy $region
  }
}

proc close_fences {} {
  global fences
  set block [ord::get_db_block]
  dict for {name fence} $fences {
    lassign $fence type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach member $members {
      $region addInst [$block findInst $member]
    }
  }
  adopt_new_cells
}

# setup at the slow corner and hold at the fast one, and hold in shift at both
proc report_layout_timing {title} {
  foreach {scene delay} {slow max fast min shift_slow min shift_fast min} {
    set wns 0.0
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
      incr count
    }
    puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $title \
      [expr {$delay == "max" ? "setup" : "hold"}] $scene $wns $tns $count]
  }
}

# the regfiles' M4 pins end 24 nm short of their own M4 supply stripes, so a via dropped onto a pin from M5
# puts its M4 enclosure on a stripe; an M5 blockage along the pin edge makes the router enter on M4
proc block_pin_edge_vias {} {
  global route_pin_edge_keepout
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set margin [expr {round($route_pin_edge_keepout * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set clock_pin [$inst findITerm rclk]
    if {$clock_pin == "NULL"} {
      set clock_pin [$inst findITerm clk]
    }
    lassign [$clock_pin getAvgXY] found x y
    set edge [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    lappend blockages [odb::dbObstruction_create $block $layer [expr {$edge - $margin}] [$box yMin] \
      [expr {$edge + $margin}] [$box yMax]]
  }
  return $blockages
}
