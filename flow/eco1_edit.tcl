source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/eco1_settings.tcl
source [file dirname [info script]]/eco1_procs.tcl

set ::clock_tree_built 1
set start [clock seconds]
file mkdir $results_dir

# the released layout, timed with its sign-off parasitics
load_layout $eco1_start
propagate_clocks
read_spef $eco1_spef
report_eco_timing "eco1: 1.0"
set block [ord::get_db_block]
puts "eco1: [llength [$block getInsts]] cells in the 1.0 database"

# room for the new cells, and every start cell locked
remove_fillers
# the list of locked cells lets the finish give back exactly their status
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set listing [open $results_dir/eco1_locked.txt w]
puts $listing [join $locked \n]
close $listing
puts "eco1: [llength [$block getInsts]] cells without fillers, [llength $locked] locked"
save_stage eco1_1_open

global_route -start_incremental

# registers by their RTL names, which synthesis keeps with a suffix after a dollar sign; the
# database escapes the brackets of bit indices
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set cut [string first {$} $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc find_register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco1: no single register $name"
  }
  return [lindex [dict get $registers $name] 0]
}

proc register_output {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

# a net takes its driver's name with _y, since Verilog keeps cell and net names apart
proc new_net {name} {
  global eco1_prefix
  return [odb::dbNet_create [ord::get_db_block] $eco1_prefix${name}_y]
}

# a new cell named NAME of MASTER, its inputs on the nets given pin by pin, its output on a new net
proc new_cell {name master inputs {output Y}} {
  global eco1_prefix new_cells last_cell
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $eco1_prefix$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $name]
  [$inst findITerm $output] connect $net
  lappend new_cells $inst
  set last_cell $inst
  return $net
}

# move a load pin to another net; the pins whose nets change are kept for routing
proc move_load {iterm net} {
  global changed_nets
  lappend changed_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# a cell put in front of a register's D pin lies on that register's paths, so it is placed at the register
set anchors [dict create]
proc feed_register {d_pin net} {
  global anchors last_cell
  move_load $d_pin $net
  dict set anchors $last_cell [$d_pin getInst]
}

set new_cells {}
set changed_nets {}

# access decode, on the held APB word; QN outputs give each bit inverted
for {set bit 0} {$bit < 10} {incr bit} {
  set word_n($bit) [register_output "u_apb/held_word\[$bit\]"]
}
set valid_n [register_output u_apb/access_valid]
set write_n [register_output u_apb/held_write]
set core_reset_n [register_output u_rst_core_core/stage2]
set apb_reset_n [register_output u_rst_apb_core/stage2]

set high_zero [new_cell word_high_zero $eco1_and5 [list A $word_n(9) B $word_n(8) C $word_n(7) D $word_n(6) E $word_n(5)]]
set bits_3_1 [new_cell word_bits_3_1 $eco1_nor2 [list A $word_n(3) B $word_n(1)]]
set counters_word [new_cell counters_word $eco1_and4 [list A $high_zero B $word_n(4) C $word_n(2) D $bits_3_1]]
set bits_2_0 [new_cell word_bits_2_0 $eco1_nor3 [list A $word_n(2) B $word_n(1) C $word_n(0)]]
set revision_word [new_cell revision_word $eco1_and4 [list A $high_zero B $word_n(4) C $word_n(3) D $bits_2_0]]
set valid [new_cell access_valid $eco1_inv [list A $valid_n]]
set read [new_cell access_read $eco1_and2 [list A $valid B $write_n]]
set word_0 [new_cell word_0 $eco1_inv [list A $word_n(0)]]
set clear [new_cell counters_clear $eco1_and3 [list A $read B $counters_word C $word_0]]
set revision_read [new_cell revision_read $eco1_and4 [list A $read B $revision_word C $core_reset_n D $apb_reset_n]]
set clear_n [new_cell counters_clear_n $eco1_inv [list A $clear]]

# the event of each counter in the clearing cycle; the 1.0 logic folds the miss event into the
# saturation test, so the write-back's zero test is built again from the entry's registers
set events(bursts) [new_cell burst_event $eco1_inv [list A [register_output u_front/u_detector/u_onset/start_push]]]
set events(late_drops) [new_cell late_drop_event $eco1_inv [list A [register_output u_sched/late_drop]]]
set terms {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend terms [register_output "u_front/u_detector/wb_entry\[$bit\]"]
}
set level 0
while {[llength $terms] > 1} {
  set next {}
  set index 0
  foreach {a b c d} $terms {
    set inputs [list A $a B $b C $c D $d]
    lappend next [new_cell entry_zero_${level}_$index $eco1_and4 $inputs]
    incr index
  }
  set terms $next
  incr level
}
set entry_zero [lindex $terms 0]
set write_back [new_cell write_back $eco1_inv [list A [register_output u_front/u_detector/wb_req]]]

# a clearing read leaves each count at 0, or at 1 where its event falls in the same cycle; the
# 1.0 next state, with its reset, passes otherwise
foreach counter $eco1_counters {
  set counter_clear_n [new_cell ${counter}_clear_n $eco1_buffer [list A $clear_n]]
  if {$counter == "missed"} {
    set first [new_cell ${counter}_first $eco1_and4 [list A $clear B $write_back C $entry_zero D $core_reset_n]]
  } else {
    set first [new_cell ${counter}_first $eco1_and3 [list A $clear B $events($counter) C $core_reset_n]]
  }
  set bits {}
  foreach name [dict keys $registers "u_regs/$counter\\\[*"] {
    regexp {\[(\d+)\]$} $name -> bit
    lappend bits $bit
  }
  foreach bit [lsort -integer $bits] {
    set d_pin [[find_register "u_regs/$counter\[$bit\]"] findITerm D]
    set next [$d_pin getNet]
    if {$bit == 0} {
      set cleared [new_cell ${counter}_${bit}_cleared $eco1_ao21 [list A1 $next A2 $counter_clear_n B $first]]
    } else {
      set cleared [new_cell ${counter}_${bit}_cleared $eco1_and2 [list A $next B $counter_clear_n]]
    }
    feed_register $d_pin $cleared
  }
}

# read data: COUNTERS_RC returns the counters as COUNTERS does, and REVISION sets bits 0 and 8; each
# bit gets its term through one OR gate, which is quicker from the 1.0 read view than a complex gate
set fields {}
foreach counter {bursts late_drops missed} width {16 8 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend fields "u_regs/$counter\[$bit\]"
  }
}
set clear_read_n [new_cell counters_read_n $eco1_nand3 [list A $clear B $core_reset_n C $apb_reset_n]]
set read_buffers {}
foreach half {0 1} {
  lappend read_buffers [new_cell counters_read_n_$half $eco1_buffer [list A $clear_read_n]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set select_n [lindex $read_buffers [expr {$bit / 16}]]
  set term [new_cell rdata_${bit}_count $eco1_nor2 [list A $select_n B [register_output [lindex $fields $bit]]]]
  if {$bit in {0 8}} {
    set term [new_cell rdata_${bit}_revision $eco1_or2 [list A $term B $revision_read]]
  }
  set d_pin [[find_register "u_regs/access_rdata\[$bit\]"] findITerm D]
  set with_read [new_cell rdata_$bit $eco1_or2 [list A [$d_pin getNet] B $term]]
  feed_register $d_pin $with_read
}

# both new addresses are known to the error term on a read
set d_pin [[find_register u_regs/access_error] findITerm D]
set next [$d_pin getNet]
set known_read_n [new_cell known_read_n $eco1_nor2 [list A $clear B $revision_read]]
set error_known [new_cell error_known $eco1_and2 [list A $next B $known_read_n]]
feed_register $d_pin $error_known

global_connect
puts "eco1: [llength $new_cells] cells added, [llength [lsort -unique $changed_nets]] start nets with new loads"
save_stage eco1_2_patched

# a new cell in front of a D pin starts at its register, any other at the centre of the pins it
# joins; a second pass takes in the new cells placed by the first, and all are then legalized
foreach pass {1 2} {
  foreach inst $new_cells {
    if {[dict exists $anchors $inst]} {
      set box [[dict get $anchors $inst] getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst || ![$other_inst isPlaced]} {
          continue
        }
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      error "eco1: [$inst getName] joins no placed cell"
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
}
adopt_new_cells
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    continue
  }
  if {[lsearch $new_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    incr moved
  }
}
puts "eco1: $moved start cells unlocked after placement"
save_stage eco1_3_placed

# the wires of every net whose pins changed are taken up and routed again with the new nets
set rerouted 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "eco1: $rerouted start nets unrouted for the new loads"
estimate_parasitics -global_routing
report_eco_timing "eco1: patched, global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco1: [expr {[clock seconds] - $start}] s"
save_stage eco1_4_grt
