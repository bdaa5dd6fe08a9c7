source [file dirname [info script]]/settings.tcl

set_thread_count 2
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set layout $::env(VIEW_LAYOUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# one corner per session, because with several corners loaded the fast model takes the slow clock-to-output
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
if {$view in {lib sdc}} {
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}

# the extraction runs in openroad, which reads the layout as DEF
if {$view eq "spef"} {
  read_def $layout.def
} else {
  read_db $layout.odb
}

# parasitics
if {$view eq "spef"} {
  # via resistances from the platform's RC settings, in ohms a cut, for the extractor
  set rc_file [open $rc_script]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/bmrx.spef
}

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bmrx.lef
}

# timing model and constraints, on the extracted parasitics
if {$view in {lib sdc}} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_spef $views_dir/bmrx.spef
  report_parasitic_annotation -report_unannotated
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  if {$view eq "lib"} {
    write_timing_model -library_name bmrx_${mode}_[string tolower $corner] -cell_name bmrx \
      $views_dir/bmrx_${mode}_[string tolower $corner].lib
  } else {
    write_sdc -no_timestamp $views_dir/bmrx_${mode}.sdc
  }
}
