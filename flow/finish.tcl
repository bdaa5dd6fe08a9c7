source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layout_procs.tcl

set ::clock_tree_built 1
set start [clock seconds]
load_layout $results_dir/5_2_route.odb
propagate_clocks

# plain fillers only, since decaps laid after routing can break spacing to the wires
filler_placement $finish_fill_cells
global_connect
check_placement
puts "final: [detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt] routing violations"
puts "final: [check_wiring] wiring faults"

# the database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $results_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_layout_timing "final: extracted"
report_clock_tree "final: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
report_design_area
puts "final: [expr {[clock seconds] - $start}] s in all"
