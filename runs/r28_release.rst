r28: release 3.2
================

``make release`` ran once, to its end, from a fresh clone of commit
675f1be in ``/work/rel11`` with the specification's lock beside it, an
empty HOME and its own build folder, on 15 cores, from 00:16:37 to
04:50:20 UTC on 25 December 2026 (16,423 s). It is the release run of
3.2 after r26, which the machine's memory stopped, and r27, which did
not end within its session. No step was run again.

The shared part (synthesis and layout of 1.0 with its views, ECO 1,
synthesis and layout of 3.0 with its SPEF, the 3.1 layout with its
SPEF) took 33 minutes, to 00:49:54. The releases then ran in four lanes
with four sign-off threads each: 3.2 alone on cores 0-3, 3.0 then 1.0
on cores 4-7, 3.1 then 1.1 on cores 8-11, 2.0 alone on cores 12-14.
The machine's memory, read once a minute, reached at most 37.4 GB used
of 47 (02:29 UTC, four sign-off runs at once with their model builds);
the one-minute load ranged up to 20.

.. list-table:: Sign-off with ``--release``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Goals
     - Setup SS / hold FF (func)
     - IR VDD / VSS
     - Sign-off run (UTC)
   * - bmrx (1.0)
     - SIGNOFF PASS, 30 passed
     - 2 of 2
     - +24.7 / +9.659 ps
     - 1.94% / 1.92%
     - 03:03 to 03:58
   * - bmrx_eco1 (1.1)
     - SIGNOFF PASS, 31 passed
     - 8 of 8
     - +24.7 / +9.659 ps
     - 1.94% / 1.92%
     - 03:05 to 04:34
   * - bmrx_compact (2.0)
     - SIGNOFF PASS, 31 passed
     - 7 of 7
     - +21.5 / +10.544 ps
     - 1.40% / 1.86%
     - 01:07 to 02:48
   * - bmrx_fast (3.0)
     - SIGNOFF PASS, 31 passed
     - 5 of 5
     - +17.4 / +11.003 ps
     - 1.63% / 2.82%
     - 01:01 to 02:44
   * - bmrx_spare (3.1)
     - SIGNOFF PASS, 31 passed
     - 6 of 6
     - +17.4 / +11.103 ps
     - 1.63% / 2.56%
     - 00:56 to 02:37
   * - bmrx_eco2 (3.2)
     - SIGNOFF PASS, 31 passed
     - 9 of 9
     - +17.4 / +11.103 ps
     - 1.63% / 2.56%
     - 01:04 to 03:49 (9,897 s)

Every configuration judged the lock (pass) and its record against
``runs/signoff.csv`` (pass, 20 of 20).

bmrx_eco2 (3.2): goals cells added, removed, resized and moved 0 (at
most 0), period 0.8 ns (at most 0.80001), hold at FF +11.103 ps in func
and in shift (at least +9 ps), bench 8 samples a cycle, die 18,336 um2;
frozen 0 changes in ports, pins, pin order, outline, base layers and
clock tree (the spare flop allowed by except); power 91.53 mW; lines
99.6% (783 of 786), branches 98.4% (301 of 306), the five uncovered
points those of 3.1; bench 18 of 18 runs, gatesim 24 of 24 (synthesized
and final netlists), mutants 30 of 30 (1 proved equivalent, 1 set
aside) and control 19 of 20 (BURSTS[15] stuck at 0 survives; the long
run catches it); DRC and LVS pass.

::

    SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bmrx_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bmrx_eco2: 31 passed; not applicable: antenna, levels, faults

Routed DEFs
-----------

``make defs-check`` at the run's end found the routed DEFs of 1.0
(cd926dc7), 1.1 (230699db), 2.0 (d2004b22), 3.0 (1b79fbf4) and 3.1
(81d0d8d0) equal to their digests in ``runs/routed_defs.sha256``, and
its bad input failed on the changed digest. The ECO stage rebuilt the
3.2 routed DEF from the rebuilt 3.1 database equal byte for byte to
that of run r25 (sha256 a1ba4b01...), and the spare lists rebuilt from
the 3.1 and 3.2 DEFs equal ``views/3.1/bmrx_spares.csv`` and
``views/3.2/bmrx_spares.csv``.

Own checks
----------

Every own check passed on its layout and failed on its bad input.

- 1.0, 1.1, 3.0: floorplan, scan chains and shift through every chain
  on the routed netlist (13,776 bits on 8 chains), reset check and long
  run, views check, clock report, idle power (6.86%, 6.91% and 6.86% of
  full load at SS), SLVT share (9.63%, 9.60%, 9.81%); on 3.0 also the
  lockstep run against 1.1 (seeds 1 to 3 in 37, 53 and 29 s) and the
  register proof, each failing on its changed copy.
- 2.0: the same (idle power 7.01%, SLVT 10.98%), the built views'
  digests, and the drop of the second and third stacked rows (1.50% /
  1.93% and 1.66% / 2.09% VDD / VSS).
- 3.1: floorplan with 130 tied spare flops exempt, scan chains with the
  crossing list and at most 1,280 flops (longest 1,279), shift (10,744
  bits), the three bad inputs of the new scan rules, spare check (69
  clusters) and its bad input without cluster c04, spare list,
  scan-link paths (+369.0 ps setup SS, +32.9 ps hold FF), reset check
  and long run, views check, clock report, idle power 6.97%, SLVT
  10.09%.
- 3.2: floorplan (60.0%, 129 tied spare flops exempt, 10,179 flops on 8
  chains); spare check against the change table (37 pins of 8 used
  spares as the table gives them; reach of the classes left without a
  bar: inverter 13.93, AND2 13.91, OAI 14.29, AO22 14.12 um, the others
  10.90 to 11.22 um) and its bad input (spare_c57_sel0 A2/B2 swapped:
  "2 pins differ from the change table"); spare list with the used
  spares (8 of 1,056); reset check and long run (65,544 bursts) with
  their bad inputs; the cache-port checker (2 APB commands beside a held
  write-back, 0 not served; the ungated grants pass the bench alone and
  fail the checker with 2 not served; a run without a meeting fails);
  the lockstep run against 3.1 (seeds 1 to 3 in 32, 42 and 37 s; 83, 77
  and 61 REVISION reads checked) and its changed copy; the mask
  comparison (12 of 44 layers: M2 to M7 and V1 to V6) with its
  truncated GDS and unnamed layer; views check; scan chains with the
  crossing list (4 crossings, least hold +35.9 ps), longest 1,280,
  shift through every chain (10,752 bits; chain 1 of 1,280 flops, not
  inverting) and its bad input (a flop left off its chain fails the
  chain, floorplan and shift checks); paths through the used spares
  (setup SS func +72.5 ps, hold FF +29.1 ps); clock report (clk_core
  insertion 300.8 ps, skew 71.0 ps) with a stale SPEF and a bad limit;
  idle power 6.97% of full load at SS (5.89% at TT); SLVT share
  10.09%.

Time
----

The run took 16,423 s (4 h 34 min): the shared part 33 minutes, then
the lanes. Sign-off runs took 55 minutes (1.0) to 2 h 45 min (3.2,
9,897 s); with their own checks the lanes ended at 03:22 (2.0), 04:15 (3.0 then
1.0), 04:23 (3.2) and 04:50 UTC (3.1 then 1.1), and ``make defs-check``
closed the run. In r27 the three-lane plan had given 3.2's sign-off
10,716 s.

CI
--

After the run, with nothing else running, ``.ci/run`` from a fresh
clone of 675f1be with an empty HOME, on cores 0 to 3, passed in 881 s
(the bench run with the CACHE_HOLD test and the cache-port checker with
its two bad inputs among its steps; those two simulations pin
themselves to cores 0 to 7).
