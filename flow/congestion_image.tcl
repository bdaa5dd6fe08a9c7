source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the database keeps no routing demand, so the placed design is routed again for the map
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
set options {}
foreach {control visible} {
  {Nets/*} false
  {Instances/StdCells/*} false
  {Instances/Physical/*} false
  {Tracks/*} false
  {Heat Maps/Routing Congestion} true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE_PNG)
