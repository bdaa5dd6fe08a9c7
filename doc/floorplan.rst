Kerrera-BMRX floorplan and power grid
=====================================

The block is laid out as one flat level in ASAP7, with the data flowing
from the converter pins on the west edge through the detector, the replay
macros and the gain apply units to the equalizer pins on the east edge.
The floorplan script derives every size below from the synthesized
netlist each time it runs, so the figures given here are those of the
current netlist and change with it.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of aspect 1.6, long from west to east, sized so
that cells and macros fill 56% of it at the first placement. The cell
area is taken from the synthesized netlist with every flop counted at the
size of the scan flop that replaces it. The outline below was computed
from the netlist at the RTL freeze and is fixed from then on
(``fp_frozen_core`` in the flow settings).

.. list-table:: Outline at the RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flops included
     - 6,610 um2
   * - macros (8 x 8.36 x 33.6 um, 1 x 16.72 x 42 um)
     - 2,949 um2
   * - core area needed, (6,610 + 2,949) / 0.56
     - 17,071 um2
   * - core, width x height
     - 165.456 x 103.680 um (17,154 um2)
   * - die, width x height
     - 169.776 x 108.000 um (18,336 um2)
   * - mean cell density of the core outside the macros
     - 46.5%

The width is rounded up to 8 sites (0.432 um) and the height to two rows
(0.54 um), so that the rails of both supplies end on the core edge. The
die adds a margin of 2.16 um on every side. That margin holds the supply
ring and the pins, and because 2.16 um is both eight rows and 45 M4
tracks, a macro placed flush with the south core edge has its M4 pins on
the routing grid.

Regions
~~~~~~~

The detect region holds more than half of the cell area, so it gets the
west part of the core at full height. The replay macros stand east of it,
flush with the south core edge, and the gain region and the output strip
follow to the east. The band north of the macros holds the ungated
control logic, with the clock muxes and the four regional clock gates in
a small cluster under clk_core at the centre of the north edge. The cache
macro stands on the north edge east of that band, with its pins facing
west into it.

The detect width is the one free dimension. It is chosen so that the
detect and gain regions reach the same density, which keeps both near
the block's mean. The part of the north band west of the gate cluster
belongs to the detect region.

.. list-table:: Regions at the floorplan
   :header-rows: 1

   * - Region
     - Units
     - Place (x, y in um)
     - Cells (um2)
     - Area (um2)
     - Density
   * - detect
     - input stage, power estimator, detector
     - 2.16 to 65.55 at full height, and 65.55 to 80.35 north of the macros
     - 4,023
     - 7,063
     - 57.0%
   * - replay
     - replay control, marker queue, read-data registers
     - the two channels, 74.91 to 89.21 and 106.97 to 121.28, y up to 69.36
     - 317
     - 1,923
     - 16.5%
   * - control
     - schedule, descriptor FIFO, APB, registers, cache port, reset synchronizers, top-level cells
     - north band from 80.35 to 130.64, y from 69.86
     - 633
     - 1,754
     - 36.1%
   * - gates
     - clock muxes, u_cg_detect, u_cg_replay, u_cg_gain, u_cg_output
     - 80.35 to 88.99, y from 102.06
     - 2
     - 28
     - 7.2%
   * - gain
     - gain loop, code queue, apply units
     - 130.64 to 162.86 south of the cache, and east of the cache
     - 1,464
     - 2,570
     - 56.9%
   * - output
     - eq\_ registers
     - 162.86 to 167.18 at full height
     - 112
     - 446
     - 25.1%

The detect, replay, gates, gain and output regions are fences: their
cells must stay inside them and no other cell may enter. The control band
is left open, because cells that belong to no unit and the buffers that
repair adds need rows outside the fences. Buffers that repair places
inside a fence are added to that fence before each legalization. The
floorplan fails when a region would exceed 65% density, and the placed
design is held to the same limit.

Replay macros
~~~~~~~~~~~~~

The eight regfiles stand in four columns of two, from x = 66.05 um. The
columns are mirrored (MY), plain (R0), MY and R0, so the pins of the
first two columns face each other across a channel, the middle two
columns stand back to back, and the last two face each other across the
second channel. The two macros that face each other in a channel hold
the two halves of one 64-bit slice, so each channel serves two slices
(slices 0 and 1 in the west channel, 2 and 3 in the east one) and their
read-data registers sit between the two halves.

Each channel is 15.30 um wide. A keep-out of 0.5 um around every macro
leaves rows of 14.26 um in the channel, and rows narrower than 14 um would
get no taps, so the script widens a channel in steps of one M5 track
until its rows, cut to whole sites, keep 14 um and four sites. Rows
between the stacked macros are not made, since the macros abut.

Taps are placed every 25 um in alternate rows, with a tap cell at both
ends of every row piece, which keeps every cell within about 12.5 um of a
tap against the 30 um rule.

Pins
~~~~

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - west
     - conv_valid, then conv_data by sample phase, phase 0 at the north end
     - M4
     - 0.384 um
   * - east
     - eq_valid, eq_burst_start, eq_burst_end, eq_onset_phase, eq_source_id, then eq_data by sample phase, phase 0 at the north end
     - M4
     - 0.384 um
   * - north
     - clk_core at the centre, clk_sched and pclk west of it and scan_clk east of it, 1.92 um apart; apb\_ ports to the west; sd\_, rst\_, scan_mode, scan_en, scan_in and scan_out to the east
     - M5
     - 0.384 um

Each sample phase of a bus holds 32 pins (four components of eight bits)
and takes 12.3 um of the edge, so the 257 west pins span 98.3 um and the
272 east pins 104.1 um, centred on the core. The pitch is eight routing
tracks, and it is reduced to fit should a smaller core leave the edge
too short.

Port buffers
~~~~~~~~~~~~

Every port that switches in some mode meets a single buffer inside the
block. The buffers are inserted as BUFx2 before global placement, and
repair may size them later. An output buffer joins the fence of its
driver, and an input buffer the fence of its loads where they all lie in
one, so the west and east bus buffers are placed in the detect and
output regions beside their pins. The others stay in the open control
band.

scan_en is held constant in functional mode, which port buffering skips,
so it gets its buffer separately, and its tree to the 10,178 scan flops
is built in the same repair that buffers the other nets after global
placement. clk_core, clk_sched and pclk each drive only their own clock
mux and get no buffer. scan_clk drives all three muxes, so it keeps its
buffer, which is made a BUFx4 and kept out of repair, because functional
mode does not declare scan_clk as a clock and repair would size it as
data.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the power grid.

Checks
~~~~~~

The floorplan check reads the placed DEF and the flow settings and fails
unless all of the following hold:

- cells, taps and macros fill 53% to 63% of the core,
- each region is at most 65% dense,
- the regfile columns have the planned orientations, the channels leave
  rows of at least 14 um, facing macros hold the same slice, the middle
  columns stand back to back and the cache is R0 on the north edge east
  of the macros,
- no cell lies in a macro keep-out,
- every pin lies on its planned edge, clk_core at the north-edge centre,
  and the buses run by sample phase from north to south,
- no signal layer lies above M7,
- no plain flop remains, and once the chains are stitched every scan
  flop lies on a chain from scan_in.

Power grid
----------

The supply enters at the DSP's bumps (the plan, section Supply feed
points), so each bump's current must spread about 27 um in every
direction before it reaches the rails. M9 carries it north and south and
an M8 mesh east and west. Both layers carry no signals, so they can be
as dense as the design rules allow.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um for each supply
   * - M8
     - mesh over the whole core, macros included, one strap centred on
       every rail and of the rail's net
     - 0.144 um
     - 0.54 um for each supply
   * - M9
     - straps over the whole core, VDD and VSS 2.7 um apart
     - 1.6 um
     - 5.4 um for each supply
   * - M8, M9
     - ring in the core margin, 0.6 um from the core
     - 0.5 um, 0.5 um apart
     -
   * - M5
     - straps over each macro, across its M4 supply pins
     - 0.216 um
     - 2.88 um for each supply

M8 runs along the rails, so a strap wider than a row would cover rails of
the other supply and cut their stacks to M9. Each mesh strap therefore
lies over one rail and is narrower than a row: VDD and VSS straps
alternate 0.27 um apart with 0.126 um between them, and every rail keeps
its stack. The ring joins all M9 straps at both ends.

.. list-table:: Grid vias
   :header-rows: 1

   * - Layers
     - Place
     - Cuts
   * - M2 to M8
     - each rail under every M9 strap of its net
     - two wide, 0.114 um pitch
   * - M8 to M9
     - each crossing of a mesh strap with an M9 strap of its net
     - one row of 14, 0.114 um pitch
   * - M4 to M5
     - each crossing of a macro supply pin with an M5 strap of its net
     - two
   * - M5 to M8
     - every 4.32 um along each M5 strap, under a mesh strap of its net
     - two rows of three, 0.078 um pitch

Sign-off reads M8 and M9 at 0.4 ohm a square. For each supply the M9
straps then give 1.35 ohm a square north to south (0.4 x 5.4 / 1.6) and
the mesh 1.5 ohm a square east to west (0.4 x 0.54 / 0.144). Without the
mesh only the rails crossed the rows from strap to strap, at about
15 ohm a square (M1 and M2 rails in parallel, 28 ohm per um, one pair
every 0.54 um), and each macro's M8 straps reached only the M9 strap
over it. A resistive sheet model of the core with the sign-off power map
and the bump feed points gives about 1.5% of lateral drop with the mesh.
The drop from M9 down to the cells comes on top of that, and was 0.6%
with every M9 strap fed.

Each macro draws its current from the mesh through stacks on its M5
straps. A stack at every crossing of an M5 strap with the mesh (3,765 in
all) left too few M6 tracks over the macros for the nets that cross the
fourth regfile column to the cache's pins, and global routing overflowed
there. Only the stacks on every eighth mesh strap of each net are kept,
with the VDD and VSS stacks on neighbouring rails so that they block the
same M6 tracks. That leaves 482 stacks of six cuts, about 0.2 ohm for
each regfile and supply. The cut array of a stack fills the 0.144 um
height of the mesh strap, so its M6 pads are 0.132 um tall, within the
0.64 um width limit of M6 and not an even multiple of its 32 nm minimum
width. The cut pitch of 0.078 um keeps the V6 cuts 46 nm apart against
the 45 nm rule, and every connection that ends on M9 uses 0.114 um.

The rail stacks reach M9 through the mesh strap above them. The grid
generator gives each of them two V8 cuts of its own, which lie inside
the mesh via of the same crossing, and where an M9 strap straddles the
edge of a macro grid the rails under it are cut short and their V8 cuts
sit off the pitch of the mesh via, which breaks the V8 spacing. The grid
script therefore takes out the V8 vias of all 9,579 rail stacks.

The platform gives M8 and M9 no resistance, so every stage after the
floorplan sets them to 8.4 and 8.9 mOhm a square for its own drop
analysis. The grid check passes on VDD and VSS with every macro supply
pin connected. Fed at the bumps, the static drop at sign-off is below
2% on both supplies, against the specification's limit of 3%.

.. list-table:: Static drop fed at the bumps
   :header-rows: 1

   * - Supply
     - Worst drop
     - Place
     - Worst macro pin
   * - VDD
     - 1.94% (13.6 mV)
     - (119.0, 32.7)
     - 1.44%
   * - VSS
     - 1.92% (13.5 mV)
     - (87.1, 36.7)
     - 1.73%

Both worst places are rail ends beside a regfile column, each with a
clock buffer (BUFx16f) on it. The M9 strap nearest the macro gives these
rails no stack, because it lies over the macro (VSS) or straddles the
edge of the macro grid (VDD), so the last 4 to 6 um of each rail are fed
from a single rail stack further out.

Clock tree
----------

clk_core enters at the centre of the north edge. Its clock mux
(u_mux_core) stands in the top row under the pin, and the root buffer
(BUFx12f) in the row below it. The root buffer drives a short trunk that
ends on five equal loads at one tap point, three rows lower: the four
regional clock gates, placed as two mirrored pairs about the pin's axis,
and the buffer of the ungated branch under them. All of these lie in the
gate cluster's fence and are fixed in place. The trunk is built by the
clock tree script itself, so the tree builder never buffers it again.

Below each gate and below the ungated buffer the tree builder makes a
subtree of its own, with clock wires estimated on M5 and LVT buffers. The
fences are lifted while it runs, because it places no buffer inside a
region, and every new buffer then joins the fence in which it stands.
clk_sched and pclk get small trees of their own below their muxes.
scan_clk reaches the three muxes directly and, in shift mode, runs
through the same trees.

The macros' clock pins are held out of the tree builder, which would
give them a tree of their own. Each macro then gets a leaf buffer beside
the leaf buffer of its nearest register, on the same parent net, and that
buffer is sized so that the macro's clock arrives with its registers'.
The regfiles hang on the replay subtree, the cache on the ungated
branch, with no planned lead.

The subtrees differ in depth and span, so each one is padded under its
gate with BUFx4 cells, one at a time, until the middle of its arrival
range is within 4 ps of the latest subtree or of half a pad. The pads stay
in the gate cluster. The trunk, the pads and the macro buffers are kept
out of later repair.

The clk_sched and pclk trees reach only 145 and 90 registers, and left
alone they are 160 to 190 ps shorter than the clk_core tree. That does
not matter in functional mode, where every crossing between the domains
is bounded without regard to clock latency. In shift mode, however, one
clock runs through all three trees, and the early capture of the short
trees would make hundreds of shift paths between the domains miss hold,
the APB read data at the outputs too. Each small tree is therefore padded at
its root with a chain of BUFx4 cells, placed at the centre of its
registers, until the middle of its arrival range is within 4 ps of the
clk_core target or of half a pad. This takes six to eight pads a tree.
The same cell as in the clk_core pads keeps the trees in step across the
corners.

The figures below are the late rising arrivals at the slow corner, on
the extracted final layout, counted from each clock's port.

.. list-table:: Clock trees after routing
   :header-rows: 1

   * - Quantity
     - Value (ps)
     - Limit (ps)
   * - pin to each regional gate
     - 67.6 to 68.0
     - 160
   * - spread among the four gates
     - 0.4
     - 20
   * - insertion, input stage, estimator and detector
     - 279.1 to 286.2
     -
   * - insertion, replay (macros 287.7 to 294.6)
     - 278.8 to 294.6
     -
   * - insertion, gain
     - 289.9 to 294.6
     -
   * - insertion, output
     - 296.8 to 299.2
     -
   * - insertion, ungated (cache 295.0)
     - 288.0 to 295.0
     -
   * - insertion, every clk_core flop and macro clock pin
     - 278.8 to 299.2
     - 350
   * - skew over the clk_core domain, macros included
     - 20.4
     - 80
   * - insertion, clk_sched (145 flops, 6 pads)
     - 272.5 to 273.9
     -
   * - insertion, pclk (90 flops, 7 pads)
     - 282.4 to 283.9
     -

Routing
-------

Signals route on M2 to M7, clocks on M4 to M7. Global routing ends
without overflow. Its tightest spot lies at the mouth of the control band
beside the cache, at about 130% of what detailed routing fills with ease,
and under 3% of the die is above 100%.

The regfiles' M4 pins end 24 nm short of the macros' own M4 supply
stripes. A via dropped onto such a pin from M5 puts its M4 enclosure on
a stripe, which gave over a thousand shorts and spacing faults along the
pin edges. While detailed routing runs, an M5 blockage 0.12 um wide runs
along each macro's pin edge, so that the router enters the pins on M4
from the channel. The blockages are removed before the database is
written.

From the tree on, every stage times four scenes: functional mode at the
slow and the fast corner, and shift mode at both, with the macros'
typical Liberty in each. After the tree and again on the global routes,
setup is repaired in functional mode at the slow corner, and hold in both
modes at both corners, so that shift hold between the clock domains is
closed in layout as well. Hold repair uses the HB delay cells and leaves
a margin of 5 ps. The slew limit is repaired once more after hold
repair, because hold cells on the long nets into the macros broke it.
Setup repair can move every load of a buffer or inverter that it had
inserted onto another driver, and on the layout of commit 9c9e47d it
left 41 such cells with no load. After each repair the buffers,
inverters and delay cells that drive nothing are removed, so that every
cell serves the function.
The rows are filled with plain filler cells of each threshold voltage,
since decaps laid after routing can break spacing to the wires.

The ECO stage is the last one. It extracts the routed layout, repairs
whatever still misses timing or a limit, routes the change, and writes
the DEF and the netlist before the final extraction. Its DEF and GDS are
the layout that sign-off judges.

Compact floorplan
-----------------

Release 2.0 lays out the 1.1 netlist in a smaller outline with the same
stages and scripts. Only the settings in ``flow/compact_settings.tcl``
differ from 1.0's: the fixed core, the utilization band and region cap of
the floorplan check, and the routing gap at the cache's pin edge. Every
figure below is that of the layout signed off in run r15, and the
trial placements and global routes that fixed the outline are recorded
in run r14.

Compact outline
~~~~~~~~~~~~~~~

.. list-table:: Compact outline
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flops included (1.1 netlist)
     - 6,621 um2
   * - macros
     - 2,949 um2
   * - core, width x height
     - 157.680 x 97.200 um (15,326 um2), 365 groups of eight sites, 180 row pairs
   * - die, width x height
     - 162.000 x 101.520 um (16,446 um2)
   * - cells and macros over the core at the first placement
     - 62.5%
   * - mean cell density of the core outside the macros
     - 53.5%
   * - placed, taps and port buffers included (floorplan check)
     - 64.2%
   * - after the tree and repair on the global routes
     - 65.8%

The width is three bump pitches and the margin stays 2.16 um. The core
height of 97.2 um is the largest whole number of row pairs that keeps
the die under 16,500 um2 at that width with the 1.0 aspect near 1.6.

The floorplan check holds the compact layout to a band of 60% to 68%
and a region cap of 72%, against 53% to 63% and 65% at 1.0. The band's
upper edge lies two points above the utilization after the tree and
repair, and its lower edge keeps a layout that would fit a smaller
outline from passing unnoticed. The cap lies above the densest region
that routed in the trial (detect at 71.2%, with no global-route overflow
and 1.2% of the die above 100% of the routing supply) and above the
70.0% of the detect region here. ``make compact-floorplan-bad`` crowds
the detect region of the placed design with 2,400 buffers, which the
check must fail on both the band and the cap.

Compact regions
~~~~~~~~~~~~~~~

The order of the regions is 1.0's. The detect width again balances the
detect and gain regions, and comes out at 53.95 um against 63.39 um at
1.0.

.. list-table:: Regions of the compact floorplan
   :header-rows: 1

   * - Region
     - Place (x, y in um)
     - Cells at the floorplan (um2)
     - Area (um2)
     - Density at the floorplan
     - Placed
   * - detect
     - 2.16 to 56.14 at full height, and 56.14 to 76.70 north of the macros
     - 4,003
     - 5,854
     - 68.4%
     - 70.0%
   * - replay
     - the two channels, 65.50 to 79.80 and 97.56 to 111.87, y up to 69.36
     - 320
     - 1,923
     - 16.7%
     - 21.1%
   * - control
     - north band from 76.70 to 128.91, y from 69.86, and the routing gap
       121.23 to 128.91 from y = 56.86
     - 634
     - 1,612
     - 39.3%
     - 44.0%
   * - gates
     - 76.70 to 85.34, y from 96.12
     - 2
     - 28
     - 7.2%
     - 8.4%
   * - gain
     - 121.23 to 155.52 south of the cache, and 146.63 to 155.52 east of it
     - 1,540
     - 2,254
     - 68.3%
     - 68.2%
   * - output
     - 155.52 to 159.84 at full height
     - 123
     - 420
     - 29.3%
     - 30.8%

The replay channels keep the 15.30 um that leaves rows of 14 um for
taps, and the output strip keeps its least width of 4.32 um, so both are
as at 1.0. The regfile columns stand at x = 56.64, 80.30, 88.70 and
112.37 um in the orientations MY, R0, MY and R0.

Routing gap at the cache
~~~~~~~~~~~~~~~~~~~~~~~~

The cache macro stays on the north edge with its pins facing west. At
101.52 um its foot lies at y = 57.36 um, 12.5 um below the control band,
so about 40 of its 139 pins would face the back of the last regfile
column across 1 um of keep-outs, where 1.0's global route already had its
tightest spot. The cache stands 8.68 um east of that column instead
(``fp_cache_gap`` of 8.64 um, rounded up to the placement grid), and the
strip between them belongs to the open control band down to the cache's
foot. Those pins then reach the band's rows directly. In the trial the
gap took the share of the die above 100% of the routing supply from 3.9%
to 1.6% and the worst setup slack on the global routes from -36.8 ps to
0 (run r14).

Compact pins
~~~~~~~~~~~~

Ports, edges and order are 1.0's. The east edge cannot hold its 272 pins
at 0.384 um within the core height, so the floorplan reduces its pitch to
the largest multiple of the 0.048 um grid that fits.

.. list-table:: Pins of the compact outline
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Pitch
   * - west
     - 257
     - y = 1.596 to 99.900
     - 0.384 um
   * - east
     - 272
     - y = 5.244 to 96.300
     - 0.336 um
   * - north
     - 147
     - x = 41.820 to 105.564
     - 0.384 um

Compact power grid
~~~~~~~~~~~~~~~~~~

The grid is built by the same script with the same layers, widths and
pitches, so the M9 straps stand at the same x positions from the die's
west edge as at 1.0 and end at the narrower core. The feed and its
reason are in the plan, section Supply feed of release 2.0.

.. list-table:: Static drop of the compact layout
   :header-rows: 1

   * - Feed
     - Bump rows, y (um)
     - VDD
     - VSS
   * - first row of copies (bmrx_compact)
     - 27.00, 81.00
     - 1.40% (9.8 mV)
     - 1.86% (13.0 mV)
   * - second row stacked at the die pitch
     - 33.48, 87.48
     - 1.50% (10.5 mV)
     - 1.93% (13.5 mV)
   * - third row stacked at the die pitch
     - 39.96, 93.96
     - 1.66% (11.6 mV)
     - 2.09% (14.7 mV)

All three lie under the specification's 3% per rail, with the sign-off
power of the workload (82.39 mW) in run r15.

Floorplan of release 3.0
------------------------

Release 3.0 lays out the grade's netlist (39,453 cells) with 1.0's
floorplan: outline, core, pins, macro arrangement, region rule, power
grid and the band (53 to 63%) and cap (65%) of the floorplan check. The
regions are sized by 1.0's rule from the cell area of each region's
units, so their boxes follow the grade's netlist.

.. list-table:: Regions of 3.0 at placement (run r19) against 1.0
   :header-rows: 1

   * - Region
     - Area at 3.0 (um2)
     - Density at 3.0
     - Area at 1.0 (um2)
     - Density at 1.0
   * - detect
     - 7,136.1
     - 59.0%
     - 7,048.4
     - 58.7%
   * - replay
     - 1,922.5
     - 20.0%
     - 1,922.5
     - 20.3%
   * - control
     - 1,784.7
     - 39.2%
     - 1,738.0
     - 40.4%
   * - gain
     - 2,593.3
     - 58.1%
     - 2,727.6
     - 55.2%
   * - output
     - 452.9
     - 29.4%
     - 452.9
     - 29.7%

Cells and macros fill 57.7% of the core at placement (1.0: 57.3%) and
59% after the tree, repair and the hold ECO. The power grid and its M9
straps are 1.0's, and the IR drop of 3.0 with the macro power scaled to
1.25 GHz is in the integration notes, section Release 3.0.

Spare grid of release 3.1
-------------------------

Release 3.1 keeps every cell of the routed 3.0 layout in place and adds
69 spare clusters in the free sites of the placed regions (plan, section
"Production base of the grade: release 3.1"). Each region's rectangles
carry a grid of clusters whose cells have a half diagonal of at most
11 um, and the points then move toward the farthest logic cells that
they serve, so that no logic cell lies more than 10.17 um from a
cluster's point. A cluster starts as a block of five columns around its
point, kept inside its region's rectangle, and is legalized with the
start cells locked; half of its cells end within 1.5 um of the point
and all within 3.3 um. The gate
region takes its spares from the control band.

.. list-table:: Density before and after the spares (floorplan check, placement before fill)
   :header-rows: 1

   * - Region
     - Clusters
     - 3.0
     - 3.1
   * - detect
     - 31
     - 60.6%
     - 61.4%
   * - replay
     - 10
     - 20.6%
     - 21.3%
   * - control
     - 10
     - 45.8%
     - 46.8%
   * - gain
     - 13
     - 58.9%
     - 59.8%
   * - output
     - 5
     - 30.8%
     - 32.9%
   * - core
     - 69
     - 59.3%
     - 60.0%

The utilization stays inside 1.0's band (53 to 63%) and every region
under the 65% cap. The tie nets, the scan links and the 14 start nets
that gained a scan buffer were routed incrementally on the 3.0 wires,
with no router marker. ``runs/r23_spare.png`` marks each cluster with
a ring and draws the new scan links.
