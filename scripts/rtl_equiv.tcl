# yosys -c scripts/rtl_equiv.tcl -- GOLD_RTL GATE_RTL OUT_DIR LIBERTY_OR_MODEL...
package require json

set argv [lassign $argv gold_dir gate_dir out_dir]
set liberty [lsearch -all -inline -regexp $argv {\.lib(\.gz)?$}]
set models [lsearch -all -inline -regexp -not $argv {\.lib(\.gz)?$}]
file mkdir $out_dir

proc read_tree {name dir} {
  global liberty models out_dir
  yosys design -reset
  # cells and memory models as black boxes
  foreach library $liberty {
    yosys read_liberty -lib $library
  }
  yosys read_verilog -lib -sv {*}$models
  yosys read_slang --ignore-assertions --top bmrx {*}[lsort [glob $dir/*.sv]]
  yosys hierarchy -top bmrx
  yosys proc
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean

  # the macros and clock cells, the only cells of a type outside the internal library, are cut at their pins
  yosys expose -evert bmrx/t:* bmrx/t:\$* %d
  yosys select -assert-none bmrx/t:* bmrx/t:\$* %d
  yosys rename bmrx $name
  yosys tee -q -o $out_dir/$name.stat stat
  yosys write_json $out_dir/$name.json
  yosys design -stash $name
}

# clock net and edge of each register bit, by the name of its output
proc register_clocks {name} {
  global out_dir
  set handle [open $out_dir/$name.json]
  set netlist [json::json2dict [read $handle]]
  close $handle
  set module [dict get $netlist modules $name]

  # a bit takes the name of its net nearest the top, so that a new alias deeper down changes nothing
  set bit_names {}
  dict for {net info} [dict get $module netnames] {
    if {[dict get $info hide_name]} continue
    set depth [regexp -all {\.} $net]
    set index 0
    foreach bit [dict get $info bits] {
      set name "$net\[$index\]"
      if {![dict exists $bit_names $bit] || [lindex [dict get $bit_names $bit] 0] > $depth ||
          ([lindex [dict get $bit_names $bit] 0] == $depth && [string compare $name [lindex [dict get $bit_names $bit] 1]] < 0)} {
        dict set bit_names $bit [list $depth $name]
      }
      incr index
    }
  }

  set clocks {}
  dict for {cell info} [dict get $module cells] {
    set pins [dict get $info connections]
    if {![dict exists $pins CLK] || ![dict exists $pins Q]} continue
    set clock [lindex [dict get $pins CLK] 0]
    if {[dict exists $bit_names $clock]} {
      set clock [lindex [dict get $bit_names $clock] 1]
    }
    set edge [expr {[string index [dict get $info parameters CLK_POLARITY] end] eq "1" ? "rising" : "falling"}]
    foreach bit [dict get $pins Q] {
      if {[dict exists $bit_names $bit]} {
        dict set clocks [lindex [dict get $bit_names $bit] 1] "$clock $edge"
      }
    }
  }
  return $clocks
}

read_tree gold $gold_dir
read_tree gate $gate_dir

# the proof below matches registers by name and does not see their clocks
set gold_clocks [register_clocks gold]
set gate_clocks [register_clocks gate]
set moved 0
dict for {register clock} $gold_clocks {
  if {[dict exists $gate_clocks $register] && [dict get $gate_clocks $register] ne $clock} {
    puts "rtl_equiv: $register is clocked by [dict get $gate_clocks $register], in the reference by $clock"
    incr moved
  }
}
if {$moved > 0} {
  error "rtl_equiv: $moved register bits changed their clock"
}
puts "rtl_equiv: [dict size $gold_clocks] register bits in the reference, [dict size $gate_clocks] in the new tree, none with another clock"

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_struct
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -o $out_dir/status.txt equiv_status -assert
