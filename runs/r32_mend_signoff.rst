r32: the sign-off of release 3.4 from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit 51ce69e with its own
build folder and an empty HOME (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``), from 20:53 to 23:56 UTC, 10,993 s, beside CI
and a few layout checks of the working build. The record option wrote
the 18 main figures of bmrx_mend to the clone's ``runs/signoff.csv``,
which the commit of this record adds.

The clone rebuilt the 3.4 sources, synthesis and its proof
(EQUIVALENT), the layout with a routed DEF byte-equal to r31's
(5239f677...), the views, and passed every own check before the
sign-off command with its bad input: LEF equal to 3.3's, floorplan and
crowded placement, spares (reach at most 11.20 um), reset check and
long run, mend-tests and mend-tests-before, the cache-port checker.

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 10140 s
   PASS  gatesim      24 of 24 items passed, 10173 s
   PASS  drc          3 of 3 items passed, 10181 s
   PASS  ir           2 of 2 items passed (1.7419 % VDD, 1.7863 % VSS)
   PASS  mutants      2 of 2 items passed (100 %, control 90 %)
   PASS  goals        5 of 5 items passed
   ERROR coverage     1 of 2 items passed, 3805 s
         error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL bmrx_mend (not signed off): 28 passed; failed: coverage; not applicable: frozen, antenna, levels, faults, record

The coverage model of the 3.4 bench compiles into one source of about
720,000 lines, and its C++ compile did not end within the command's
60 minutes; the bench model's compile ended in time. ``make signoff``
stopped at the failure, so the own checks that follow the command did
not run in the clone.

Fix and checks after it
-----------------------

The configuration triples every time-out (``patience = 3``, commit
12e4515). With it, ``signoff run signoff/bmrx_mend.toml --only
bench,coverage,mutants`` in the working build, on the same sources
(``build/signoff/mend_func34``), passed all three: bench 18 of 18,
coverage 99.7% of lines and 98.5% of branches, mutants 100% and 90%.
The own checks that follow the command ran on the working build's
layout, equal to the clone's, with the SPEF of the sign-off command's
timing checks (``build/signoff/mend_timing2``), and passed with their
bad inputs:

.. code-block:: text

   scan_balance: chains of 1363, 1363, 1349, 1363, 1349, 1349, 1360, 1348 flops, longest 1363
   SCAN SHIFT PASS: 11416 bits checked on 8 chains
   eco paths: scan links, setup +426.4 ps at SS, hold +35.5 ps at FF
   clock report: PASS (insertion 305.1 ps, skew 74.3 ps, gate spread 13.6 ps, enable slack +107.6 ps)
   power-ratio: PASS, idle power 6.74% of full load at SS (5.56% at TT)
   vt-share: PASS, SLVT share 10.38%

The 3.3 layout, built again in the working build with the flow of this
commit, kept its routed DEF digest (1db59f83..., ``make defs-check
DEFS_DIGESTS=runs/routed_defs_3.3.sha256``). CI (``.ci/run``) passed in
508 s from a clean clone of 51ce69e with an empty HOME, on four cores
beside this run.

.. list-table:: 3.4 against 3.3
   :header-rows: 1

   * - Figure
     - 3.3 (r30)
     - 3.4 (r32)
   * - synthesized cells
     - 39,416
     - 42,096
   * - setup SS / TT / FF, func
     - +16.0 / +166.7 / +214.2 ps
     - +16.4 / +139.8 / +197.6 ps
   * - hold FF, func and shift
     - +11.043 ps
     - +13.085 ps
   * - power on the workload
     - 91.9 mW
     - 92.6 mW
   * - static drop VDD / VSS
     - 1.65% / 1.89%
     - 1.74% / 1.79%
   * - standard-cell area
     - 7,257.1 um2
     - 7,658.2 um2

Not run
-------

A whole ``make signoff`` from a clean checkout with ``patience = 3``
was not run, nor ``make release``, so release 3.4 is not signed off.
