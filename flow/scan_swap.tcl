source [file dirname [info script]]/common.tcl
load_design $results_dir/2_1_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# each plain flop becomes the scan flop of the same drive, with the same name and region
# SI takes the flop's own QN until the chains are stitched, which keeps the input driven
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $plain]]
  set name [$inst getName]
  set region [$inst getRegion]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$region != "NULL"} {
    $region addInst $flop
  }
  incr swapped
}

set remaining {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && ![string match SDF* [$master getName]]} {
    lappend remaining "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, [llength $remaining] registers left without scan"
foreach entry $remaining {
  puts "scan: not swapped $entry"
}

global_connect
save_stage 2_2_scan
