r22: release 3.0, with 1.0, 1.1 and 2.0 rebuilt
================================================

``make release`` ran in a fresh clone of commit 25db45e, with an empty
HOME, a build folder of its own and the specification's lock beside the
clone, so that the lock check was judged (it was not applicable at r16).
The release target built what the releases share first (1.0's layout and
views, the patched sources, both netlists of the 1.1 function and the
grade's netlist), then ran the four releases' layouts, views, own checks
and sign-off runs side by side, each on its own cores.

Two of the four runs stopped on the way, both on the order of the
parallel runs, not on the design:

* The ECO release stopped at its first step, because its make and the
  1.0 release's make checked the 1.0 stage checksums at the same time,
  and one moved the other's new checksum file away (``mv: cannot stat
  'build/pnr/1_floorplan.hash.new'``). Commit 5cc7371 gives each make
  its own file. The clone was updated to commit 609c65b (that fix and
  documents only), and ``make signoff-eco1 SIGNOFF_FLAGS=--release`` ran
  on the same build beside the other releases.
* The sign-off of 2.0 ran before the ECO's routed DEF existed, which is
  its frozen start, and failed its frozen check on the missing file
  (30 other checks passed). Commit 78e91a4 builds the ECO layout before
  the releases go side by side. ``make signoff-compact
  SIGNOFF_FLAGS=--release`` ran again on the same build once the ECO
  layout was there.

The routed DEFs were then compared with their digests, and the record
runs of bmrx, bmrx_eco1 and bmrx_fast ran one at a time beside the
second run of 2.0. The record run of bmrx left ``runs/signoff.csv``
unchanged.

Verdicts
--------

.. list-table:: Sign-off with ``--release``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Goals
   * - bmrx (1.0)
     - SIGNOFF PASS, 30 passed; frozen, antenna, levels and faults not
       applicable; lock passed
     - 2 of 2 (8 samples per cycle, die 18,336 um2)
   * - bmrx_eco1 (1.1), after the fix
     - SIGNOFF PASS, 31 passed; antenna, levels, faults not applicable
     - 8 of 8
   * - bmrx_compact (2.0), run again
     - SIGNOFF PASS, 31 passed; antenna, levels, faults not applicable;
       frozen 2 of 2 against the ECO's DEF
     - 7 of 7 (die 16,446 um2, setup +21.5 ps, hold +10.544 ps)
   * - bmrx_fast (3.0)
     - SIGNOFF PASS, 31 passed; antenna, levels, faults not applicable
     - 5 of 5: period 0.8 ns (at most 0.80001), hold at FF +11.003 ps
       in func and in shift (at least +9)

The record check of every run compared its figures with the committed
``runs/signoff.csv`` (bmrx_fast's rows from run r21) and passed. The
lock check passed in every configuration: 0 of 73 locked files missing
or changed.

.. list-table:: Figures of 3.0 against 1.0 in this run
   :header-rows: 1

   * - Figure
     - bmrx (1.0)
     - bmrx_fast (3.0)
   * - period
     - 0.8889 ns
     - 0.8 ns (design file 0.80001 ns)
   * - setup at SS / TT / FF, func
     - +24.7 / +208.5 / +273.2 ps
     - +17.4 / +155.3 / +212.4 ps
   * - setup at SS, shift
     - +5,175.8 ps
     - +5,247.8 ps
   * - hold at SS / FF, func
     - +36.9 / +9.659 ps
     - +41.6 / +11.003 ps
   * - hold at SS / FF, shift
     - +37.6 / +9.659 ps
     - +39.6 / +11.003 ps
   * - power
     - 82.45 mW
     - 91.51 mW
   * - IR drop, worst rail
     - 1.94%
     - 2.82% (VSS)
   * - synthesized cells
     - 39,328
     - 39,453
   * - line and branch coverage
     - 99.6%, 98.3%
     - 99.6%, 98.4%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the survivor is BURSTS[15], caught by the
       long run)

Routed DEFs
-----------

``make defs-check`` passed in the release build: the routed DEFs of 1.0
(cd926dc7…), the ECO (230699db…) and 2.0 (d2004b22…) equal their
releases, and the 3.0 DEF (1b79fbf4…) equals the one of run r21.
``make defs-check-bad`` failed on the changed digest, as it must.

Own checks
----------

On the 2.0 layout the rerun's make passed the views check, the view
digests of 2.0 (netlist equal, GDS and SPEF equal with the write time
set aside) and their bad input, the floorplan, scan, reset and long-run
checks and the feed check, each with its bad input, before its sign-off.
The checks after its sign-off (clock report, idle power, SLVT share and
the stacked rows' drop) were still running when these records were
written, and are not counted here. They passed on the same routed DEF
(sha256 d2004b22…) in run r16.

On the 1.0 layout: floorplan, scan chains and shift on the placed and the
routed netlist, the reset check and the long run, views check, clock
report, idle power 6.86% at SS (5.86% at TT), SLVT 9.63%, each passing
and each failing on its bad input. On the ECO layout and the 3.0 layout
the same checks ran in their own releases' targets, and on 3.0 also the
RTL comparison with 1.1 (lockstep seeds 1 to 3 in 21, 40 and 57 s, the
proof in 104 s) and the floorplan check's bad input.

Time
----

The shared part took 16 minutes. The four releases side by side took
about two hours (1.0 finished after 80 minutes, 3.0 after 143), most of
it in the sign-off runs' gate-level simulation builds, which compile one
netlist on one core each. The second run of 2.0 took 55 minutes.

What went unchecked
-------------------

The record runs of bmrx_eco1, bmrx_fast and bmrx_compact had not ended
when these records were written; every --release run compared its
figures with the committed records and passed. CI was timed only beside
the release run (1,767 s on four cores, over its 20-minute aim).
