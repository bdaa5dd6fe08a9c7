# gatesyn tools/synth_fast.tcl NUM_WINDOWS OUT_DIR STAGES_DIR SDC SOURCES.., run from the repository root
# synthesis of the 1.25 GHz grade; tools/synth.tcl stays the script of 1.0, 1.1 and 2.0
lassign $argv num_windows out_dir stages_dir sdc_file
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 4

# libraries, slow corner
# RVT comes first, so it sets the units and gives the registers; LVT and SLVT are there for speed
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib]

# cells
# the platform bars the small drive strengths, scan flops and clock gates; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# the HB delay cells are needed by hold repair at the macro inputs
unset_dont_use {HB*_ASAP7*}
# ports that carry one net or constant get a plain buffer, not the smallest cell, which is a delay cell
set_port_buffer BUFx2_ASAP7_75t_R
# registers stay RVT, as the clock tree's sinks
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL}

# design
read_rtl -top bmrx -parameter NUM_WINDOWS=$num_windows {*}$sources
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# the grade's constraints, clk_core at 800 ps
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates and clock mux cells stay as written
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [regexp {^u_(mux|cg)_\w+/} [get_full_name $cell]]} { lappend clock_cells $cell }
}
puts "clock cells kept: [lmap cell $clock_cells {get_full_name $cell}]"
set_dont_touch $clock_cells

# build
synthesize -effort high -stages $stages_dir

# results
write_netlist $out_dir/bmrx.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks > $out_dir/worst_path.rpt
report_estimate > $out_dir/estimate.rpt

# cells by unit, and by the units inside the top's containers
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
    set path [split [get_full_name $cell] /]
    if {[llength $path] == 1} {
        dict incr counts top
        continue
    }
    dict incr counts [lindex $path 0]
    if {[llength $path] > 2} { dict incr counts [join [lrange $path 0 1] /] }
}
set report [open $out_dir/units.rpt w]
puts $report "# cells by unit, NUM_WINDOWS=$num_windows"
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] { puts $report [format "%-32s %8d" $unit [dict get $counts $unit]] }
puts $report [format "%-32s %8d" total [llength [get_cells -hierarchical *]]]
close $report
