r08: the whole build from a clean checkout, and cells with no load
==================================================================

``make signoff`` ran in a fresh clone of commit 4a6fd49 beside the
project's folder, with an empty HOME and its own build folder. It
synthesized the RTL, ran every layout stage to GDS, built the hand-off
views, ran the floorplan, scan, reset and views checks with their bad
inputs, the whole sign-off run and the project's checks. Before it, a
clone of commit 50743bb (the same layout scripts) was built through
every layout stage, and each stage's DEF equalled the one built in the
working folder byte for byte, from the floorplan to the ECO stage, so
the flow repeats exactly. Its GDS differs only in the header's date.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  drc          3 of 3 items passed, 930 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, levels, faults

   clock report: PASS
   power-ratio: PASS, idle power 5.85% of full load
   vt-share: PASS, SLVT share 10.31%

The whole run took about 30 minutes on eight cores, 18 of them in the
sign-off command.

Cells with no load
------------------

The session that writes the timing models reported 155 drivers without
parasitics. Five are the unread inputs (apb_paddr[1:0], apb_pprot), and
most of the rest are unused second outputs of adder cells. 41 of them
were whole cells that drive nothing: INVxp33 and HB1xp67 cells named
``rebuffer*``, which setup repair after the tree had inserted and whose
loads it had later moved to other drivers. The layout of commit 9c9e47d
has all 41, and they serve no function. The tree and global-route
stages now remove every buffer, inverter and delay cell with no load
after their repairs (commit 6274a7c). The tree stage removed 45, the
global-route stage none, and the routed layout has no such cell left.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells with no load
     - Setup, func, SS
     - Hold, FF
   * - 9c9e47d (r05 to r08)
     - 41
     - +22.6 ps
     - +9.7 ps
   * - 6274a7c
     - 0
     - +24.7 ps
     - +9.7 ps

The slacks of the new layout are from ``signoff run --only
slack,electrical,clocks``, which passed. The whole run on it is r09.
