source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/spare_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/spare_5_route.odb
propagate_clocks

# the start cells return to their 3.0 status, and fill takes the free sites again
set block [ord::get_db_block]
set listing [open $results_dir/spare_locked.txt]
set locked [split [string trim [read $listing]] \n]
close $listing
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst getPlacementStatus] != "LOCKED"} {
    error "spare: start cell $name is gone or no longer locked"
  }
  $inst setPlacementStatus PLACED
}
puts "spare: [llength $locked] start cells unlocked"
filler_placement $finish_fill_cells

# the spares stay where they are for the metal-only changes that may use them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $finish_fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "spare: $fillers filler cells placed, [llength [$block getInsts]] cells in all"

# the router's check writes one marker per violation to its report
detailed_route -check_only -output_drc $results_dir/spare_drc.rpt
set report [open $results_dir/spare_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] != ""} {
  error "spare: the router's report $results_dir/spare_drc.rpt holds lines that are not markers"
}
puts "spare: $markers routing violations in the router's check"
puts "spare: [check_wiring] wiring faults"

set spares 0
set links 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[string match $scan_prefix* [$inst getName]]} {
    incr links
  }
}
puts "spare: $spares spare and tie cells, $links scan link cells in the final database"

# the database and DEF are written before extraction, which drops the router's patches
save_stage spare
write_verilog -remove_cells $finish_fill_cells $results_dir/spare.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_layout_timing "spare: extracted"

# the worst paths through the new scan links, in both modes
set outputs [get_pins -of_objects [get_cells $scan_prefix*] -filter "direction == output"]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $outputs -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  puts [format "spare: worst %s slack at %s through the scan links %.1f ps, to %s" \
    [expr {$delay == "max" ? "setup" : "hold"}] $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -scenes shift_fast -through $outputs -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -scenes slow -through $outputs -digits 1 -fields {fanout cap slew}
report_clock_tree "spare: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "spare: [expr {[clock seconds] - $start}] s in all"
