source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# typical corner
set typical_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend typical_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $typical_libs {
  read_liberty $lib
}

read_def $::env(CHECK_DEF)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $func_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $rc_script
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # the names hold '/' as a character, so the SPEF's own divider must be in force while it is read
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
  # an output that drives no net (a full adder's unused carry, say) has nothing to annotate
  with_output_to_variable annotation report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found*" $pin_name] || [string match "*:" $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]]} {
      incr unannotated
    }
  }
  puts "Found $unannotated unannotated drivers."
} else {
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_JSON)
