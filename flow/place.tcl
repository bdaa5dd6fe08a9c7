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

set start [clock seconds]
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "place: global placement took [expr {[clock seconds] - $start}] s"
report_region_density "global placement"

estimate_parasitics -placement
repair_design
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
