r24: release 3.1
================

``make release`` ran once, to its end, from a fresh clone of commit
571f0ab in ``/work/rel6`` with the specification's lock beside it, an
empty HOME and its own build folder, on 15 cores. The shared part
(synthesis and layout of 1.0 with its views, ECO 1, synthesis and layout
of 3.0 with its SPEF) took 28 minutes. The five releases then ran side
by side, each with three cores and three sign-off threads, and every own
check after its sign-off ended before this record was written. No step
was run again.

.. list-table:: Sign-off with ``--release``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Goals
     - Setup SS / hold FF (func)
     - IR VDD / VSS
   * - bmrx (1.0)
     - SIGNOFF PASS, 30 passed
     - 2 of 2
     - +24.7 / +9.659 ps
     - 1.94% / 1.92%
   * - bmrx_eco1 (1.1)
     - SIGNOFF PASS, 31 passed
     - 8 of 8
     - +24.7 / +9.659 ps
     - 1.94% / 1.92%
   * - bmrx_compact (2.0)
     - SIGNOFF PASS, 31 passed
     - 7 of 7
     - +21.5 / +10.544 ps
     - 1.40% / 1.86%
   * - bmrx_fast (3.0)
     - SIGNOFF PASS, 31 passed
     - 5 of 5
     - +17.4 / +11.003 ps
     - 1.63% / 2.82%
   * - bmrx_spare (3.1)
     - SIGNOFF PASS, 31 passed
     - 6 of 6
     - +17.4 / +11.103 ps
     - 1.63% / 2.56%

Every configuration judged the lock (pass) and its record against
``runs/signoff.csv`` (pass). bmrx_spare: frozen 0 changes with the 130
spare flops under except, cells moved 0, period 0.8 ns, hold at FF
+11.103 ps in func and shift, DRC 0 judged markers, LVS pass.

::

    SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bmrx_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_spare: 31 passed; not applicable: antenna, levels, faults

Routed DEFs
-----------

``make defs-check`` found the routed DEFs of 1.0 (cd926dc7), 1.1
(230699db), 2.0 (d2004b22) and 3.0 (1b79fbf4) equal to their releases,
and its bad input failed on the changed digest. The 3.1 routed DEF
(sha256 81d0d8d0...) equals the one of the working build of run r23
byte for byte, and the spare list rebuilt from it equals
``views/3.1/bmrx_spares.csv``.

Own checks
----------

Every own check passed on its layout and failed on its bad input. On
1.0, 1.1 and 3.0: floorplan, scan chains and shift (13,776 bits on 8
chains), reset check and long run, views check, clock report, idle
power (6.86%, 6.91% and 6.86% at SS), SLVT share (9.63%, 9.60%, 9.81%);
on 3.0 also the lockstep comparison with 1.1 (seeds 1 to 3 in 25, 28 and
27 s) and the register proof, each failing on the changed copy. On 2.0
the same, with the drop of the second and third stacked rows. On 3.1:
floorplan with 130 tied spare flops exempt, scan chains with the
crossing list and at most 1,280 flops (longest 1,279), shift through
every chain on the routed netlist (10,744 bits on 8 chains), the three
bad inputs of ``make spare-scan-bad``, spare check (69 clusters) and its
bad input without cluster c04, spare list, reset check and long run,
views check, scan-link paths, clock report, idle power 6.97% at SS,
SLVT share 10.09%.

Time
----

The run took 9,708 s (2 h 42 min): the shared part 28 minutes, then the
five releases side by side, signed off after 64 (1.0) to 108 minutes (3.1)
and finished with its own checks, the stacked rows of 2.0 last. The
record runs no longer belong to the release run (``make record``).
