r15: first full pass of the compact layout
==========================================

The compact layout of release 2.0 was built to GDS by ``make compact``
from the 1.1 netlist with the settings chosen in run r14, in the working
folder at commit 52c598b, with the views made by ``make compact-views``.
The sign-off command judged it three times on the same routed DEF
(sha256 d2004b22…):

- a whole run, ``signoff run signoff/bmrx_compact.toml -j 8``, before the
  2.0 views were committed and before the configuration had a record,
- the record run, ``signoff run signoff/bmrx_compact.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions``,
  which wrote the bmrx_compact rows of runs/signoff.csv (commit 151530a),
- a second whole run after the views were committed (commit 9cf732c).

The two feeds of the stacked rows were run with ``--only power,ir`` on
the same layout (``make compact-ir``).

Layout
------

.. list-table:: Stage times and results
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, grid, scan swap
     - 2 s
     - regions as in the floorplan document, section Compact floorplan
   * - placement
     - 18 s
     - 64.2% of the core, setup +22.6 ps at SS (the stage's estimate)
   * - scan stitching
     - 2 s
     - 8 chains, 10,178 flops
   * - clock tree
     - 64 s
     - clk_core insertion 272.1 to 299.8 ps at SS, pin to gate 67.6 to
       68.0 ps
   * - global route with repair
     - 35 s
     - no overflow, 1.6% of the die above 100% of the routing supply
   * - detailed route
     - 20 s
     - 0 router markers, 0 antenna violations
   * - finish and ECO stage
     - 13 s
     - nothing left to repair
   * - GDS
     - 25 s
     -

Detailed routing took 20 s against 107 s at 1.0, although its first
pass left more markers (4,579 against 3,756), which its later passes
cleared.

Sign-off
--------

The first whole run failed two checks and passed every other:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file views/2.0/*.lef
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bmrx_compact: run once with --record, and commit it
   PASS  goals        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL bmrx_compact (not signed off): 29 passed; failed: rebuilt, record

Both were expected at a first pass: the views and the record are made
from the layout that the run judges. ``make compact-views-commit``
committed the views, and the record run wrote the record. The second
whole run then gave the verdict below.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bmrx_compact: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Figures of 2.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - 2.0 (r15)
   * - die
     - 169.776 x 108.000 um, 18,336 um2
     - 162.000 x 101.520 um, 16,446 um2
   * - core
     - 165.456 x 103.680 um, 17,154 um2
     - 157.680 x 97.200 um, 15,326 um2
   * - utilization (sign-off placement)
     - 58.9%
     - 65.8%
   * - placed cells
     - 47,331
     - 46,710
   * - wire length
     - 365,718 um
     - 345,707 um
   * - setup at SS, func and shift
     - +24.7 ps, +5,175 ps
     - +21.5 ps, +5,431 ps
   * - setup at TT and FF, func
     - +208.4 ps, +273.2 ps
     - +213.9 ps, +291.0 ps
   * - hold at FF, func and shift
     - +9.659 ps, +9.659 ps
     - +10.544 ps, +10.544 ps
   * - clock skew (sign-off, at the registers)
     - 33.0 ps
     - 21.1 ps
   * - power of the workload
     - 82.45 mW
     - 82.39 mW
   * - IR drop, worst rail, first row
     - 1.94%
     - 1.86% (VSS)

No class of check needed a closure step beyond the 1.0 flow: the ECO
stage found nothing to repair, and every check passed at the first
whole run but the two above. The worst setup path at SS runs inside the detector's energy sums
(``u_energy/span[4]`` to ``g_window[3].energy[69]``, +21.5 ps), the path
that synthesis already named as its latest. The worst hold endpoint at FF
is +10.544 ps in both modes.

Stacked rows
------------

.. list-table:: Static drop by row of copies stacked at the die pitch
   :header-rows: 1

   * - Row
     - Bump rows, y (um)
     - VDD
     - VSS
   * - 1 (bmrx_compact)
     - 27.00, 81.00
     - 1.40% (9.8 mV)
     - 1.86% (13.0 mV)
   * - 2 (bmrx_compact_row2)
     - 33.48, 87.48
     - 1.50% (10.5 mV)
     - 1.93% (13.5 mV)
   * - 3 (bmrx_compact_row3)
     - 39.96, 93.96
     - 1.66% (11.6 mV)
     - 2.09% (14.7 mV)

The worst points are the supply pins of the first slice's regfiles, at
(60.8, 19.1) um on VDD and (84.5, 18.7) um on VSS, in every row. The
drop grows by about 0.1 point per row as the bump rows move north of
the macros.

Own checks
----------

Each ran on the compact layout with its bad input, in the working folder
after the second whole run (``make compact-floorplan
compact-floorplan-bad compact-scan compact-sim compact-views
compact-checks compact-checks-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - floorplan, compact band and cap
     - pass: utilization 64.2%, detect 70.0%, gain 68.2%, control 44.0%,
       output 30.8%, replay 21.1%, gap 8.68 um
     - 2,400 buffers added to the detect region: fails on utilization
       69.2% and detect 83.2%
   * - scan chains and shift, placed and routed netlist
     - pass: 8 chains, 10,178 flops, none left out, 13,776 bits shifted
     - two chains trading their SI nets: both checks fail
   * - four-state reset check and long run (1.1 sources)
     - pass
     - short reset and open gate fail the reset check, the BURSTS[15]
       mutant fails the long run
   * - views check
     - pass: pins west 257 at 0.384 um, east 272 at 0.336 um, north 147
       at 0.384 um
     - fast model with slow delays, and conv_valid moved off the west
       edge: both fail
   * - clock report, sign-off SPEF at SS with OCV
     - pass: insertion 271.5 to 300.0 ps, skew 70.8 ps, pin to gate 67.3
       to 67.8 ps, spread 13.4 ps, enable slack +142.6 ps (u_cg_replay)
     - insertion limit of 1 ps fails, and a SPEF dated before the
       database fails
   * - idle power at SS, TT beside it
     - pass: 7.01% (1.83 mW against 26.1 mW), 5.91% at TT
     - a limit of 1% fails, and a SPEF dated before the database fails
       before the first simulation
   * - SLVT share
     - pass: 10.98% of logic cells, 7.04% with taps and fill
     - a limit of 1% fails

What failed or went unchecked
-----------------------------

Between the first whole run and the own checks the layout stages ran
again in the working folder and wrote the same DEF (same sha256) with a
later date. The clock report and the power ratio then refused the
sign-off SPEF as older than the database, as they must:

.. code-block:: text

   clock report: FAIL, sign-off SPEF build/signoff/bmrx_compact/parasitics/SS.spef is older than the database build/compact/pnr/7_eco.def

The second whole run extracted the parasitics again and the checks ran
on them. The east VSS pad (x = 165.51 um) lies outside the die and is
left out of every feed, which can only raise the drop. Rows of copies
beyond the third were not analysed.
