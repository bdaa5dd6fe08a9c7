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

# a full array under the 1.6 um M8 strap leaves M6 pads as tall as the strap, over M6's 0.64 um width limit,
# so the M5 to M8 stacks keep to a few rows at the strap's centre
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m6_m7 -max_rows $pdn_macro_stack_rows
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

pdngen

# where an M9 strap straddles the edge of a macro grid, the rail stacks under it put their V8 cuts into
# the via array of the macro's M8 strap, so the stacks that come near an M8 strap are taken out
# their rails still reach M9 at the next strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($pdn_stack_clearance * $dbu)}]
set m8_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M8" && [$box getDY] >= round($pdn_m8_width * $dbu)} {
        lappend m8_straps [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getDY] >= round($pdn_m8_width * $dbu) || [$box getTechVia] != "NULL"} {
        continue
      }
      if {![string match via8_9_* [[$box getBlockVia] getName]]} {
        continue
      }
      foreach strap $m8_straps {
        lassign $strap x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lappend stacks [$box getViaXY]
          break
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set centre [$box getViaXY]
      } elseif {[$box getWireShapeType] == "DRCFILL"} {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        continue
      }
      if {[lsearch -exact $stacks $centre] >= 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed shapes of rail via stacks beside the macro M8 straps removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_1_pdn
