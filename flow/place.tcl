source [file dirname [info script]]/common.tcl
load_design $results_dir/2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area inside each region's boxes, keep-outs taken off
proc report_region_density {title} {
  global block dbu
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    set area 0.0
    set cells 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      foreach keepout $keepouts {
        set dx [expr {min([$box xMax], [$keepout xMax]) - max([$box xMin], [$keepout xMin])}]
        set dy [expr {min([$box yMax], [$keepout yMax]) - max([$box yMin], [$keepout yMin])}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area - double($dx) * $dy}]
        }
      }
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
          continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
      }
    }
    puts [format "%s: region %-8s cells %8.1f um2 in %8.1f um2, density %5.1f%%" $title [$region getName] \
      [expr {$cells / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] [expr {100 * $cells / $area}]]
  }
}

# buffers from repair join the fenced region in which they land, so legalizing keeps them there
proc adopt_new_cells {} {
  global block fp_fenced
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] != "NULL" || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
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
  puts "place: $adopted new cells joined their regions"
}

# buffers at the ports, and one for scan_en, which buffer_ports leaves out since func holds it constant
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_clk is no clock in func, so repair would size its port buffer as data
# the buffer is made a clock buffer and kept out of repair
set scan_clock_net [[$block findBTerm $scan_clock_port] getNet]
foreach iterm [$scan_clock_net getITerms] {
  set inst [$iterm getInst]
  if {![dict exists $existing [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_pad_buffer]
    set_dont_touch [get_cells [$inst getName]]
  }
}
insert_buffer -net [[[$block findBTerm $scan_enable_port] getNet] getName] -buffer_cell $scan_enable_buffer \
  -buffer_name ${scan_enable_port}_port -net_name ${scan_enable_port}_tree

# a port buffer joins the fence of the cell that drives it, or of all the cells that it drives, so that
# it is placed beside them
set buffered_ports 0
set fenced_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  incr buffered_ports
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set regions [dict create]
  if {[llength [$input_net getBTerms]] > 0} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] != $inst} {
        set region [[$iterm getInst] getRegion]
        dict incr regions [expr {$region == "NULL" ? "" : [$region getName]}]
      }
    }
  } else {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getRegion] != "NULL"} {
        dict incr regions [[[$iterm getInst] getRegion] getName]
      }
    }
  }
  set region [lindex [dict keys $regions] 0]
  if {[dict size $regions] == 1 && [lsearch $fp_fenced $region] >= 0} {
    [$block findRegion $region] addInst $inst
    incr fenced_buffers
  }
}
puts "place: $buffered_ports port buffers, $fenced_buffers of them in the fence of their cells"

set start [clock seconds]
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "place: global placement took [expr {[clock seconds] - $start}] s"
report_region_density "global placement"

# the scan_en tree is built here too, although func holds it constant
estimate_parasitics -placement
repair_design -case_ports
adopt_new_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup
adopt_new_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "place: worst setup slack %.1f ps at the slow corner in func mode, target %.1f ps, %s" \
  $worst $place_target_wns [expr {$worst >= $place_target_wns ? "met" : "missed"}]]
report_design_area
report_region_density "placed"
check_routability -allow_congestion -report_file $results_dir/3_place_congestion.rpt
puts "place: [expr {[clock seconds] - $start}] s in all"

save_stage 3_place
