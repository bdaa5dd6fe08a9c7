source [file dirname [info script]]/common.tcl

read_verilog $netlist
link_design $top
read_sdc $func_sdc
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value {grid 0}} {
  if {$grid == 0} {
    set grid $::fp_grid
  }
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# cell area as it enters placement, plain flops counted at their scan twins' size
set scan_area [dict create]
foreach {plain scan} $scan_flop_map {
  set scan_master [[ord::get_db] findMaster $scan]
  if {$scan_master != "NULL"} {
    dict set scan_area $plain [master_area $scan_master]
  }
}

set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set region_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [expr {[dict exists $scan_area [$master getName]] ? [dict get $scan_area [$master getName]] : [master_area $master]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set region none
  foreach {candidate patterns} $fp_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set region $candidate
        break
      }
    }
    if {$region != "none"} {
      break
    }
  }
  dict set region_of $name $region
  set previous [expr {[dict exists $unit_area $region] ? [dict get $unit_area $region] : 0.0}]
  dict set unit_area $region [expr {$previous + $area}]
}

# outline, fixed since the RTL freeze; derived from the netlist only when no fixed outline is set
if {[llength $fp_frozen_core]} {
  lassign $fp_frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $fp_utilization}]
  set core_width [snap [expr {sqrt($core_area * $fp_aspect)}] [expr {8 * $site_width}]]
  set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
}
set core_llx $fp_core_margin
set core_lly $fp_core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $fp_core_margin}]
set die_height [expr {$core_height + 2 * $fp_core_margin}]
set mean_density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, mean density %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $mean_density]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_script

# replay macros, four columns from the detect region's east edge
set regfiles {}
set cache {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name == $fp_regfile_master} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]\.g_half\\?\[(\d+)\\?\]} [$inst getName] -> slice half]} {
      error "floorplan: cannot read slice and half from [$inst getName]"
    }
    lappend regfiles [list $slice $half $inst]
  } elseif {$master_name == $fp_cache_master} {
    lappend cache $inst
  }
}
if {[llength $regfiles] != 8 || [llength $cache] != 1} {
  error "floorplan: expected 8 $fp_regfile_master and 1 $fp_cache_master, found [llength $regfiles] and [llength $cache]"
}
set regfile_master [[ord::get_db] findMaster $fp_regfile_master]
set regfile_width [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]
set cache_master [[ord::get_db] findMaster $fp_cache_master]
set cache_width [um [$cache_master getWidth]]
set cache_height [um [$cache_master getHeight]]

# a channel is widened until its rows, cut to whole sites, keep the least width that gets taps
proc channel_end {start} {
  global core_llx fp_macro_halo regfile_width fp_channel fp_min_row_width site_width fp_grid
  set end [snap [expr {$start + $regfile_width + $fp_channel}]]
  while 1 {
    set first [expr {ceil(($start + $regfile_width + $fp_macro_halo - $core_llx) / $site_width - 1e-6)}]
    set last [expr {floor(($end - $fp_macro_halo - $core_llx) / $site_width + 1e-6)}]
    if {($last - $first) * $site_width >= $fp_min_row_width + 4 * $site_width} {
      return $end
    }
    set end [expr {$end + $fp_grid}]
  }
}

proc column_positions {detect_width} {
  global core_llx fp_macro_halo regfile_width
  set x [snap [expr {$core_llx + $detect_width + $fp_macro_halo}]]
  set columns [list $x]
  lappend columns [channel_end $x]
  lappend columns [snap [expr {[lindex $columns 1] + $regfile_width}]]
  lappend columns [channel_end [lindex $columns 2]]
  return $columns
}

set output_width [snap [expr {max([dict get $unit_area output] / ($mean_density * $core_height), $fp_output_min_width)}]]
set output_llx [expr {floor(($core_urx - $output_width) / $fp_grid) * $fp_grid}]
set cache_lly [expr {floor(($core_ury - $cache_height) / $fp_grid) * $fp_grid}]
set cache_bottom [expr {$cache_lly - $fp_macro_halo}]

# the gate cluster sits under clk_core, and the band above the macro block holds the ungated logic
# west of it the band belongs to the detect region
lassign $fp_gate_box gate_width gate_height
set gate_llx [snap [expr {($core_llx + $core_urx - $gate_width) / 2}]]
set gate_urx [expr {$gate_llx + $gate_width}]
set control_lly [expr {$core_lly + 2 * $regfile_height + $fp_macro_halo}]

# the detect width balances the detect region against the gain region east of the macros
set detect_width 0
set best_worst 1e9
for {set width [expr {$core_width / 5}]} {$width < $core_width / 2} {set width [expr {$width + $fp_grid}]} {
  set columns [column_positions $width]
  set block_urx [expr {[lindex $columns 3] + $regfile_width}]
  set cache_urx [expr {[snap [expr {$block_urx + $fp_cache_gap}]] + $cache_width}]
  set gain_llx [expr {$block_urx + $fp_macro_halo}]
  set gain_area [expr {($output_llx - $gain_llx) * ($cache_bottom - $core_lly) + max(0.0, $output_llx - $cache_urx - $fp_macro_halo) * ($core_ury - $cache_bottom)}]
  if {$output_llx - $cache_urx < 0 || $gain_area <= 0} {
    break
  }
  set detect_area [expr {$width * $core_height + max(0.0, $gate_llx - [lindex $columns 0] + $fp_macro_halo) * ($core_ury - $control_lly)}]
  set detect_density [expr {[dict get $unit_area detect] / $detect_area}]
  set gain_density [expr {[dict get $unit_area gain] / $gain_area}]
  set worst [expr {max($detect_density, $gain_density)}]
  if {$worst < $best_worst} {
    set best_worst $worst
    set detect_width $width
  }
}
if {$detect_width == 0} {
  error "floorplan: the macro block and the cache do not fit between the detect region and the output strip"
}

set column_x [column_positions $detect_width]
set block_llx [lindex $column_x 0]
set block_urx [expr {[lindex $column_x 3] + $regfile_width}]
set block_ury [expr {$core_lly + 2 * $regfile_height}]
puts [format "floorplan: detect width %.3f um, macro columns at %s um, block %.3f to %.3f um" \
  $detect_width $column_x $block_llx $block_urx]

# facing columns hold the two halves of one slice, so each channel serves two slices
foreach entry $regfiles {
  lassign $entry slice half inst
  set column [expr {2 * ($slice / 2) + $half}]
  set row [expr {$slice % 2}]
  set x [lindex $column_x $column]
  set y [expr {$core_lly + $row * $regfile_height}]
  $inst setOrient [lindex $fp_regfile_orients $column]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# cache macro on the north edge, pins facing the control band
set cache [lindex $cache 0]
set cache_llx [snap [expr {$block_urx + $fp_cache_gap}]]
$cache setOrient $fp_cache_orient
$cache setLocation [expr {round($cache_llx * $dbu)}] [expr {round($cache_lly * $dbu)}]
$cache setPlacementStatus FIRM
set cache_urx [expr {$cache_llx + $cache_width}]

# keep-outs around the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($fp_macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# regions
set gain_llx [expr {$block_urx + $fp_macro_halo}]
if {$output_llx - $gain_llx < $fp_min_row_width || $cache_urx > $output_llx} {
  error "floorplan: no room for the gain region between the macro block and the output strip"
}
set control_urx [expr {$cache_llx - $fp_macro_halo}]
set gate_lly [expr {$core_ury - $gate_height}]

set region_boxes [dict create \
  detect  [list \
            [list $core_llx $core_lly [expr {$block_llx - $fp_macro_halo}] $core_ury] \
            [list [expr {$block_llx - $fp_macro_halo}] $control_lly $gate_llx $core_ury]] \
  replay  [list \
            [list [expr {[lindex $column_x 0] + $regfile_width + $fp_macro_halo}] $core_lly \
                  [expr {[lindex $column_x 1] - $fp_macro_halo}] $block_ury] \
            [list [expr {[lindex $column_x 2] + $regfile_width + $fp_macro_halo}] $core_lly \
                  [expr {[lindex $column_x 3] - $fp_macro_halo}] $block_ury]] \
  control [list \
            [list $gate_llx $control_lly $gate_urx $gate_lly] \
            [list $gate_urx $control_lly $control_urx $core_ury]] \
  gates   [list [list $gate_llx $gate_lly $gate_urx $core_ury]] \
  gain    [list \
            [list $gain_llx $core_lly $output_llx $cache_bottom] \
            [list [expr {$cache_urx + $fp_macro_halo}] $cache_bottom $output_llx $core_ury]] \
  output  [list [list $output_llx $core_lly $core_urx $core_ury]]]

# a routing gap wider than the two keep-outs, between the last replay column and the cache's pin
# edge, opens the control band down to the cache's foot
if {$fp_cache_gap > 2 * $fp_macro_halo && $cache_bottom < $control_lly} {
  dict lappend region_boxes control [list [expr {$block_urx + $fp_macro_halo}] $cache_bottom $control_urx $control_lly]
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

set regions [dict create]
foreach {name patterns} $fp_regions {
  set area 0.0
  foreach box [dict get $region_boxes $name] {
    set area [expr {$area + [box_area $box]}]
  }
  set cells [expr {[dict exists $unit_area $name] ? [dict get $unit_area $name] : 0.0}]
  if {[lsearch $fp_fenced $name] < 0 && [dict exists $unit_area none]} {
    set cells [expr {$cells + [dict get $unit_area none]}]
  }
  set density [expr {$cells / $area}]
  puts [format "floorplan: region %-8s %8.1f um2 of cells in %8.1f um2, density %.3f" $name $cells $area $density]
  if {$density > $fp_region_max_density} {
    error "floorplan: region $name would be at [format %.1f [expr {100 * $density}]]% density"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType [expr {[lsearch $fp_fenced $name] >= 0 ? "EXCLUSIVE" : "SUGGESTED"}]
  foreach box [dict get $region_boxes $name] {
    lassign $box x1 y1 x2 y2
    if {[box_area $box] > 0} {
      odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
  }
  dict set regions $name $region
}

# fenced regions are closed to all other cells, so the control band is left open for the ungated
# logic, the top-level cells and the buffers that repair adds
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $region_of $name] && [lsearch $fp_fenced [dict get $region_of $name]] >= 0} {
    [dict get $regions [dict get $region_of $name]] addInst $inst
  }
}

# rows and taps
tapcell -distance $fp_tap_distance \
  -tapcell_master $fp_tap_master \
  -endcap_master $fp_tap_master \
  -halo_width_x $fp_macro_halo \
  -halo_width_y $fp_macro_halo \
  -row_min_width $fp_min_row_width

# pins
proc place_pin_row {names edge start step} {
  global pin_layer_horizontal pin_layer_vertical die_width die_height pin_track_offset fp_grid
  set position [expr {$pin_track_offset + round(($start - $pin_track_offset) / $fp_grid) * $fp_grid}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $position] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

proc bus_by_phase {bus} {
  set names {}
  for {set phase 0} {$phase < 8} {incr phase} {
    for {set component 0} {$component < 4} {incr component} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$bus\[[expr {64 * $component + 8 * $phase + $bit}]\]"
      }
    }
  }
  return $names
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# west and east buses run from phase 0 at the north end to phase 7 at the south end, centred on the core
proc side_pitch {count} {
  global pin_pitch die_height fp_grid
  return [expr {min($pin_pitch, floor(($die_height - 2 * $pin_pitch) / ($count - 1) / $fp_grid) * $fp_grid)}]
}

set west [concat [list conv_valid] [bus_by_phase conv_data]]
set pitch [side_pitch [llength $west]]
place_pin_row $west west [expr {($core_lly + $core_ury + ([llength $west] - 1) * $pitch) / 2}] -$pitch

set markers {}
foreach pattern {eq_valid eq_burst_start eq_burst_end eq_onset_phase* eq_source_id*} {
  set markers [concat $markers [port_names $pattern]]
}
set east [concat $markers [bus_by_phase eq_data]]
set pitch [side_pitch [llength $east]]
place_pin_row $east east [expr {($core_lly + $core_ury + ([llength $east] - 1) * $pitch) / 2}] -$pitch

# north edge: clocks at the centre, APB to the west, descriptors, resets and scan to the east
set centre [expr {$die_width / 2}]
place_pin_row {clk_core} north $centre 0
place_pin_row {clk_sched pclk} north [expr {$centre - $pin_clock_gap}] -$pin_clock_gap
place_pin_row {scan_clk} north [expr {$centre + $pin_clock_gap}] 0
set apb [lreverse [port_names apb_*]]
place_pin_row $apb north [expr {$centre - 3 * $pin_clock_gap}] -$pin_pitch
set east_of_clocks [concat [port_names sd_*] [port_names rst_*] [list scan_mode scan_en] [port_names scan_in*] [port_names scan_out*]]
place_pin_row $east_of_clocks north [expr {$centre + 2 * $pin_clock_gap}] $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a planned place: $unplaced"
}

save_stage 1_floorplan
