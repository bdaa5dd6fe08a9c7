source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/eco2_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/eco2_5_route.odb
propagate_clocks
set block [ord::get_db_block]
global_connect
check_placement

# the router's check writes one marker per violation to its report
detailed_route -check_only -output_drc $results_dir/eco2_drc.rpt
set report [open $results_dir/eco2_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] != ""} {
  error "eco2: the router's report $results_dir/eco2_drc.rpt holds lines that are not markers"
}
puts "eco2: $markers routing violations in the router's check"
puts "eco2: [check_wiring] wiring faults"
puts "eco2: [llength [$block getInsts]] cells in the final database"

# the database and DEF are written before extraction, which drops the router's patches
save_stage eco2
write_verilog -remove_cells $finish_fill_cells $results_dir/eco2.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_layout_timing "eco2: extracted"

set used {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        lappend used [$inst getName]
      }
    }
  }
}
set outputs [get_pins -of_objects [get_cells [lsort -unique $used]] -filter "direction == output"]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $outputs -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  puts [format "eco2: worst %s slack at %s through the used spares %.1f ps, to %s" \
    [expr {$delay == "max" ? "setup" : "hold"}] $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_clock_tree "eco2: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "eco2: [expr {[clock seconds] - $start}] s in all"
