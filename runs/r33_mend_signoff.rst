r33: the sign-off of release 3.4 from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit d34912b with its own
build folder and an empty HOME (``make signoff THREADS=8``), from 00:36
to 05:17 UTC, 16,902 s. That commit is r32's release with
``patience = 3`` in the sign-off configuration (12e4515) and the edge
slots of floor_burst with the hand-mutant check (d34912b); the RTL, the
constraints and the flow are those of r31 and r32. CI (``.ci/run``)
passed in 590 s from a clean clone of 20a6acf with an empty HOME, on
seven cores beside the layout stages of this run.

Before the sign-off command
---------------------------

The clone rebuilt the 3.4 sources, synthesis and its proof
(EQUIVALENT), and the layout with a routed DEF byte-equal to r31's
(``make defs-check``: ``build/mend/pnr/mend.def: OK``, 5239f677...),
then the views and every own check with its bad input: LEF equal to
3.3's, floorplan and crowded placement, spares (reach at most 11.20 um),
reset check and long run, mend-tests and mend-tests-before, the hand
mutants and their bad input, the cache-port checker:

.. code-block:: text

   mend-tests: pass
   mend-tests-before: pass, each test fails on the 3.3 RTL with its own fault, and the checker on the queue of 8 entries and on a run without a deep queue
   hand mutants: 16 killed, 0 survived, 0 without an error line, of 16
   mend-hand-mutants: pass
   hand mutants: 0 killed, 1 survived, 0 without an error line, of 1
   mend-hand-mutants-bad: the check finds a surviving mutant, as it must
   mend-hold-port: pass
   mend-hold-port-bad: pass, the checker fails on the ungated grants and on a run without a meeting

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 230 s
   PASS  slack        36 of 36 items passed, 9350 s
   PASS  bench        18 of 18 items passed, 9743 s
   PASS  coverage     3 of 3 items passed, 14852 s
   PASS  drc          3 of 3 items passed, 15029 s
   PASS  gatesim      24 of 24 items passed, 15030 s
   PASS  power        6 of 6 items passed, 15041 s
   PASS  mutants      2 of 2 items passed, 15144 s
   PASS  ir           2 of 2 items passed, 15164 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bmrx_mend: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 30 checks passed (the lines above are an excerpt). The
record check compared the run's figures with the bmrx_mend rows that
r32 wrote to ``runs/signoff.csv``: 20 of 20 within 2%. The coverage
model compiled within the tripled time-out. Figures from the run's
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.4 (r33)
   * - setup SS / TT / FF, func
     - +16.4 / +139.8 / +197.6 ps
   * - setup SS, shift
     - +5,019 ps
   * - hold FF, func and shift
     - +13.085 ps
   * - synthesized cells, registers
     - 42,096, 10,844
   * - standard-cell area, utilization
     - 7,658.2 um2, 62.4%
   * - power on the workload
     - 92.6 mW
   * - static drop VDD / VSS
     - 1.74% / 1.79%
   * - lines, branches
     - 99.7% (889 of 892), 98.5% (338 of 343)
   * - mutants, all and control
     - 100% (30 of 30), 90% (18 of 20)
   * - DRC, router violations
     - 0, 0

The two control survivors are those of r32: BURSTS[15], which the long
burst-count run catches (``make bench-long-bad``), and the equivalent
``!wake_at[7]`` mutant of the detector's start record (verification
document, section "Checks of release 3.4"). The uncovered points lie
in the gain loop (``bmrx_gain_loop.sv`` lines 88, 112, 113 and 118, its
saturation and the mantissa's zero) and in the scheduler's unreachable
``default`` (``bmrx_sched.sv`` line 212); none is in the detector or the
marker queue, which 3.4 changes.

After the sign-off command
--------------------------

.. code-block:: text

   scan_chains: 8 chains, 10844 flops on them, longest 1363, 0 left out
   scan_chains: 4 domain crossings, 0 lock-up latches on the chains, 4 hold figures, smallest +41.7 ps
   SCAN SHIFT PASS: 11416 bits checked on 8 chains
   eco paths: 14 endpoints, worst 426.4 ps
   eco paths: 10 endpoints, worst 35.5 ps
   clock report: PASS (clk_core insertion 305.1 ps, skew 74.3 ps)
   power-ratio: PASS, idle power 6.74% of full load at SS
   vt-share: PASS, SLVT share 10.38%
   checks: the clock report and the power ratio fail on a SPEF older than the database, as they must
   checks: the clock report fails on the bad limit, as it must
   checks: the power ratio fails on the bad limit, as it must
   checks: the SLVT share fails on the bad limit, as it must

The scan checks failed on their bad inputs, as they must: a chain
crossing domains with neither lock-up latch nor hold figure, a scan flop
on no chain, and a shift with 695 of 11,416 bits wrong. Every own
check after the command passed with its bad input, and ``make signoff``
ended with exit 0, so release 3.4 is signed off by this run. The layout picture is r31's
(``runs/r31_mend.png``), of the same DEF.

Not run
-------

``make release`` (the sign-off command's ``--release`` bars) was not run
for 3.4.
