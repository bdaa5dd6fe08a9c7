r06: whole sign-off passes
==========================

Commit a70ebc3 (the layout of r05, unchanged, with the port entry for
``scan_in`` in func), ``signoff run signoff/bmrx.toml -j 8 --record`` in
about 16 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  crossings    7 of 7 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  corners      11 of 11 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  clocks       16 of 16 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 479 s
   PASS  sdc          23 of 23 items passed, 480 s
   PASS  macros       11 of 11 items passed, 613 s
   PASS  routing      5 of 5 items passed, 707 s
   PASS  bench        16 of 16 items passed, 755 s
   PASS  coverage     3 of 3 items passed, 759 s
   PASS  gatesim      20 of 20 items passed, 763 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  power        6 of 6 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  ir           2 of 2 items passed, 895 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bmrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed or had nothing to judge. The figures are those of
r05 (same layout): setup +22.6 ps at SS, hold +9.7 ps at FF in both
modes, static IR 1.94%, no judged DRC marker, LVS and routing clean.
``runs/signoff.csv`` holds the recorded figures. The own checks of r05
(clock report, power ratio, SLVT share, scan chains and shift, reset
check, floorplan check) were run on this same layout and pass.

Not covered: DRC ran on 38 of the die's 187 windows, as the command
chooses; the macros' timing and power views are typical-only, so paths
through them and their IR contribution are estimates; the hand-off views
(LEF abstract, Liberty, SPEF) are not yet built by the Makefile.
