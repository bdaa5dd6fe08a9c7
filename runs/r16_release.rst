r16: release 2.0
================

Release 2.0 is commit ec7d82a. The release run was ``make release`` in a
fresh clone of that commit, with an empty HOME and a build folder of its
own, the whole run pinned to eleven cores, the layout stages to seven of
them and the sign-off command at ``-j 8``::

    HOME=$(mktemp -d) taskset -c 4-14 env THREADS=8 LAYOUT_CPUS=8-14 VIEW_CPUS=8-14 \
      PNR_CPUS=8-14 COMPACT_CPUS=8-14 make release

It rebuilt release 1.0 and release 1.1 as at r13, with their views, own
checks and sign-off, then release 2.0: the compact layout from the 1.1
netlist, its views, the floorplan check with its crowded bad input, the
scan checks on the placed and routed netlist, the reset check and the
long run of the 1.1 sources, the feed check, the sign-off command on
bmrx_compact with ``--release``, the clock report, power ratio and SLVT
share with their bad inputs and the stale SPEF, and the drop of the
second and third stacked rows. A record run for each configuration came
last.

The 1.0 routed DEF equals the one of runs r09 to r13 byte for byte, the
ECO's routed DEF equals the one of runs r12 and r13, and the compact
routed DEF equals the one of run r15 (sha256 d2004b22…). The committed
views of all three releases equal the rebuilt ones (rebuilt 8 of 8 in
each configuration). The three record runs wrote runs/signoff.csv back
unchanged.

.. list-table:: Time
   :header-rows: 1

   * - Part
     - Minutes
   * - 1.0: synthesis, layout to GDS and views
     - 8
   * - 1.0: sign-off with ``--release``
     - 18
   * - 1.0: own checks and their bad inputs
     - 8
   * - 1.1: patched sources, synthesis, equivalence, ECO stages, views
     - 4
   * - 1.1: floorplan, scan, reset and long-run checks, sign-off with ``--release``
     - 30
   * - 1.1: own checks and their bad inputs
     - 7
   * - 2.0: compact layout to GDS and views
     - 4
   * - 2.0: floorplan, scan, reset, long-run and feed checks
     - 1
   * - 2.0: sign-off with ``--release``
     - 27
   * - 2.0: own checks and their bad inputs
     - 8
   * - 2.0: drop of the second and third rows, side by side (from commit 492b1dc, below)
     - 11
   * - record runs of the three configurations
     - 32
   * - whole run
     - 147 (8,796 s), and 11 for the rows afterwards

The run shared the machine with the CI run below on four other cores,
and with a sign-off run and own checks of the working folder for its first
30 minutes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bmrx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bmrx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS bmrx_compact: 30 passed; not applicable: lock, antenna, levels, faults

All three with the release bars on and the pending list empty. The lock
check is not applicable in the clone, which holds no copy of the
specification's lock beside it. In the working folder it passed for
bmrx_compact on the same commit's files (run r15). bmrx_compact: goals
7 of 7 (die 16,446 um2 of at most 16,500, setup at SS +21.5 ps in func
and +5,431 ps in shift, hold at FF +10.544 ps in both modes), frozen 2
of 2 (ports and pin order equal to the 1.1 routed DEF), rebuilt 8 of 8
against ``views/2.0``, record 20 of 20, equivalence and the RTL check
against the 1.1 sources, bench, gate-level runs, mutants 30 of 30 and
19 of 20, coverage 99.6% and 98.4%, DRC 0 judged markers, LVS pass, IR
1.86%.

Every sign-off figure of bmrx_compact equals the one of run r15, and
those of bmrx and bmrx_eco1 equal r11 and r13.

The release run did not run the drop of the second and third stacked
rows. At ec7d82a each row's target had a pattern rule, which make never
searches for a phony target, so ``make compact-ir`` ended with "Nothing
to be done" for both and the run went on without an error. Commit
492b1dc gives each row a rule of its own and changes nothing else. It
was pulled into the release clone, and ``make compact-ir`` ran there on
the release build, which it left as it was (no stage ran again; the
compact DEF kept its sha256). Both rows equal run r15:

.. list-table:: Drop of the stacked rows
   :header-rows: 1

   * - Row
     - VDD
     - VSS
   * - 1 (bmrx_compact)
     - 1.40%
     - 1.86%
   * - 2 (bmrx_compact_row2)
     - 1.50%
     - 1.93%
   * - 3 (bmrx_compact_row3)
     - 1.66%
     - 2.09%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - 2.0
   * - floorplan (band and cap of the layout)
     - pass
     - pass
     - pass, and fails on the crowded placement
   * - scan chains and shift on the routed netlist
     - pass, 13,776 bits
     - pass
     - pass
   * - reset check and long run
     - pass
     - pass
     - pass (1.1 sources)
   * - views check and its two bad inputs
     - pass
     - pass
     - pass
   * - clock report: insertion, skew, worst enable slack
     - 307.5 ps, 76.4 ps, +175.1 ps
     - 307.5 ps, 76.2 ps, +175.1 ps
     - 300.0 ps, 70.8 ps, +142.6 ps
   * - idle power at SS
     - 6.86%
     - 6.91%
     - 7.01%
   * - SLVT share of logic cells
     - 9.63%
     - 9.60%
     - 10.98%

Every bad input failed as it must in each of the three layouts, the
stale SPEF included (clock report and power ratio).

CI
--

``.ci/run`` in a fresh clone of commit 8235470 (the release commit's
Makefile and scripts, with documents added), empty HOME, pinned to four
cores while the release run held the others: passed in 1,034 s, within
the aim of 20 minutes. It now also synthesizes the 1.1 sources, places
the compact layout and runs its floorplan check with the bad input.

What went unchecked
-------------------

The stacked rows' drop within ``make release`` itself (see above, run
afterwards on the same build). The lock check (see above). Rows of copies beyond the third. The east
VSS pad of the compact outline, left out of the feed.
