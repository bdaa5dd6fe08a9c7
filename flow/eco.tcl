source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/6_final.odb
propagate_clocks

# the routed database as it stands, written before extraction drops the router's patches
save_stage 7_eco
write_verilog -remove_cells $finish_fill_cells $results_dir/7_eco.v
extract_parasitics -for_timing -ext_model_file $extraction_rules
if {[info exists eco_reread_constraints] && $eco_reread_constraints} {
  read_constraints
  propagate_clocks
}
report_layout_timing "eco: before"

# the ends that still fail setup at the slow corner or hold at the fast one in either mode, within the
# ECO's hold margin, and broken limits
set setup_failing [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_failing [llength [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]]
set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $setup_failing setup ends, $hold_failing hold ends, $limits_broken slew and capacitance violations"

if {$setup_failing + $hold_failing + $limits_broken > 0} {
  remove_fillers
  set blockages [block_pin_edge_vias]
  repair_routed_timing -hold_margin $eco_hold_margin -extract_args [list -ext_model_file $extraction_rules]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  adopt_new_cells
  filler_placement $finish_fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $results_dir/7_eco_drc.rpt
  save_stage 7_eco
  write_verilog -remove_cells $finish_fill_cells $results_dir/7_eco.v
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_layout_timing "eco: after"
} else {
  puts "eco: nothing to repair"
}
report_clock_tree "eco: final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: [expr {[clock seconds] - $start}] s in all"
