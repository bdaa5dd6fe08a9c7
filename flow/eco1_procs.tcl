proc report_eco_timing {title} {
  report_layout_timing $title
  foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    puts [format "%s: worst %s slack at %s %.1f ps, to %s" $title [expr {$delay == "max" ? "setup" : "hold"}] $scene \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# the worst setup path at the slow corner and hold path at the fast one through the new cells
proc report_eco_paths {title} {
  global eco1_prefix
  set outputs [get_pins -of_objects [get_cells $eco1_prefix*] -filter "direction == output"]
  foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $outputs -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
    puts [format "%s: worst %s slack at %s through the new cells %.1f ps, to %s" $title \
      [expr {$delay == "max" ? "setup" : "hold"}] $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -scenes slow -through $outputs -digits 1 -fields {fanout cap slew}
  report_checks -path_delay min -scenes fast -through $outputs -digits 1 -fields {fanout cap slew}
}
