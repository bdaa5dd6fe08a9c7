r09: the final layout, rebuilt from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit 491ce8e, the layout
without unloaded cells, with an empty HOME and its own build folder, in
about 30 minutes on eight cores. Its routed DEF equals the one in the
working folder, and its views equal the committed ones.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  clocks       16 of 16 items passed, 924 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults

   views check: PASS
   clock report: PASS
   power-ratio: PASS, idle power 5.86% of full load
   vt-share: PASS, SLVT share 9.63%

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 to r08 (9c9e47d)
     - r09 (6274a7c)
   * - Setup, func, SS / TT / FF
     - +22.6 / +216.1 / +273.6 ps
     - +24.7 / +208.5 / +273.2 ps
   * - Hold, func, SS / TT / FF
     - +37.4 / +19.5 / +9.7 ps
     - +36.9 / +19.2 / +9.7 ps
   * - Hold, shift, SS / TT / FF
     - +37.8 / +21.9 / +9.7 ps
     - +37.6 / +21.8 / +9.7 ps
   * - clk_core insertion, skew
     - 273.2 to 306.1 ps, 32.9 ps
     - 273.5 to 307.5 ps, 34.0 ps
   * - Pin to gate, spread
     - 67.4 to 67.8 ps, 0.4 ps
     - 67.4 to 67.8 ps, 0.4 ps
   * - Worst gate enable slack
     - +162.8 ps
     - +175.1 ps (u_cg_gain)
   * - Idle power against full load
     - 5.85%
     - 5.86% (1.90 mW, 32.4 mW)
   * - SLVT share of logic cells
     - 10.31%
     - 9.63% (5.52% with taps and fill)
   * - Static IR, VDD / VSS
     - 1.94% / 1.92%
     - 1.94% / 1.92%
   * - Placed cells, utilization
     - 47,192, 58.8%
     - 47,187, 58.9%
   * - DRC judged, router markers, overflow
     - 0, 0, 0
     - 0, 0, 0

TNS is 0 in every mode and corner. The SLVT share moved because every
stage after the tree repaired a slightly different layout.

A fresh clone of the same commit ran ``.ci/run`` with an empty HOME and
passed in about 16 minutes. ``runs/signoff.csv`` was then written anew
from a whole run with ``--record`` on the same build.

Not covered: DRC ran on the 38 sampled windows of the command's draw,
the memory macros' timing and power rest on typical views, so the
slacks through them, their power and the drop are estimates, and the
timing models hold no power or noise data.
