r30: the layout and sign-off of release 3.3
===========================================

The 3.3 sources with the refused-lead floor rule (commit 72b8147) were
synthesized and laid out again from synthesis in the working build, on
eight cores, then signed off with ``make signoff-repair`` (sign-off
command with eight threads, ``build/signoff/bmrx_repair``), from commit
333e531. The record of bmrx_repair in ``runs/signoff.csv`` was written
beside it (``build/signoff/record_bmrx_repair``), and the project's own
checks ran on the sign-off SPEF.

Sign-off
--------

The sign-off run gave SIGNOFF PASS for bmrx_repair with 30 checks
passed (frozen, antenna, levels and faults not applicable), without the
release bars:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed (lines 99.634 %, 817 of 820; branches 98.438 %, 315 of 320)
   PASS  mutants      2 of 2 items passed (30 of 30; control 18 of 20)
   PASS  gatesim      the 12 runs pass on the synthesized and the final netlist from seed1, seed2, seed3, ones
   PASS  ir           1.6503 % VDD, 1.8934 % VSS (at most 3)
   PASS  goals        5 of 5 items passed (8 samples a cycle, 18336 um2, 0.8 ns, hold FF +11.043 ps func and shift)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bmrx_repair: 30 passed; not applicable: frozen, antenna, levels, faults

The VDD drop fell from 1.63% to 1.65% and the VSS drop from 2.56% to
1.89% against 3.2; both worst points sit at replay macros.

.. list-table:: 3.3 against 3.2
   :header-rows: 1

   * - Figure
     - 3.2 (r25)
     - 3.3 first layout (r29)
     - 3.3 (r30)
   * - synthesized cells
     - 39,355
     - 39,237
     - 39,416
   * - setup SS / TT / FF, func
     - +17.4 / +150.0 / +208.5 ps
     - +13.3 / +143.8 / +197.9 ps
     - +16.0 / +166.7 / +214.2 ps
   * - setup SS, shift
     - +5,247.4 ps
     - +5,168.0 ps
     - +5,163.1 ps
   * - hold FF, func and shift
     - +11.103 ps
     - +11.362 ps
     - +11.043 ps
   * - clk_core insertion, skew
     - 300.8, 71.0 ps
     - not run
     - 308.7, 75.1 ps
   * - power on the workload
     - 91.5 mW
     - not run
     - 91.9 mW
   * - static drop VDD / VSS
     - 1.63% / 2.56%
     - not run
     - 1.65% / 1.89%
   * - standard-cell area
     - 7,250.1 um2
     - 7,300.9 um2
     - 7,257.1 um2

The worst setup path at SS runs in the power estimator
(``u_front/u_power/square[450]`` to ``sample_power[117]``, +16.0 ps), and
the worst hold path at FF is a scan hop of the detector history
(``history[1261]`` to ``history[2988]/SI``, +11.043 ps), as at 3.0.

Own checks
----------

.. code-block:: text

   repair-tests: pass (APB ACK 30 resets met an acknowledge on its way, 0 response changes while one was)
   repair-tests-before: pass, each test fails on the 3.2 RTL with its own fault, and the checker on a run without a meeting
   repair-hold-port: pass (HOLD PORT 2 APB commands beside a held write-back, 0 seed reads, 0 not served)
   SPARE CHECK PASS (reach 10.65 to 11.65 um, limit 11.7 um)
   SCAN SHIFT PASS: 10816 bits checked on 8 chains (longest 1,288; crossings hold +68.2 to +86.7 ps)
   clock report: PASS (insertion 308.7 ps, skew 75.1 ps, gate spread 13.5 ps, enable slack +160.5 ps)
   power-ratio: PASS, idle power 6.98% of full load at SS (5.73% at TT)
   vt-share: PASS, SLVT share 13.38%
   repair-pins: the 3.3 LEF equals 3.2's below its note, and the comparison fails on a moved pin, as it must

Each own check also failed on its bad input. The reset check and the
long burst-count run passed on the 3.3 sources (``make repair-sim``).

A clean clone of c7f9ba4 with an empty HOME rebuilt the layout (``make
repair-layout``) with a DEF byte-equal to this run's (1db59f83...,
``runs/routed_defs_3.3.sha256``); its GDS differs only in the time stamps
of its library and structure records. CI (``.ci/run``) passed in 941 s
from a clean clone of 698844e with an empty HOME, on three cores beside
the sign-off runs.

Not run
-------

No release run with ``--release`` from a clean clone was made for 3.3:
the sign-off command's build of the 3.3 bench, coverage and gate-level
models took about two hours on this machine, which the session could not
hold twice.
