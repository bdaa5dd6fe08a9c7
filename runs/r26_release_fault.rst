r26: release 3.2, stopped by the machine's memory
=================================================

``make release`` from a fresh clone of commit 89468fb in ``/work/rel9``,
with the specification's lock beside it, an empty HOME and its own build
folder, on 15 cores. A start from commit ec174c7 (``/work/rel8``) had
been stopped in its shared part at 19:00 UTC, before any sign-off, so
that the release would carry the bench case and checker of commit
89468fb (APB cache commands beside a held write-back).

The shared part (synthesis and layout of 1.0 with its views, ECO 1,
synthesis and layout of 3.0 with its SPEF, the 3.1 layout with its SPEF)
ran from 19:00 to 19:30 UTC. The six releases then ran side by side, each
on two or three cores with three sign-off threads. At 19:51 UTC the
kernel's out-of-memory killer ended the sign-off process of bmrx_fast
(6.3 GB resident; the machine has 47 GB and no swap). Each sign-off
process held 4.3 to 5.6 GB, and each configuration's bench and mutant
model builds up to 2.5 GB more a compiler process, so six at once did
not fit. The rest was stopped at 20:12 UTC, since a run that a fault
stops is run again whole.

Up to the stop nothing had failed: every sign-off check that had ended
passed in all six configurations (lock, rebuilt, size, structure,
design, placement, and further checks in each; for bmrx_eco2 lock,
rebuilt, size, structure, design, placement, frozen and LVS), and the own
checks that had run passed with their bad inputs, among them the 3.2
floorplan, spare check, reset check and long run, the cache-port checker
with its two bad inputs (2 commands met a held write-back, 0 not served;
the ungated grants 2 not served), the lockstep comparison and the mask
comparison.

The fix (commit 249377a): the releases run in three lanes of five cores,
two releases one after the other in each lane, with four sign-off threads,
so that at most three sign-off runs hold memory at once. The release was
started again whole from a fresh clone (run r27).
