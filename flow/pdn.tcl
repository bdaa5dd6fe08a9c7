source [file dirname [info script]]/common.tcl
load_design $results_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M9 straps and an M8/M9 ring in the core margin that joins the straps at both ends
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths [list $pdn_ring_width $pdn_ring_width] \
  -spacings [list $pdn_ring_spacing $pdn_ring_spacing] -core_offsets [list $pdn_ring_offset $pdn_ring_offset]
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing [expr {$pdn_m9_pitch / 2 - $pdn_m9_width}] \
  -pitch $pdn_m9_pitch -offset [expr {$pdn_m9_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $pdn_rail_via_columns -cut_pitch $pdn_cut_pitch_m8_m9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# M5 straps across the macros' M4 supply pins, and M8 straps joining them to M9
# M8 stays off the standard cells: it runs parallel to the rails, and a strap there would cover
# whole rails of the other net and cut them off from M9
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn_macro_strap_width \
  -spacing [expr {$pdn_macro_strap_pitch / 2 - $pdn_macro_strap_width}] -pitch $pdn_macro_strap_pitch \
  -offset [expr {$pdn_macro_strap_pitch / 4}]
add_pdn_stripe -grid macros -layer M8 -width $pdn_m8_width \
  -spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}] -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_1_pdn
