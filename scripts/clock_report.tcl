source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# the SDC as sign-off reads it once the tree is built
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# the OCV derates in force, from the SDC just read; without them the figures would be nominal
set derate [dict create]
set sdc_file [open $func_sdc]
foreach sdc_line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $sdc_line -> edge value kind]} {
    dict set derate $edge,$kind $value
  }
}
close $sdc_file

# parasitics, extracted where the routed database has them
source $rc_script
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set unannotated 0
if {$spef ne ""} {
  # the names hold '/' as a character, so the SPEF's own divider must be in force while it is read
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  with_output_to_variable annotation report_parasitic_annotation -report_unannotated
  # an output that drives no net (a full adder's unused carry, say) has nothing to annotate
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
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set parasitics "extracted ($spef, $partial drivers partly annotated)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# a full timing update first, since latencies read pin by pin before it came out up to 1.4 ps lower
with_output_to_variable worst_setup [list report_worst_slack -max]

# limits, in ps
set limit_gate 160.0
set limit_gate_spread 20.0
set limit_insertion 350.0
set limit_skew 80.0
set limit_enable_slack 0.0
if {[info exists ::env(CLOCK_SETTINGS)] && $::env(CLOCK_SETTINGS) ne ""} {
  source $::env(CLOCK_SETTINGS)
}

set lines {}
set misses {}
foreach key {late,cell_delay late,net_delay early,cell_delay early,net_delay} {
  if {![dict exists $derate $key]} {
    dict set derate $key 1.0
  }
}

proc line {text} {
  global lines
  lappend lines $text
  puts $text
}

proc miss {text} {
  global misses
  lappend misses $text
  line "MISS $text"
}

# early and late latency of the rising clock edge at a pin, empty where no such edge arrives
proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# the pin that drives the clock net at a pin, then the clock input of that driver, up to the port
proc clock_drivers {pin clock} {
  set drivers {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {$port ne ""} {
        lappend drivers $port
      }
      break
    }
    lappend drivers $driver
    set next {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[latency $input $clock] ne ""} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return [lreverse $drivers]
}

proc is_repeater {cell} {
  set master [get_lib_cells -quiet -of_objects $cell]
  if {$master eq ""} {
    return 0
  }
  return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

# clock sinks in the fan-out of a pin, through buffers and inverters
proc sinks_below {pin} {
  set sinks {}
  set front [list $pin]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_repeater $cell]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks [get_full_name $load]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc minmax {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

line "clk_core clock report"
line "database    $::env(CHECK_DEF)"
line "corner      slow, propagated clocks, parasitics $parasitics"
line [format "derate      late %.2f cells %.2f nets, early %.2f cells %.2f nets, from %s" \
  [dict get $derate late,cell_delay] [dict get $derate late,net_delay] \
  [dict get $derate early,cell_delay] [dict get $derate early,net_delay] $func_sdc]
line "latencies   arrival of the rising edge at the pin, in ps, early and late with the derate"
line "judged      insertion and pin to gate on the late arrival, skew and gate spread as the latest late"
line "            against the earliest early arrival, with no credit for the common path"
line [format "limits      pin to gate %.1f, gate spread %.1f, insertion %.1f, skew %.1f, enable slack %.1f" \
  $limit_gate $limit_gate_spread $limit_insertion $limit_skew $limit_enable_slack]
line ""
if {$unannotated} {
  miss "parasitics: $unannotated drivers without parasitics in $spef"
}
foreach edge {late early} sign {1 -1} {
  foreach kind {cell_delay net_delay} {
    if {$sign * ([dict get $derate $edge,$kind] - 1.0) < 0.05 - 1e-9} {
      miss [format "derate: %s %s of %.2f is less than the 5%% OCV" $edge $kind [dict get $derate $edge,$kind]]
    }
  }
}

# regional clock gates
set gate_names {detect replay gain output}
set gates {}
foreach name $gate_names {
  set icg [get_cells -quiet -filter "ref_name =~ ICG*" u_cg_${name}/*]
  if {[llength $icg] != 1} {
    miss "gate u_cg_$name: [llength $icg] ICG cells found, expected one"
    continue
  }
  dict set gates $name $icg
}

# trunk, up to the deepest pin common to every gate's clock path
set paths {}
dict for {name icg} $gates {
  lappend paths [clock_drivers [get_pins -of_objects $icg -filter "name == CLK"] clk_core]
}
set tap ""
if {[llength $paths] == [llength $gate_names]} {
  set shortest [tcl::mathfunc::min {*}[lmap path $paths { llength $path }]]
  for {set depth 0} {$depth < $shortest} {incr depth} {
    set names [lsort -unique [lmap path $paths { get_full_name [lindex $path $depth] }]]
    if {[llength $names] != 1} {
      break
    }
    set tap [lindex [lindex $paths 0] $depth]
  }
}
if {$tap eq ""} {
  miss "trunk: no clock path common to the four gates"
} else {
  set tap_latency [latency $tap clk_core]
  if {$tap_latency eq ""} {
    miss "trunk: no clk_core arrival at the tap point [get_full_name $tap]"
  } else {
    line [format "trunk       pin to tap point %-40s %8.1f late, %.1f early" [get_full_name $tap] \
      [lindex $tap_latency 1] [lindex $tap_latency 0]]
    line "            trunk cells: [lmap pin [lindex $paths 0] { get_full_name $pin }]"
  }
}
line ""

# pin to gate
line [format "%-12s %-36s %10s %10s %12s" gate cell "early" "late" "ENA slack"]
set gate_delays {}
set gate_early {}
dict for {name icg} $gates {
  set clock_pin [get_pins -of_objects $icg -filter "name == CLK"]
  set enable_pin [get_pins -of_objects $icg -filter "name == ENA"]
  set delay [latency $clock_pin clk_core]
  set slack [get_property $enable_pin slack_max]
  # the ICG's clock gating check ends on the cell, not on ENA, and can be the tighter one
  foreach path [find_timing_paths -to $enable_pin -path_delay max -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  if {$delay eq ""} {
    miss "gate u_cg_$name: no clk_core arrival at [get_full_name $clock_pin]"
    continue
  }
  lappend gate_early [lindex $delay 0]
  if {![info exists worst_enable] || $slack < [lindex $worst_enable 0]} {
    set worst_enable [list $slack $enable_pin]
  }
  set delay [lindex $delay 1]
  lappend gate_delays $delay
  line [format "%-12s %-36s %10.1f %10.1f %12.1f" u_cg_$name [get_full_name $icg] [lindex [latency $clock_pin clk_core] 0] \
    $delay $slack]
  if {$delay > $limit_gate} {
    miss [format "gate u_cg_%s: pin to gate %.1f ps, above %.1f ps" $name $delay $limit_gate]
  }
  # an unconstrained enable reports a huge slack
  if {abs($slack) > 1e6} {
    miss "gate u_cg_$name: enable [get_full_name $enable_pin] has no setup check"
  } elseif {$slack < $limit_enable_slack} {
    miss [format "gate u_cg_%s: enable setup slack %.1f ps, below %.1f ps" $name $slack $limit_enable_slack]
  }
}
if {[llength $gate_delays] == [llength $gate_names]} {
  set low [lindex [minmax $gate_early] 0]
  set high [lindex [minmax $gate_delays] 1]
  set spread [expr {$high - $low}]
  line [format "%-12s %-36s %10s %10.1f" spread "latest late less earliest early" "" $spread]
  if {$spread > $limit_gate_spread} {
    miss [format "gates: spread %.1f ps, above %.1f ps" $spread $limit_gate_spread]
  }
}
line ""

# sinks: register clock pins and the macros' clock pins
set macro_clocks [dict create $fp_regfile_master {rclk wclk} $fp_cache_master {clk}]
set macro_latencies [dict create]
set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set sinks [get_full_name $pin] ungated
}
dict for {master pins} $macro_clocks {
  set macros [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $macros]} {
    miss "macros: no instance of $master"
  }
  foreach macro $macros {
    foreach name $pins {
      dict set sinks [get_full_name $macro]/$name ungated
      dict set macro_latencies [get_full_name $macro]/$name {}
    }
  }
}
dict for {name icg} $gates {
  foreach pin [sinks_below [get_pins -of_objects $icg -filter "name == GCLK"]] {
    if {[dict exists $sinks $pin]} {
      dict set sinks $pin $name
    }
  }
}

# insertion delay by region
set region_latencies [dict create]
set region_early [dict create]
set unreached {}
dict for {pin region} $sinks {
  set value [latency [get_pins $pin] clk_core]
  if {$value eq ""} {
    lappend unreached $pin
    continue
  }
  dict lappend region_latencies $region [lindex $value 1]
  dict lappend region_early $region [lindex $value 0]
  if {[dict exists $macro_latencies $pin]} {
    dict set macro_latencies $pin $value
  }
}
line [format "%-60s %-8s %10s %10s" "macro clock pin" region early late]
foreach pin [lsort [dict keys $macro_latencies]] {
  set value [dict get $macro_latencies $pin]
  if {$value ne ""} {
    line [format "%-60s %-8s %10.1f %10.1f" $pin [dict get $sinks $pin] {*}$value]
  }
}
line ""

line [format "%-12s %8s %12s %10s %10s %10s" region sinks "early min" "late min" "late max" skew]
set all {}
set all_early {}
foreach region [concat $gate_names ungated] {
  if {![dict exists $region_latencies $region]} {
    miss "region $region: no clock sink reached"
    continue
  }
  set values [dict get $region_latencies $region]
  set early_values [dict get $region_early $region]
  lappend all {*}$values
  lappend all_early {*}$early_values
  lassign [minmax $values] low high
  set early_low [lindex [minmax $early_values] 0]
  line [format "%-12s %8d %12.1f %10.1f %10.1f %10.1f" $region [llength $values] $early_low $low $high \
    [expr {$high - $early_low}]]
}
if {[llength $unreached]} {
  miss "[llength $unreached] clock pins without a clk_core arrival, first [lindex $unreached 0]"
}
if {[llength $all]} {
  lassign [minmax $all] low high
  set early_low [lindex [minmax $all_early] 0]
  set skew [expr {$high - $early_low}]
  line [format "%-12s %8d %12.1f %10.1f %10.1f %10.1f" clk_core [llength $all] $early_low $low $high $skew]
  if {$high > $limit_insertion} {
    miss [format "clk_core: insertion delay %.1f ps, above %.1f ps" $high $limit_insertion]
  }
  if {$skew > $limit_skew} {
    miss [format "clk_core: skew %.1f ps, above %.1f ps" $skew $limit_skew]
  }
}
line ""

# the slower clocks, for the hand-off only
line [format "%-12s %8s %12s %10s %10s %10s" clock sinks "early min" "late min" "late max" skew]
foreach clock {clk_sched pclk} {
  set values {}
  set early_values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set value [latency $pin $clock]
    if {$value ne ""} {
      lappend values [lindex $value 1]
      lappend early_values [lindex $value 0]
    }
  }
  if {![llength $values]} {
    miss "$clock: no register reached"
    continue
  }
  lassign [minmax $values] low high
  set early_low [lindex [minmax $early_values] 0]
  line [format "%-12s %8d %12.1f %10.1f %10.1f %10.1f" $clock [llength $values] $early_low $low $high \
    [expr {$high - $early_low}]]
}
line ""

# the path to the enable with the least setup slack, in full
if {[info exists worst_enable]} {
  with_output_to_variable path_text [list report_checks -path_delay max -to [lindex $worst_enable 1] \
    -format full_clock_expanded -digits 1]
  line "worst gate enable path"
  foreach path_line [split [string trimright $path_text] "\n"] {
    line "  $path_line"
  }
  line ""
}

if {[llength $misses]} {
  line "clock report: FAIL, [llength $misses] targets missed or not measured"
} else {
  line "clock report: PASS"
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "generated by scripts/clock_report.tcl"
puts $report ""
puts $report [join $lines \n]
close $report

exit [expr {[llength $misses] ? 1 : 0}]
