# release 3.2, a metal-only change on the routed 3.1 database
set eco2_start [expr {[info exists ::env(ECO2_START)] ? $::env(ECO2_START) : "build/spare/pnr/spare.odb"}]
# the 3.1 hand-off SPEF, extracted with the sign-off rules
set eco2_spef [expr {[info exists ::env(ECO2_SPEF)] ? $::env(ECO2_SPEF) : "build/spare/views/bmrx.spef"}]
set eco2_table [expr {[info exists ::env(ECO2_TABLE)] ? $::env(ECO2_TABLE) : "eco/eco2/gate_change.tsv"}]

set eco2_route_iterations 64
set eco2_route_seed 1
