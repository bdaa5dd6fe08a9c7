r14: trial placements and global routes of the compact outline
==============================================================

The compact outline of release 2.0 (die 162.0 x 101.52 um, core
157.68 x 97.2 um) was placed and globally routed with the 1.1 netlist
before the outline and the floorplan were fixed (plan, section "Compact
outline and release 2.0"). Each trial ran the stages from the floorplan
to the global route with its repairs (``make compact-grt``), in the
working folder on top of commit 9f8744e with the layout settings of
commit 80efd7b, each with its own build folder. The trials differ only
in the routing gap between the last replay column and the cache's pin
edge (``fp_cache_gap``) and, in one, the least width of the output strip
(``fp_output_min_width``). The chosen settings are those of
``flow/compact_settings.tcl`` at commit 52c598b.

Findings
--------

With 1.0's arrangement and the cache 1 um from the last replay column,
global routing ends without overflow on any layer, but 3.9% of the die
lies above 100% of what detailed routing can fill (1.0: 2.1%), and the
tightest spot is at the cache's pin edge, at (124.3, 88.9) um, 121%. The
congestion picture shows the band mouth beside the cache hot from the
top of the fourth regfile column up into the control band, the mouth of
the west channel, and the east channel along the pins of the fourth
column. The cache's foot stands at y = 57.36 um, 12.5 um below the
control band, so about 40 of its west pins face the back of that column.
Setup after repair on the global routes is -36.8 ps at SS (8
endpoints, the worst a code-queue register in the gain region).

A gap of 8.64 um opens the control band down to the cache's foot. The
share above 100% falls to 1.6%, the congestion at the east channel is
gone, and setup on the global routes is met after repair. The gap costs
the detect and gain regions 1 and 3 points of placed density, since the
detect width shrinks by 2.6 um to keep the two balanced. A gap of
4.32 um was worse than none (4.6% above 100%), with its tightest spot
again at the cache's pin edge. A
gap of 12.96 um improved the share only to 1.2% for another 1.2 points in
the detect region. A narrower output strip (3.24 um) gave the gain region
0.7 points back but raised the share again to 1.7%. The gap of 8.64 um
was kept, with the 1.0 output strip.

.. list-table:: Trials at the compact outline
   :header-rows: 1

   * - Gap (um)
     - Output strip (um)
     - Placed detect / gain / control
     - Setup at placement (ps)
     - Above 100% of routing supply
     - Tightest spot (um)
     - Setup on the global routes, repaired (ps)
     - Global-route wire (um)
   * - 1.0
     - 4.32
     - 69.0% / 65.3% / 51.6%
     - +27.3
     - 3.9%
     - (124.3, 88.9), 121%
     - -36.8
     - 467,639
   * - 4.32
     - 4.32
     - 69.3% / 67.4% / 48.0%
     - +17.3
     - 4.6%
     - (126.5, 90.1), 119%
     - -1.3
     - 484,954
   * - **8.64**
     - 4.32
     - 70.0% / 68.2% / 44.0%
     - +22.6
     - 1.6%
     - (120.8, 67.3), 116%
     - 0
     - 435,106
   * - 12.96
     - 4.32
     - 71.2% / 68.4% / 40.4%
     - +21.1
     - 1.2%
     - (133.4, 60.4), 117%
     - 0
     - 427,905
   * - 8.64
     - 3.24
     - 69.5% / 67.5% / 43.2%
     - +16.6
     - 1.7%
     - (130.0, 76.4), 121%
     - 0
     - 448,425

Setup at placement is the placement stage's estimate at SS in func.
On the chosen trial's global routes, before their repair, two endpoints
missed setup at SS (worst -16.9 ps), both in the gain region's code
queue (``u_back/u_codeq/head`` bits), as in the first trial, whose
worst endpoint was ``u_back/u_codeq/apply_code[6]``. Repair met both.
Every trial ended its global route with no overflow on any layer. The
chosen layout's demand by layer after repair is 14.0% on M2, 19.4% on
M3, 28.7% on M4, 15.2% on M5, 35.2% on M6 and 17.4% on M7 (1.0: 12.8%,
18.1%, 27.1%, 14.1%, 33.7% and 16.3%).

Band and cap
------------

The chosen layout places at 64.2% of the core (floorplan check) and
reaches 65.8% after the tree and repair, against 57.3% and 58.9% at 1.0.
The 1.0 floorplan check (53 to 63%, regions at most 65%) would fail it on
both counts. The compact layout gets a band of 60% to 68% and a region
cap of 72%: the densest region that routed in the trials was detect at
71.2%, and the band's top lies two points above the utilization after
repair (floorplan document, section Compact floorplan).

Pictures
--------

The placement of the chosen trial, and the congestion drawn from a global
route of the same placed design by ``flow/congestion_image.tcl`` (red
is at or above the routing supply), first without and then with the gap:

.. image:: r14_place.png
   :alt: compact placement; detect in the west, four regfile columns, the cache 8.7 um east of them

.. image:: r14_congestion_gap1.png
   :alt: congestion with the cache beside the last column; hot band mouth and east channel

.. image:: r14_congestion.png
   :alt: congestion with the 8.64 um gap; the hot spot shrinks to the top of the last column

The pictures' own global route is the open tool's, run on the DEF, so
its map differs in detail from the figures in the table, which are the
layout flow's.

What went unchecked
-------------------

The trials judged routability by the global route alone. Detailed
routing, extraction and sign-off were run on the chosen layout only (run
r15). Smaller outlines were not tried, because the goal's outline routed
without overflow and the die goal was met at the first attempt.
