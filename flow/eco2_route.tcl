source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/eco2_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/eco2_4_grt.odb
propagate_clocks

# the router keeps the released wires and routes the changed nets
set blockages [block_pin_edge_vias]
detailed_route -output_drc $results_dir/eco2_5_route_drc.rpt -droute_end_iter $eco2_route_iterations -or_seed $eco2_route_seed
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "eco2: [check_antennas -report_file $results_dir/eco2_5_route_antenna.rpt] antenna violations"
puts "eco2: [expr {[clock seconds] - $start}] s"
save_stage eco2_5_route
