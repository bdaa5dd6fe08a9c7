r19: first placement and global route of the grade
===================================================

The grade's netlist (run r18, 39,462 cells) was placed with its scan
chains stitched, then given its clock trees and globally routed with
repair (``make fast-place fast-floorplan fast-grt``, commit 2d232c3,
build folder ``build/fast``), with 1.0's layout stages and settings.
The 1.0 layout at the same stages, rebuilt in the same session, stands
beside it.

Findings
--------

The placement fits 1.0's band and cap: 57.7% of the core (band 53 to
63%), the detect region at 59.0% and gain at 58.1% (cap 65%). The
regions are sized by 1.0's rule from each region's cell area, so the
detect region is 1.2% larger and the gain region 4.9% smaller than at
1.0. Global routing ends with no overflow on any layer. 2.3% of the die
lies above 100% of what detailed routing can fill (1.0: 2.1%), and the
tightest spot is at the mouth of the channel west of the fourth regfile
column, below the cache (121%). The hot spots are 1.0's, at the mouths
of the macro columns (``r19_congestion.png`` against
``r19_congestion_10.png``).

After repair on the global routes, setup at SS misses by 6.7 ps at two
endpoints. 1.0 at 888.9 ps missed by 13.8 ps at the same stage and
closed after detailed routing with +24.7 ps, so the grade went on to
routing with 1.0's settings. ``flow/fast_settings.tcl`` set nothing at
this run; its one setting, the ECO's hold margin, came from the first
full pass (run r20). The clock tree met 1.0's targets on the global routes
(insertion 289.0 to 314.2 ps, skew 25.2 ps, pin to gate 68.0 to 68.6
ps).

.. list-table:: Grade against 1.0 at placement and global route
   :header-rows: 1

   * - Figure
     - 1.0 at 888.9 ps
     - 3.0 at 800 ps
   * - cells and macros over the core, placed
     - 57.3% (9,826 um2)
     - 57.7% (9,894 um2)
   * - detect / gain / control density, placed
     - 58.7% / 55.2% / 40.4%
     - 59.0% / 58.1% / 39.2%
   * - setup at placement, flow's estimate before stitching
     - +25.9 ps
     - +20.2 ps
   * - setup on the global routes, before / after repair
     - -71.0 ps (195) / -13.8 ps (2)
     - -46.2 ps (12) / -6.7 ps (2)
   * - overflow, any layer
     - 0
     - 0
   * - die above the routing supply; tightest spot
     - 2.1%; 123%
     - 2.3%; 121%
   * - global-route wire
     - 452,493 um
     - 453,339 um
   * - utilization after repair
     - 59%
     - 59%

.. list-table:: Routing use by layer on the global routes (3.0)
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Usage
     - 12.6%
     - 18.1%
     - 26.3%
     - 14.0%
     - 33.7%
     - 16.8%

On the stitched placement, with estimated wires and ideal clocks
(``make fast-timing``), 37 endpoints were below zero, by up to 47.0 ps:
the power unit's squares (4, -47.0 ps), the gain apply units' products
from the code queue (23, -30.2 ps), one east output (-31.7 ps), and the
gain loop (5, -14.5 ps). The tree's repair and the global route's
repair took all but two.

What went unchecked
-------------------

Only one placement was made; no other setting was tried, as none was
needed. The SLVT share is judged on the routed layout (run r20).
