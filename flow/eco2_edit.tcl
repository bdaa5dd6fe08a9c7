source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/eco2_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
file mkdir $results_dir

# the released layout, timed with its sign-off parasitics
load_layout $eco2_start
propagate_clocks
read_spef $eco2_spef
report_layout_timing "eco2: 3.1"
set block [ord::get_db_block]

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# the change table, one pin a row; every pin must hold the net that the table gives before it moves
set handle [open $eco2_table]
set rows {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] != "" && ![string match #* $line]} {
    lappend rows [split $line \t]
  }
}
close $handle

set changed {}
set used {}
foreach row $rows {
  if {[llength $row] != 6} {
    error "eco2: a table row needs six fields: $row"
  }
  lassign $row name master role pin before after
  if {![dict exists $by_name $name]} {
    error "eco2: no cell $name"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2: $name is [[$inst getMaster] getName], the table says $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco2: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net == "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
  if {$current ne $before} {
    error "eco2: $name/$pin is on $current, the table says $before"
  }
  if {$net != "NULL"} {
    $iterm disconnect
    lappend changed $net
  }
  set target [$block findNet $after]
  if {$target == "NULL"} {
    set target [odb::dbNet_create $block $after]
  }
  $iterm connect $target
  lappend changed $target
  if {[string match spare_* $name]} {
    lappend used $name
  }
}
set used [lsort -unique $used]
puts "eco2: [llength $rows] pins moved, [llength $used] spares used: [join $used {, }]"

# no cell comes or goes
if {[llength [$block getInsts]] != $cells_before} {
  error "eco2: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# the wires of every net whose pins changed are taken up and routed again
set rerouted 0
foreach net [lsort -unique $changed] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco2: [llength [lsort -unique $changed]] nets changed, $rerouted of them unrouted"
set listing [open $results_dir/eco2_nets.txt w]
foreach net [lsort -unique $changed] {
  puts $listing [$net getName]
}
close $listing
global_route -end_incremental
save_stage eco2_2_edit

estimate_parasitics -global_routing
report_layout_timing "eco2: global routes"

# the worst paths through the used spares
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $outputs -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  puts [format "eco2: worst %s slack at %s through the used spares %.1f ps, to %s" \
    [expr {$delay == "max" ? "setup" : "hold"}] $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco2: [expr {[clock seconds] - $start}] s"
save_stage eco2_4_grt
