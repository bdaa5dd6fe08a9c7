source flow/settings.tcl

# corner, TT (0.7 V, 25 C) or SS (0.63 V, 100 C)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
if {$corner ni {TT SS}} {
  puts "power_report: unknown corner $corner"
  exit 1
}

# the sign-off SPEF of this database, checked before anything is read; an estimate from placement is
# made only when CHECK_PARASITICS asks for it by name
set def_file $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set parasitics_from signoff
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
  set parasitics_from $::env(CHECK_PARASITICS)
}
set problem ""
if {$parasitics_from ni {signoff placement}} {
  set problem "parasitics '$parasitics_from' unknown, give signoff or placement"
} elseif {![file isfile $def_file]} {
  set problem "database $def_file is missing"
} elseif {$parasitics_from eq "signoff"} {
  if {$spef eq ""} {
    set problem "no $corner sign-off SPEF given for the database $def_file"
  } elseif {![file isfile $spef]} {
    set problem "sign-off SPEF $spef is missing, for the database $def_file"
  } elseif {[file size $spef] == 0} {
    set problem "sign-off SPEF $spef is empty, for the database $def_file"
  } elseif {[file mtime $spef] < [file mtime $def_file]} {
    set problem "sign-off SPEF $spef is older than the database $def_file"
  }
}
if {$problem ne ""} {
  puts "power_report: FAIL, $problem"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# cell libraries of the corner
set corner_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
    lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
  }
}
# the memory macros have a typical view only
lappend corner_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $corner_libs {
  read_liberty $lib
}

read_def $def_file
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $func_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $rc_script
if {$parasitics_from eq "signoff"} {
  # the names hold '/' as a character, so the SPEF's own divider must be in force while it is read
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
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
  puts "parasitics extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement, not sign-off figures"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_JSON)
