r11: release 1.0
================

Release 1.0 is commit e27f2cd. The release run was ``make release`` in a
fresh clone of that commit, with an empty HOME and a build folder of its
own, the layout stages pinned to seven cores and the sign-off command at
``-j 8``::

    HOME=$(mktemp -d) THREADS=8 LAYOUT_CPUS=8-14 VIEW_CPUS=8-14 make release

It rebuilt synthesis, every layout stage to GDS and the hand-off views,
ran the floorplan, scan, reset, views and long-run checks with their bad
inputs, the sign-off command with ``--release``, the project's own checks
with their bad inputs, and then the record run that renewed
runs/signoff.csv from the same build. The routed DEF is equal byte for
byte to the one of runs r09 and r10 (the layout of commit 6274a7c), and
the GDS differs from theirs only in its header date.

.. list-table:: Time
   :header-rows: 1

   * - Part
     - Minutes
   * - synthesis, layout to GDS and views
     - 8
   * - floorplan, scan, reset, views and long-run checks
     - 1
   * - sign-off with ``--release``
     - 18
   * - own checks and their bad inputs
     - 10
   * - record run
     - 10
   * - whole run
     - 48

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with the committed
runs/signoff.csv of r10, and all 20 were within 2%. Of the 105 figures
in the report, only the RTL simulation time differs from r10 (1.111
against 1.110 s). The record run (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``)
wrote the same values back.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass: utilization 57.3% at placement, detect 58.7%, gain 55.2%,
       control 40.4%, output 29.7%, replay 20.3%
   * - scan chains and shift on the stitched netlist, and the broken chain
     - pass: 8 chains, 10,178 flops, longest 1,658, none left out, 13,776
       bits shifted; the broken chain fails both
   * - scan chains and shift on the routed netlist
     - pass: 8 chains, 10,178 flops, none left out, 13,776 bits shifted
       (run by hand on the release build, see below)
   * - four-state reset check and its two bad inputs
     - pass; both bad inputs fail
   * - views check and the bad fast model
     - pass; the bad model fails
   * - long burst-count run and the BURSTS[15] mutant
     - pass in 36 s; the mutant run fails on the read of 32,768
   * - clock report at SS with OCV, and the 1 ps insertion limit
     - pass: insertion 307.5 ps, skew 76.4 ps, pin to gate 67.4 to
       67.8 ps, spread 13.4 ps, worst enable +175.1 ps (u_cg_gain); the
       bad limit fails
   * - idle against full-load power, and the 1% limit
     - pass: 6.86% at SS (1.79 against 26.1 mW), 5.86% at TT; the bad
       limit fails
   * - SLVT share, and the 1% limit
     - pass: 9.63% of 47,187 logic cells, 5.52% with taps and fill; the
       bad limit fails

``make signoff`` at the release commit runs the chain check and the
shift simulation on the stitched netlist of the placement stage. The
same two checks were run by hand on the routed DEF and netlist of the
release build (``scripts/scan_chains.py`` on ``build/pnr/7_eco.def``,
then the shift simulation on ``build/pnr/7_eco.v``), and both passed.
``make scan-routed`` now runs them, and ``make signoff`` calls it.

The hand-off clock report (``build/views/bmrx_clock_report.txt``) equals
the clock report of the checks apart from the names of the SPEF and
database, since the hand-off SPEF equals the sign-off extraction.

Not run or not judged
---------------------

The frozen, antenna, levels and faults checks had nothing to judge: no
[frozen] table (no ECO), no antenna rules in the kit, no hardened block
inside and no [[fault]] entry. DRC ran on 38 of the die's 187 windows.
LVS traced the GDS's wiring to the cells' pins without device
extraction. The paths through the memory macros, their power and the IR
drop rest on typical-only views and are estimates.
