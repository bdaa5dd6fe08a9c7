r13: release 1.1
================

Release 1.1 is commit 6298c59. The release run was ``make release`` in a
fresh clone of that commit, with an empty HOME and a build folder of its
own, the layout stages pinned to seven cores and the sign-off command at
``-j 8``::

    HOME=$(mktemp -d) THREADS=8 LAYOUT_CPUS=8-14 VIEW_CPUS=8-14 PNR_CPUS=8-14 make release

It rebuilt release 1.0 (synthesis, every layout stage to GDS, the
hand-off views, the floorplan, scan, reset, views and long-run checks
with their bad inputs, the sign-off command on bmrx with ``--release``
and the project's own checks with their bad inputs), then release 1.1
(the patched sources, their synthesis and its equivalence with the
patched RTL, the ECO stages on the rebuilt 1.0 database, the 1.1 views,
the same own checks on the ECO layout and the patched sources, the
sign-off command on bmrx_eco1 with ``--release`` and the checks on its
parasitics), and last a record run for each configuration. The 1.0
routed DEF equals the one of runs r09 to r12 byte for byte, the ECO's
routed DEF equals the one of run r12, and the 1.1 views equal those
committed in ``views/1.1``. Both record runs wrote runs/signoff.csv back
unchanged, so the file needed no new commit.

.. list-table:: Time
   :header-rows: 1

   * - Part
     - Minutes
   * - 1.0: synthesis, layout to GDS and views
     - 5
   * - 1.0: floorplan, scan, reset, views and long-run checks
     - 1
   * - 1.0: sign-off with ``--release``
     - 14
   * - 1.0: own checks and their bad inputs
     - 5
   * - 1.1: patched sources, synthesis, equivalence, ECO stages, views
     - 5
   * - 1.1: floorplan, scan, reset and long-run checks
     - 1
   * - 1.1: sign-off with ``--release``
     - 24
   * - 1.1: own checks and their bad inputs
     - 3
   * - record runs, 1.0 and 1.1
     - 19
   * - whole run
     - 77

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bmrx_eco1: 31 passed; not applicable: antenna, levels, faults

Both with the release bars on and the pending list empty. bmrx: rebuilt
8 of 8, goals 2 of 2, record 20 of 20 within 2% of runs/signoff.csv.
bmrx_eco1: frozen 6 of 6 (ports, pins, pin order, outline, clock tree
and placement unchanged against the 1.0 routed DEF), rebuilt 8 of 8
against ``views/1.1``, goals 8 of 8 (cells added 144 of at most 250,
cells moved 0, setup at SS +24.7 ps in func and +5,175 ps in shift, at
least +20; hold at FF +9.659 ps in both modes, at least +9), record 20
of 20, equivalence with the resynthesized patched RTL, bench 12 runs,
gate-level runs of the synthesized and the final netlist from four
start states, mutants 30 of 30 and 19 of 20, coverage 99.6% and 98.4%,
DRC 0 judged markers, LVS pass, IR 1.94% and 1.92%.

Figures
-------

Every sign-off figure of both configurations equals the one of runs r11
(1.0) and r12 (1.1): setup func +24.7 / +208.4 / +273.2 ps at SS / TT /
FF for 1.1 (+208.5 at TT for 1.0), hold +9.659 ps at FF in both modes,
power 82.45 mW, wire length 364,143 um (1.0) and 365,718 um (1.1).

Own checks, 1.0 layout and 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Floorplan
     - pass
     - pass
   * - Scan chains, shift on the routed netlist
     - 8 chains, 13,776 bits; both fail on the broken chain
     - the same
   * - Four-state reset check
     - pass, both bad inputs fail
     - pass on the patched RTL, both bad inputs fail
   * - Long burst-count run
     - pass (18 s), fails on the BURSTS[15] mutant
     - pass (19 s), fails on the mutant
   * - Views check
     - pass, fails on the bad fast model
     - pass, fails on the bad fast model
   * - Clock report at SS with OCV
     - insertion 307.5 ps, skew 76.4 ps, pin to gate 67.4 to 67.8 ps,
       spread 13.4 ps, enable +175.1 ps
     - insertion 307.5 ps, skew 76.2 ps, pin to gate 67.4 to 67.8 ps,
       spread 13.4 ps, enable +175.1 ps
   * - Idle power at SS (TT)
     - 6.86% (5.86%)
     - 6.91% (5.90%)
   * - SLVT share of logic cells
     - 9.63%
     - 9.60%

Each of the last three fails on its bad limit on both layouts, and the
clock report fails on the 1 ps insertion limit.

CI
--

``.ci/run`` on a fresh clone of commit 6298c59 with an empty HOME,
pinned to four cores while the release run used the other eleven,
passed in 1,099 s (``make ci``, with the patched bench after the 1.0 one).
With the two benches side by side (commit 5cdef39), ``.ci/run`` on a
fresh clone pinned to eight cores passed in 782 s.
