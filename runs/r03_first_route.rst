r03: first clock tree and routing
=================================

Commit 2da8f78, on the placed netlist of ee3c99f before scan stitching,
``make route`` with eight threads (2 to 3 minutes from the placed
database), then the sign-off command with ``--only
slack,clocks,electrical,placement,macros,grid,routing``.

The clock tree follows the plan: the clock mux and a root buffer beside
the clk_core pin, a balanced trunk to the four regional gates side by
side under the pin, and each gated subtree built on its own and padded
to the ungated branch. Each replay macro has its own leaf buffer beside
its channel registers' leaf, with no planned lead.

.. list-table:: Clock figures at SS, extracted, late arrival from the clk_core pin
   :header-rows: 1

   * - Quantity
     - Value
     - Limit
   * - pin to gate, detect / replay / gain / output
     - 68.1 / 67.8 / 68.2 / 67.9 ps
     - 160 ps
   * - spread among the four gates
     - 0.4 ps
     - 20 ps
   * - insertion, whole domain with macros
     - 274.2 to 305.7 ps
     - 350 ps
   * - skew, whole domain
     - 31.5 ps
     - 80 ps

Before the subtrees were padded the skew was 112 ps; the padding added
11 BUFx4 cells under the gates.

.. list-table:: Timing by stage, func (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - placed
     - +24.7 / 0 ps
     - not timed
   * - clock tree, before repair
     - -4.0 / -9.9 ps
     - -30.5 / -8,314 ps (441 endpoints)
   * - clock tree, repaired
     - 0 / 0
     - 0 / 0
   * - global route, repaired
     - -6.0 / -23.5 ps (5 endpoints)
     - 0 / 0
   * - sign-off, extracted
     - +20.5 ps
     - +1.8 ps

Global routing ended with no overflow. Detailed routing left no marker
on a signal net; 72 to 262 markers on VDD and VSS (V8 cut spacing and
shorts, M8 minimum step) stand at the edges of the macro grid, and the
sign-off routing check, which judges the same rules, counted none.
Without a fix, about 1,100 markers stood at the regfile pin edges,
because the M4 pins end 24 nm short of the macros' own M4 supply
stripes; an M5 blockage along each pin edge during detailed routing,
removed before the database is written, cleared them.

Sign-off items that failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack, hold in shift
     - -111.8 ps at SS, -80.2 ps at FF, 242 to 277 endpoints; output hold
       of apb_prdata -41 ps
     - in shift scan_clk runs through all three functional trees, and the
       clk_sched and pclk trees are about 200 ps shorter than clk_core's
   * - electrical, slew
     - 124 SE pins over 320 ps, worst 488 ps
     - scan_en is under case analysis in func, so repair never buffered it
   * - electrical, port buffers
     - 314 ports reach logic without a buffer
     - the placement stage inserts no port buffers

The layout had 46,117 cells, 3,244 taps and the nine macros at 58.2%
utilization, 10.2% of instances SLVT, and 868 hold cells.
