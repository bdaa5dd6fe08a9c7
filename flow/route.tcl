source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl

set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
set start [clock seconds]

if {$step == "global"} {
  load_layout $results_dir/4_cts.odb
  propagate_clocks

  global_route -congestion_report_file $results_dir/5_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_layout_timing "grt: routed"
  report_clock_tree "grt: routed"

  # repair on the global routes, then a second global route, which takes a second or two here
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin
  repair_timing -hold -hold_margin $grt_hold_margin
  # hold cells on the long nets into the macros can break the slew limit
  repair_design
  remove_unloaded_cells
  adopt_new_cells
  detailed_placement
  check_placement
  global_route -congestion_report_file $results_dir/5_1_grt_congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_layout_timing "grt: repaired"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  puts "grt: [expr {[clock seconds] - $start}] s in all"
  save_stage 5_1_grt
} else {
  load_layout $results_dir/5_1_grt.odb
  propagate_clocks

  set blockages [block_pin_edge_vias]
  detailed_route -output_drc $results_dir/5_2_route_drc.rpt -droute_end_iter $route_end_iterations -or_seed $route_seed
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "route: [check_antennas -report_file $results_dir/5_2_route_antenna.rpt] antenna violations"
  puts "route: [expr {[clock seconds] - $start}] s in all"
  save_stage 5_2_route
}
