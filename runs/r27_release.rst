r27: release 3.2 (six releases), not ended when this record was written
=======================================================================

``make release`` from a fresh clone of commit 249377a in ``/work/rel10``,
with the specification's lock beside it, an empty HOME and its own build
folder, on 15 cores, started at 20:15:47 UTC. It is the release run of
3.2 after r26, which the machine's memory stopped. This record gives the
run's state at 00:05 UTC, about four hours in; the run had not ended, and
the session that ran it ended before it could, so the release of 3.2 is
not yet made.

Shared part and lanes
---------------------

The shared part (synthesis and layout of 1.0 with its views, ECO 1,
synthesis and layout of 3.0 with its SPEF, the 3.1 layout with its SPEF)
took 28 minutes, to 20:43 UTC. The releases then ran in three lanes of
five cores, each with four sign-off threads: 3.2 then 1.0, 3.1 then 1.1,
3.0 then 2.0. Memory stayed at 22 to 25 GB of 47. The lanes are slower
than the six side by side of r24 because most of each sign-off run waits
on a single compiler process building a bench, gatesim or mutant model
(the machine's load stayed between 3 and 5), so a lane's second release
starts only after about two hours.

.. list-table:: State at 00:05 UTC
   :header-rows: 1

   * - Configuration
     - State
   * - bmrx_fast (3.0)
     - SIGNOFF PASS with ``--release``, 31 passed (goals 5 of 5, record
       20 of 20, lock pass); own checks after it passed; lane ended 22:51
   * - bmrx_spare (3.1)
     - SIGNOFF PASS with ``--release``, 31 passed (goals 6 of 6, record
       20 of 20, lock pass); own checks after it passed; lane ended 22:54
   * - bmrx_eco2 (3.2)
     - SIGNOFF PASS with ``--release``, 31 passed (goals 9 of 9, record
       20 of 20, lock pass) at 23:54 UTC; own checks before it passed;
       the scan, path and power checks after it running
   * - bmrx_eco1 (1.1), bmrx_compact (2.0)
     - sign-off running, no check failed
   * - bmrx (1.0)
     - not started (after 3.2 in its lane)

Sign-off figures of the two that passed:

::

    SIGNOFF PASS bmrx_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_eco2: 31 passed; not applicable: antenna, levels, faults

    bmrx_fast   setup SS +17.38 ps, hold FF +11.003 ps func and shift, IR 1.63% VDD / 2.82% VSS,
                91.5 mW, lines 99.6%, branches 98.4%, mutants 30 of 30, control 19 of 20
    bmrx_spare  setup SS +17.38 ps, hold FF +11.103 ps func and shift, IR 1.63% VDD / 2.56% VSS,
                91.5 mW, cells moved 0, frozen 0 changes, mutants 30 of 30, control 19 of 20
    bmrx_eco2   setup SS +17.38 ps, hold FF +11.103 ps func and shift, IR 1.63% VDD / 2.56% VSS,
                91.5 mW, cells added, removed, resized and moved 0, period 0.8 ns,
                frozen 0 changes (ports, pins, pin order, outline, base layers, clock tree,
                the spare flop excepted), lines 99.6% (783 of 786), branches 98.4%
                (301 of 306; the five uncovered points those of 3.1), bench 18 of 18,
                gatesim 24 of 24, mutants 30 of 30, control 19 of 20, DRC and LVS pass

3.2 so far
----------

The ECO stage rebuilt the 3.2 routed DEF equal byte for byte to that of
the working build of r25 (sha256 a1ba4b01...), from the 3.1 routed DEF
rebuilt equal to its digest (81d0d8d0...). The routed DEFs of 1.0
(cd926dc7), 1.1 (230699db), 2.0 (d2004b22) and 3.0 (1b79fbf4) in this
build equal their digests in ``runs/routed_defs.sha256``, read with
sha256sum during the run; the run's own ``make defs-check`` comes at its
end and had not run.

Own checks of 3.2 before its sign-off, all passed with their bad inputs:
floorplan (60.0%, 129 tied spare flops exempt, 10,179 flops on 8
chains), spare check against the change table and its bad input, spare
list (8 of 1,056 spares used), reset check and long run (65,544 bursts)
with their bad inputs, views check, the cache-port checker (2 APB
commands met a held write-back, 0 not served; the ungated grants pass
the bench and fail the checker with 2 not served; a run without slots
fails), the lockstep run against 3.1 (seeds 1 to 3 in 23, 26 and 25 s)
and its bad input, and the mask comparison (12 of 44 layers: M2 to M7
and V1 to V6) with its two bad inputs.

The sign-off of bmrx_eco2 took 10,716 s, most of it waiting on model
builds. After it come the 3.2 scan, path and power checks, which were
running, and in its lane all of 1.0.

Not ended
---------

The release run did not reach its end in this session: SIGNOFF PASS
with ``--release`` is shown for 3.0, 3.1 and 3.2, and 1.0, 1.1 and 2.0
have no verdict from it; the 3.2 checks after its sign-off and the
run's ``make defs-check`` had not ended. The release of 3.2 needs the run again, to
its end, from a fresh clone. With a lane's second release waiting two
to four hours, the run in three lanes needs about six hours. Three lanes
held 22 to 25 GB, so a fourth lane fits the memory and would shorten
the run; that was not tried.
