source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl
source [file dirname [info script]]/spare_settings.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/spare_4_grt.odb
propagate_clocks

# the router starts from the released wires and routes the new and unrouted nets
set blockages [block_pin_edge_vias]
detailed_route -output_drc $results_dir/spare_5_route_drc.rpt -droute_end_iter $spare_route_iterations -or_seed $spare_route_seed
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "spare: [check_antennas -report_file $results_dir/spare_5_route_antenna.rpt] antenna violations"
puts "spare: [expr {[clock seconds] - $start}] s"
save_stage spare_5_route
