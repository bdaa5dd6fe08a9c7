source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and regions, without the supply nets and the taps
set options {}
foreach {control visible} {
  {Nets/Power} false
  {Nets/Ground} false
  {Instances/Physical/*} false
  {Tracks/*} false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE_PNG)
