source flow/common.tcl
source flow/layout_procs.tcl

# the routed layout with the sign-off SPEF of its fast corner
set layout $::env(CROSSING_LAYOUT)
set def_file [file rootname $layout].def
set spef $::env(CROSSING_SPEF)
set plan $::env(CROSSING_PLAN)
set listing $::env(CROSSING_LIST)
foreach file [list $layout $def_file $spef $plan] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "scan crossings: FAIL, $file is missing or empty"
    exit 1
  }
}
if {[file mtime $spef] < [file mtime $def_file]} {
  puts "scan crossings: FAIL, $spef is older than $def_file"
  exit 1
}
load_layout $layout
propagate_clocks
read_spef $spef

set handle [open $plan]
set lines [split [read $handle] \n]
close $handle
set rows {}
set failed 0
foreach line $lines {
  if {[lindex $line 0] ne "link"} {
    continue
  }
  lassign $line kind from to from_domain to_domain length old_next chain
  if {$from_domain eq $to_domain} {
    continue
  }
  set pin [get_pins $to/SI]
  if {[llength $pin] != 1} {
    puts "scan crossings: FAIL, no single SI pin of $to"
    exit 1
  }
  set figures {}
  foreach scene {shift_fast shift_slow} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      puts "scan crossings: FAIL, no hold path to $to/SI at $scene"
      exit 1
    }
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    if {[string range $start 0 [expr {[string last / $start] - 1}]] ne $from} {
      puts "scan crossings: FAIL, the hold path to $to/SI at $scene starts at $start, not at $from"
      exit 1
    }
    lappend figures [get_property $path slack]
  }
  lassign $figures fast slow
  puts [format "scan crossings: %s %s (%s) -> %s (%s), hold %.1f ps at FF, %.1f ps at SS" $chain $from $from_domain \
    $to $to_domain $fast $slow]
  lappend rows [format "%s\t%s\t%s\t%s\t%s\t-\t%.1f" $chain $from $to $from_domain $to_domain $fast]
}
if {[llength $rows] == 0} {
  puts "scan crossings: FAIL, the plan lists no link between clock trees"
  exit 1
}
set handle [open $listing w]
puts $handle "chain\tfrom_flop\tto_flop\tfrom_domain\tto_domain\tlatch\thold_ps"
puts $handle [join $rows \n]
close $handle
puts "scan crossings: [llength $rows] crossings written to $listing"
