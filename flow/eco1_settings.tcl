# ECO 1, on the routed 1.0 database
set eco1_start [expr {[info exists ::env(ECO1_START)] ? $::env(ECO1_START) : "build/pnr/7_eco.odb"}]
# the 1.0 hand-off SPEF, extracted with the sign-off rules and equal to the sign-off parasitics
set eco1_spef [expr {[info exists ::env(ECO1_SPEF)] ? $::env(ECO1_SPEF) : "build/views/bmrx.spef"}]

# new cells carry this prefix, so that the record and the checks find them
set eco1_prefix eco1_

# the new logic is RVT, like the register file around it
set eco1_and2 AND2x2_ASAP7_75t_R
set eco1_and3 AND3x1_ASAP7_75t_R
set eco1_and4 AND4x1_ASAP7_75t_R
set eco1_and5 AND5x1_ASAP7_75t_R
set eco1_or2 OR2x2_ASAP7_75t_R
set eco1_nor2 NOR2x1_ASAP7_75t_R
set eco1_nor3 NOR3x1_ASAP7_75t_R
set eco1_nand3 NAND3x1_ASAP7_75t_R
set eco1_inv INVx1_ASAP7_75t_R
set eco1_ao21 AO21x2_ASAP7_75t_R
set eco1_buffer BUFx4_ASAP7_75t_R

# the clear fans out to the 32 counter bits, one buffer for each counter, and the read of the
# counters to the 32 read-data bits, one buffer for each half
set eco1_counters {bursts late_drops missed}

# detailed routing of the changed nets
set eco1_route_iterations 64
set eco1_route_seed 1
