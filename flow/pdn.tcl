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

# M8 mesh, one strap centred on every rail and of the rail's net
# a strap narrower than a row covers no rail of the other net, so every rail keeps its stack to M9
# the mesh is a grid of its own: in the rails' grid the grid builder takes M8, which runs along the
# rails, for the layer that should cross them and stops on channels it cannot repair
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $pdn_m8_width -spacing [expr {$row_height - $pdn_m8_width}] \
  -pitch [expr {2 * $row_height}] -offset 0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# M5 straps across the macros' M4 supply pins, joined to the M8 mesh above them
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
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m6_m7

pdngen

# each rail stack ends in two V8 cuts inside the mesh via of the same crossing, and where an M9 strap
# straddles a macro grid's edge those cuts sit off the mesh via's pitch and break the V8 spacing
# the rail stacks' V8 vias are taken out, since the stacks land on the mesh strap anyway
set block [ord::get_db_block]
set mesh_height [expr {round($pdn_m8_width * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set mesh_vias [dict create]
  set rail_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getTechVia] != "NULL"} {
        continue
      }
      lassign [split [[$box getBlockVia] getName] _] kind layers width height
      if {"${kind}_$layers" != "via8_9"} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$height == $mesh_height} {
        dict lappend mesh_vias $y [list [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
      } elseif {$height < $mesh_height} {
        lappend rail_vias [list $box [expr {$x - $width / 2}] [expr {$x + $width / 2}] $y]
      }
    }
  }
  foreach rail_via $rail_vias {
    lassign $rail_via box x1 x2 y
    if {![dict exists $mesh_vias $y]} {
      continue
    }
    foreach span [dict get $mesh_vias $y] {
      if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "pdn: $removed V8 vias of rail stacks under mesh vias removed"

# signals cross the macro columns on M6 to reach the pins beside them, and a stack at every crossing
# of an M5 strap with the mesh left too few M6 tracks there for global routing
# so the stacks stay only at the macro stack pitch, VDD and VSS on neighbouring rails
set core_y [lindex [[$block getCoreArea] ll] 1]
set rail_pitch [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set stack_step [expr {round($pdn_macro_stack_pitch / (2 * $row_height))}]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set thinned {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] == "NULL"} {
        lassign [split [[$box getBlockVia] getName] _] kind layers width height
        if {"${kind}_$layers" == "via7_8" && $height == $mesh_height} {
          lassign [$box getViaXY] x y
          set rail [expr {round(double($y - $core_y) / $rail_pitch)}]
          if {($rail / 2) % $stack_step != 0} {
            dict set thinned [list $x $y] 1
          }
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
      if {[dict exists $thinned $centre]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed shapes of macro stacks between the kept mesh straps removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_1_pdn
