source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/eco1_settings.tcl
source [file dirname [info script]]/eco1_procs.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/eco1_5_route.odb
propagate_clocks

# the start cells return to their 1.0 status, and fill takes the free sites again
set block [ord::get_db_block]
set listing [open $results_dir/eco1_locked.txt]
set locked [split [string trim [read $listing]] \n]
close $listing
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst getPlacementStatus] != "LOCKED"} {
    error "eco1: start cell $name is gone or no longer locked"
  }
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $locked] start cells unlocked"
filler_placement $finish_fill_cells
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $finish_fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "eco1: $fillers filler cells placed, [llength [$block getInsts]] cells in all"

# the router's check writes one marker per violation to its report
detailed_route -check_only -output_drc $results_dir/eco1_drc.rpt
set report [open $results_dir/eco1_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] != ""} {
  error "eco1: the router's report $results_dir/eco1_drc.rpt holds lines that are not markers"
}
puts "eco1: $markers routing violations in the router's check"
puts "eco1: [check_wiring] wiring faults"

set added 0
foreach inst [$block getInsts] {
  if {[string match $eco1_prefix* [$inst getName]]} {
    incr added
  }
}
puts "eco1: $added ECO cells in the final database"

# the database and DEF are written before extraction, which drops the router's patches
save_stage eco1
write_verilog -remove_cells $finish_fill_cells $results_dir/eco1.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_eco_timing "eco1: extracted"
report_eco_paths "eco1: extracted"
report_clock_tree "eco1: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "eco1: [expr {[clock seconds] - $start}] s in all"
