source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
load_layout $cts_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# a cell put by hand goes to the nearest site of the row at y, in that row's orientation
proc place_by_hand {inst x y} {
  global block
  set master [$inst getMaster]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_dbu $y] < [$box yMin] || [to_dbu $y] >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set llx [expr {[to_dbu $x] - [$master getWidth] / 2}]
    set llx [expr {[$box xMin] + round(double($llx - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $llx [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "cts: no row at y = $y um for [$inst getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# gate cluster under the clk_core pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set top_row [expr {[$core yMax] / double($dbu) - $row_height / 2}]
set gates_region [$block findRegion gates]

set root_mux [$block findInst $cts_root_mux/u_cell]
place_by_hand $root_mux $centre $top_row

# root buffer right under the mux, on the mux's whole load
set trunk_net [output_net $root_mux]
set root_buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $cts_root_buffer \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set root_buffer [$block findInst [get_full_name $root_buffer]]
place_by_hand $root_buffer $centre [expr {$top_row - $row_height}]
set trunk_net [output_net $root_buffer]

# the ungated branch gets its own buffer at the tap, so the trunk ends on five equal loads
set ungated_loads {}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match u_cg_* [[$iterm getInst] getName]]} {
    lappend ungated_loads [iterm_name $iterm]
  }
}
set ungated_buffer [insert_buffer -load_pins $ungated_loads -buffer_cell $cts_root_buffer \
  -buffer_name clk_core_ungated -net_name clk_core_ungated]
set ungated_buffer [$block findInst [get_full_name $ungated_buffer]]
set cts_ungated_buffer [$ungated_buffer getName]

# the four gates in two mirrored pairs about the tap, with the ungated buffer below them
set tap_row [expr {$top_row - 3 * $row_height}]
foreach gate $cts_gated_branches side {-1 1 -1 1} level {0 0 1 1} {
  set inst [$block findInst $gate/u_cell]
  set half [expr {[[$inst getMaster] getWidth] / 2.0 / $dbu}]
  place_by_hand $inst [expr {$centre + $side * ($half + $site_width)}] [expr {$tap_row - $level * $row_height}]
}
place_by_hand $ungated_buffer $centre [expr {$tap_row - 2 * $row_height}]
foreach inst [list $root_buffer $ungated_buffer] {
  $gates_region addInst $inst
}
detailed_placement

# the macros' clock pins leave the tree builder, which would give them a tree of their own,
# and join the leaf nets of their neighbouring registers afterwards
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $cts_macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held out of the tree"

# one tree below each gate, the ungated buffer and the two small clock muxes
set tree_nets {}
foreach gate $cts_gated_branches {
  lappend tree_nets [[output_net [$block findInst $gate/u_cell]] getName]
}
lappend tree_nets [[output_net $ungated_buffer] getName]
foreach mux $cts_small_trees {
  lappend tree_nets [[output_net [$block findInst $mux/u_cell]] getName]
}
open_fences
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_subtree_skew
puts "cts: trees built after [expr {[clock seconds] - $start}] s"

# each macro gets a leaf buffer of its own beside the nearest register's leaf buffer, on the same parent net,
# since a macro clock pin loads as much as forty register pins
set macro_buffers {}
set macro_buffer_regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach entry $macro_clock_pins {
    if {[[lindex $entry 0] getInst] == $inst} {
      lassign $entry iterm branch_net
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach sink [clock_sinks [$block findNet $branch_net]] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sink
    }
  }
  foreach iterm [[$nearest getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set parent [[$leaf findITerm A] getNet]
  set name clk_macro_buffer_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_buffer] $name]
  set net [odb::dbNet_create $block clk_macro_[llength $macro_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  lappend macro_buffer_regions $name [[$nearest getInst] getRegion]
  lappend macro_buffers $name
  puts [format "cts: %s clocks %s beside %s, whose nearest register is %.1f um away" $name [$inst getName] \
    [$leaf getName] [expr {$best / double($dbu)}]]
}
global_connect
close_fences
set gates_region [$block findRegion gates]
foreach {name region} $macro_buffer_regions {
  if {$region != "NULL"} {
    [$block findRegion [$region getName]] addInst [$block findInst $name]
  }
}
detailed_placement

# each macro buffer takes the size that brings its macro closest to the registers of its parent
propagate_clocks
set errors {}
foreach size $cts_macro_buffer_sizes {
  foreach name $macro_buffers {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  foreach name $macro_buffers {
    set buffer [$block findInst $name]
    set macro_arrival [clock_arrival [lindex [clock_sinks [output_net $buffer]] 0]]
    set parent [[$buffer findITerm A] getNet]
    set register_arrivals {}
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && $inst != $buffer && [is_tree_cell $inst]} {
        foreach sink [clock_sinks [output_net $inst]] {
          lappend register_arrivals [clock_arrival $sink]
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    dict set errors $name $size [expr {abs($macro_arrival - $mean)}]
  }
}
foreach name $macro_buffers {
  set best [lindex [lsort -stride 2 -index 1 -real [dict get $errors $name]] 0]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $best]
  puts [format "cts: %s is %s, %.1f ps from its registers" $name $best [dict get $errors $name $best]]
}
detailed_placement

propagate_clocks
estimate_parasitics -placement
report_clock_tree "cts: built"

# padding below the gates and the ungated buffer, so that every branch's middle arrival meets the latest
proc branch_middles {} {
  set middles {}
  dict for {branch sinks} [core_branches] {
    dict set middles $branch [dict get [branch_figures $sinks] middle]
  }
  return $middles
}

proc branch_driver {branch} {
  return [expr {$branch == "ungated" ? [ungated_buffer] : "$branch/u_cell"}]
}

proc add_pads {branch count} {
  global block cts_pad_buffer gates_region dbu
  set driver [$block findInst [branch_driver $branch]]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [output_net $driver]
    set pad [insert_buffer -net [$net getName] -buffer_cell $cts_pad_buffer -buffer_name clk_pad_[string map {u_cg_ ""} $branch] \
      -net_name clk_pad_[string map {u_cg_ ""} $branch] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set pad [$block findInst [get_full_name $pad]]
    $gates_region addInst $pad
    lappend ::pad_cells [$pad getName]
  }
}

# one pad at a time, while a branch lacks more than half of what its last pad gave
set pad_cells {}
set steps {}
set target [tcl::mathfunc::max {*}[dict values [branch_middles]]]
for {set round 0} {$round < $cts_pad_rounds} {incr round} {
  set middles [branch_middles]
  set padded 0
  dict for {branch middle} $middles {
    set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : 2 * $cts_pad_tolerance}]
    if {$target - $middle > max($cts_pad_tolerance, $step / 2)} {
      add_pads $branch 1
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {branch middle} [branch_middles] {
    if {$middle - [dict get $middles $branch] > 1} {
      dict set steps $branch [expr {$middle - [dict get $middles $branch]}]
    }
  }
}
puts "cts: [llength $pad_cells] pad buffers on clk_core"

# scan_clk runs through all three trees in shift, and the clk_sched and pclk trees are far shorter than
# clk_core's, so each gets a chain of pads at its root, beside its registers, until its middle arrival
# meets clk_core's
proc small_tree_middle {mux} {
  global block
  return [dict get [branch_figures [clock_sinks [output_net [$block findInst $mux/u_cell]]]] middle]
}

foreach mux $cts_small_trees {
  set driver [$block findInst $mux/u_cell]
  set sinks [clock_sinks [output_net $driver]]
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $sinks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $sinks]}]
  }
  set name clk_pad_[string map {u_mux_ ""} $mux]
  set step 0.0
  set added 0
  for {set round 0} {$round < $cts_pad_rounds} {incr round} {
    set middle [small_tree_middle $mux]
    set gap [expr {$target - $middle}]
    if {$gap <= max($cts_pad_tolerance, $step / 2)} {
      break
    }
    set count [expr {$step > 0 ? max(1, round($gap / $step)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      set pad [insert_buffer -net [[output_net $driver] getName] -buffer_cell $cts_pad_buffer -buffer_name $name \
        -net_name $name -location [list $x $y]]
      lappend pad_cells [get_full_name $pad]
    }
    incr added $count
    adopt_new_cells
    detailed_placement
    estimate_parasitics -placement
    set step [expr {max(1.0, ([small_tree_middle $mux] - $middle) / $count)}]
  }
  puts [format "cts: %s tree padded with %d pads, middle arrival %.1f ps against %.1f" $mux $added \
    [small_tree_middle $mux] $target]
}

set_dont_touch [get_cells [concat [list [$root_buffer getName] $cts_ungated_buffer] $pad_cells $macro_buffers]]
estimate_parasitics -placement
report_clock_tree "cts: padded"
puts "cts: [llength $pad_cells] pad buffers"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement
report_layout_timing "cts: before repair"

repair_timing -setup -setup_margin $cts_setup_margin
remove_unloaded_cells
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
adopt_new_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_layout_timing "cts: repaired"
report_clock_tree "cts: repaired"
report_design_area
puts "cts: [expr {[clock seconds] - $start}] s in all"

save_stage 4_cts
