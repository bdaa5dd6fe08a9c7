source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/spare_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
file mkdir $results_dir

# the released layout, timed with its sign-off parasitics
load_layout $spare_start
propagate_clocks
read_spef $spare_spef
report_layout_timing "spare: 3.0"
set block [ord::get_db_block]
set db [ord::get_db]

# room for the new cells, and every start cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set listing [open $results_dir/spare_locked.txt w]
puts $listing [join $locked \n]
close $listing
puts "spare: [llength [$block getInsts]] cells without fillers, [llength $locked] locked"
save_stage spare_1_open

global_route -start_incremental

proc read_plan {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] != "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# the rectangle of a region that holds a point, in um
proc region_box {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    if {[$region getName] ne $name} {
      continue
    }
    foreach box [$region getBoundaries] {
      set box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return $box
      }
    }
  }
  error "spare: no rectangle of region $name holds $x $y"
}

# spare clusters: ties first, then the spares around the cluster's point
set new_cells {}
set spare_count 0
set cluster_tie {}
set slot 0
foreach line [read_plan $spare_plan] {
  lassign $line cluster name master x y region
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "spare: cannot create $name of $master"
  }
  lappend new_cells $inst
  incr spare_count
  if {[string match TIEHI* $master] || [string match TIELO* $master]} {
    set level [expr {[string match TIEHI* $master] ? "hi" : "lo"}]
    set net [odb::dbNet_create $block spare_${cluster}_$level]
    [$inst findITerm [expr {$level == "hi" ? "H" : "L"}]] connect $net
    dict set cluster_tie $cluster $level $net
    set slot 0
  } else {
    set level lo
    foreach pattern $spare_tie_high {
      if {[string match $pattern $master]} {
        set level hi
      }
    }
    foreach iterm [input_pins $inst] {
      $iterm connect [dict get $cluster_tie $cluster $level]
    }
  }
  # a loose block of five columns around the point, which placement makes legal; the block stays inside
  # the region's rectangle, since a cell whose middle lies outside a fence joins no region
  set px [expr {$x + ($slot % 5 - 2) * 0.9}]
  set py [expr {$y + ($slot / 5 - 2) * 0.54}]
  lassign [region_box $region $x $y] left bottom right top
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set px [expr {min(max($px, $left + 0.1), $right - $width - 0.1)}]
  set py [expr {min(max($py, $bottom + 0.3), $top - 0.6)}]
  place_at $inst $px $py
  incr slot
}
puts "spare: $spare_count spare and tie cells in [dict size $cluster_tie] clusters"

# plain instance names, as the chain report writes them
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
proc flop {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "spare: no flop $name"
  }
  return [dict get $by_name $name]
}

# each link continues the scan path that reached the old successor's SI, so the cells of that path
# keep their load, and drives the new SI through a buffer next to the path's last driver
set links {}
foreach line [read_plan $scan_plan] {
  if {[lindex $line 0] == "link"} {
    lassign $line kind from to from_domain to_domain length old_next
    set source [[[flop $old_next] findITerm SI] getNet]
    lappend links [list $from $to $from_domain $to_domain $source]
  }
}
foreach link $links {
  [[flop [lindex $link 1]] findITerm SI] disconnect
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  error "spare: net [$net getName] has no driver"
}

proc cell_place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set scan_cells {}
set crossing_nets {}
set index 0
foreach link $links {
  lassign $link from to from_domain to_domain source
  set target [[flop $to] findITerm SI]
  lassign [driver_place $source] x0 y0
  lassign [cell_place [flop $to]] x1 y1
  set steps [expr {1 + int(hypot($x1 - $x0, $y1 - $y0) / $scan_repeat_um)}]
  set net $source
  for {set step 0} {$step < $steps} {incr step} {
    set name $scan_prefix${index}_$step
    set inst [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $net
    place_at $inst [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    lappend new_cells $inst
    lappend scan_cells $inst
  }
  $target connect $net
  if {$from_domain != $to_domain} {
    lappend crossing_nets [list $index $net $target $from $to $from_domain $to_domain]
  }
  incr index
}
puts "spare: [llength $links] scan links, [llength $scan_cells] link buffers, [llength $crossing_nets] crossings between clock trees"

global_connect
save_stage spare_2_edit

proc legalize_new {} {
  adopt_new_cells
  detailed_placement
  check_placement
}
legalize_new

# delay in front of each crossing's SI until its hold at the fast shift corner clears the margin
estimate_parasitics -placement
set added_delay 0
foreach crossing $crossing_nets {
  lassign $crossing index net target from to from_domain to_domain
  set count 0
  while 1 {
    set pin [get_pins [string map {\\ {}} [[$target getInst] getName]]/SI]
    set path [lindex [find_timing_paths -path_delay min -scenes shift_fast -to $pin -group_path_count 1] 0]
    set slack [get_property $path slack]
    puts [format "spare: crossing %s (%s to %s) hold %.1f ps with %d delay cells" $index $from_domain $to_domain $slack $count]
    if {$slack >= $scan_crossing_margin} {
      break
    }
    if {$count >= $scan_delay_max} {
      error "spare: crossing $index still short of hold after $count delay cells"
    }
    set name ${scan_prefix}${index}_delay$count
    set inst [odb::dbInst_create $block [$db findMaster $scan_delay_cell] $name]
    set current [$target getNet]
    $target disconnect
    [$inst findITerm A] connect $current
    set net [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $net
    $target connect $net
    lassign [cell_place [$target getInst]] x y
    place_at $inst $x [expr {$y + 0.27 * ($count % 2 ? 1 : -1)}]
    lappend new_cells $inst
    lappend scan_cells $inst
    global_connect
    legalize_new
    estimate_parasitics -placement
    incr count
    incr added_delay
  }
}
puts "spare: $added_delay delay cells on the crossings"

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    incr moved
  }
}
puts "spare: $moved start cells unlocked after placement"
save_stage spare_3_placed

# the wires of every start net whose pins changed are taken up and routed again with the new nets
set changed {}
foreach link $links {
  lappend changed [[lindex $link 4] getName]
}
set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "spare: $rerouted start nets unrouted for the new loads"
estimate_parasitics -global_routing
report_layout_timing "spare: global routes"
foreach crossing $crossing_nets {
  lassign $crossing index net target from to
  set pin [get_pins [string map {\\ {}} [[$target getInst] getName]]/SI]
  set path [lindex [find_timing_paths -path_delay min -scenes shift_fast -to $pin -group_path_count 1] 0]
  puts [format "spare: crossing %s hold %.1f ps at the fast shift corner on global routes, from %s" $index \
    [get_property $path slack] $from]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "spare: [expr {[clock seconds] - $start}] s"
save_stage spare_4_grt
