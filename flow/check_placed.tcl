# checks that CI holds the placed design to: every endpoint constrained,
# no constraint that matches nothing, macros legal, every supply pin on its net
source [file dirname [info script]]/common.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

read_db $results_dir/3_place.odb

# constraints that match nothing are warnings of the SDC reader; count them here
set unmatched 0
foreach pattern_kind {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $pattern_kind orig_$pattern_kind
  proc $pattern_kind {args} [string map [list KIND $pattern_kind] {
    set result [orig_KIND {*}$args]
    if {![llength $result] && [lsearch -exact $args -quiet] < 0} {
      global unmatched
      incr unmatched
      puts "check_placed: KIND $args matches nothing"
    }
    return $result
  }]
}
read_sdc $func_sdc
foreach pattern_kind {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $pattern_kind {}
  rename orig_$pattern_kind $pattern_kind
}
if {$unmatched} {
  fail "$unmatched constraint patterns match nothing"
}
source $rc_script
estimate_parasitics -placement

# unconstrained endpoints
set report_file $results_dir/check_placed_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_file
set stream [open $report_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
# the reset synchronizers' first stages are bounded only by set_max_delay from
# their unclocked reset inputs, which the timer does not count as a constraint
set unconstrained {}
foreach line $lines {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  if {[regexp {^u_rst_\w+/stage1\S*/D$} $pin]} {
    continue
  }
  lappend unconstrained $pin
}
if {[llength $unconstrained]} {
  puts [join $unconstrained "\n"]
  fail "[llength $unconstrained] unconstrained endpoints, see $report_file"
}

# macros and cells legal
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      continue
    }
    if {($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# netlist of the placed design, for the equivalence check
write_verilog $results_dir/3_place.v

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: pass"
