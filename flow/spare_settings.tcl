# release 3.1, on the routed 3.0 database
set spare_start [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "build/fast/pnr/7_eco.odb"}]
# the 3.0 hand-off SPEF, extracted with the sign-off rules
set spare_spef [expr {[info exists ::env(SPARE_SPEF)] ? $::env(SPARE_SPEF) : "build/fast/views/bmrx.spef"}]
set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$results_dir/spare_plan.txt"}]
set scan_plan [expr {[info exists ::env(SCAN_PLAN)] ? $::env(SCAN_PLAN) : "$results_dir/scan_plan.txt"}]

# spare inputs tied high: a NAND or AND with one input high passes the other, so one lifted input
# makes it an inverter or buffer; every other spare input is tied low
set spare_tie_high {NAND2* AND2*}

# the new scan links: a buffer next to the net's driver, a repeater every 60 um of the straight
# distance, and delay cells in front of the receiving SI where a link crosses between clock trees
set scan_prefix scanbal_
set scan_buffer BUFx4_ASAP7_75t_R
set scan_repeat_um 60
set scan_delay_cell HB4xp67_ASAP7_75t_R
# hold margin of a crossing at the fast shift corner on the ECO's estimated parasitics, above the
# 12 ps that the 3.0 layout's own ECO kept, since sign-off extraction reads the new long wires anew
set scan_crossing_margin 30
set scan_delay_max 12

set spare_route_iterations 64
set spare_route_seed 1
