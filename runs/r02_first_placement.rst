r02: first placement on the designed floorplan
==============================================

Commit 319206e (flow) on the netlist of 5c6311e (NUM_WINDOWS = 4),
``make place`` with four threads. Floorplan, grid, scan swap and
placement took about 20 s together.

The outline is sized from the synthesized area with every flop counted
at the size of its scan flop, so that cells and macros fill 56% of the
core. The detect region's width is chosen so that the detect and gain
regions reach the same density.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 165.456 x 103.680 um
   * - standard cells (scan flops in place)
     - 6,846 um2
   * - macros
     - 2,949 um2
   * - utilization after placement
     - 57.1%
   * - instances
     - 47,153 (43,900 cells, 3,244 taps, 9 macros)
   * - SLVT share of instances
     - 8.8%

.. list-table:: Region density after placement
   :header-rows: 1

   * - Region
     - Density
   * - detect
     - 58.0%
   * - gain
     - 56.3%
   * - control (open)
     - 38.9%
   * - output
     - 30.5%
   * - replay channels
     - 21.0%
   * - gate cluster
     - 7.9%

Setup at the slow corner in func mode, with ideal clocks, scan flops,
clock gates, 5% derates and uncertainty: WNS +24.7 ps, TNS 0, against the
requirement of no worse than -44 ps. Global placement ended at an overflow
of 0.097 and the routability estimate put the tightest spot at 118% of
capacity, with 1% of the die over 100%.

Three failures came up while the stages were brought up, each fixed at
its cause:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause and fix
   * - ``GPL-0301 Utilization 302% exceeds 100% in region top-level``
     - Fences closed the whole core to cells outside the units; the
       control band is now left open, and repair buffers that land in a
       fence join it before each legalization.
   * - ``PDN-0179 Unable to repair all channels``
     - M8 straps over the rows left rails without a via; M8 now runs over
       the macros and in the ring, and the rails join the M9 straps.
   * - ``GPL-0303 Region replay has no free row area``
     - Rows of 14.09 um in the channels fell under the 14 um minimum; each
       channel is widened until its rows keep 14 um and four sites.

The early sign-off run on the placed DEF passes (lock, taps, exceptions,
constrained, sdc), and the placed netlist is proved equal to the RTL.
Not checked at this stage: hold, clock tree figures, routing, IR drop and
power.
