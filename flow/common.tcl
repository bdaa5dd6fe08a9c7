source [file dirname [info script]]/settings.tcl

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

foreach lib $slow_libs {
  read_liberty $lib
}

# with modes, func and shift are read as two modes, for the stages that time both
proc load_design {odb {modes 0}} {
  global func_sdc rc_script signal_layers clock_layers dont_use pdn_m8_resistance pdn_m9_resistance
  read_db $odb
  if {$modes} {
    read_constraints
  } else {
    read_sdc $func_sdc
  }
  source $rc_script

  # the platform gives M8 and M9 no resistance, which the drop analysis needs
  set_layer_rc -layer M8 -resistance $pdn_m8_resistance
  set_layer_rc -layer M9 -resistance $pdn_m9_resistance
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
}

proc read_constraints {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set_mode func
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}
