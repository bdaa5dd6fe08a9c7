# inputs
set top bmrx
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/bmrx.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bmrx_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/bmrx_shift.sdc"}]
set threads 4

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# unlike the platform's list, the xp sizes stay usable, since hold repair needs the HB delay cells
set dont_use {SDF* ICG* DFFHQx4_* DFFLQ*}

# floorplan
set fp_aspect 1.6
set fp_utilization 0.56
# core width and height fixed at the RTL freeze, from the first placement's 56% of the frozen netlist
set fp_frozen_core {165.456 103.680}
set fp_utilization_range {0.53 0.63}
set fp_core_margin 2.16
set fp_grid 0.048
set fp_macro_halo 0.5
set fp_channel 15.12
set fp_regfile_master fakeregfile_128x64
set fp_cache_master fakeram_256x64
set fp_regfile_orients {MY R0 MY R0}
set fp_cache_orient R0
# from the last replay column's east edge to the cache's pin edge: the two keep-outs
set fp_cache_gap 1.0
set fp_min_row_width 14.0
set fp_output_min_width 4.32
set fp_tap_master TAPCELL_ASAP7_75t_R
set fp_tap_distance 25

# regions, with the instance patterns of their units
set fp_region_max_density 0.65
set fp_gate_box {8.64 3.24}
set fp_fenced {detect replay gates gain output}
set fp_regions {
  detect  {*u_input[./]* *u_power[./]* *u_detector[./]*}
  replay  {*u_replay[./]*}
  control {*u_sched[./]* *u_fifo[./]* *u_apb[./]* *u_regs[./]* *u_cache[./]* u_rst_*}
  gates   {u_cg_* u_mux_*}
  gain    {*u_loop[./]* *u_codeq[./]* *u_apply[./]*}
  output  {*u_output[./]*}
}

# pins
set pin_edges {
  west  {conv_*}
  east  {eq_*}
  north {clk_* pclk scan_* rst_* sd_* apb_*}
}
set pin_pitch 0.384
set pin_track_offset 0.012
set pin_clock_gap 1.92
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set pdn_rail_width 0.018
set pdn_macro_strap_width 0.216
set pdn_macro_strap_pitch 2.88
set pdn_macro_stack_pitch 4.32
set pdn_m8_width 0.144
set pdn_m9_width 1.6
set pdn_m9_pitch 5.4
set pdn_rail_via_columns 2
set pdn_ring_width 0.5
set pdn_ring_spacing 0.5
set pdn_ring_offset 0.6
set pdn_m8_resistance 8.4e-3
set pdn_m9_resistance 8.9e-3
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_port scan_en
set scan_clock_port scan_clk
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.60
set place_seed 1
set signal_layers M2-M7
set clock_layers M4-M7
set place_target_wns -44

# pictures
set image_resolution 0.1

# corners for clock tree, routing and repair: slow for setup, fast for hold, macros typical in both
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set layout_threads 8

# clock tree
set cts_input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$results_dir/3_2_stitch.odb"}]
set cts_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_pad_buffer BUFx4_ASAP7_75t_L
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_macro_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_subtree_skew 35
set cts_gated_branches {u_cg_detect u_cg_replay u_cg_gain u_cg_output}
set cts_root_mux u_mux_core
set cts_small_trees {u_mux_sched u_mux_pclk}
set cts_macro_clock_pins {rclk wclk clk}
set cts_hold_margin 5
set cts_pad_tolerance 4
set cts_pad_rounds 12
set cts_setup_margin 0

# routing
set grt_setup_margin 0
set grt_hold_margin 5
set route_end_iterations 64
set route_seed 0
set route_pin_edge_keepout 0.06

# finish and ECO
set finish_fill_cells [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
set extraction_rules $platform_dir/rcx_patterns.rules
set eco_hold_margin 0

# a second layout names its own settings in LAYOUT_SETTINGS; they are read last and override the ones
# above (release 2.0's compact outline: flow/compact_settings.tcl)
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
