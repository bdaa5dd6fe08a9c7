r07: sign-off under the current command, and the hand-off views
================================================================

The sign-off command now refuses a project that keeps two lists of open
items, and CI stopped at its first call with SIGNOFF ERROR because the
empty ``tb/pending`` stood beside ``signoff/pending``. ``tb/pending`` was
removed (commit a82ae39), and the whole run was repeated on the routed
layout of commit 9c9e47d, unchanged, with
``signoff run signoff/bmrx.toml -j 8`` in about 16 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 593 s
   PASS  drc          3 of 3 items passed, 844 s
           note: the deck ran on 38 of the die's 187 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 952 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r05's, and the record check now compares them with
``runs/signoff.csv`` and passes. A clean clone of commit a82ae39 ran
``.ci/run`` with an empty HOME and passed.

Hand-off views
--------------

``make views`` then built the views of the same layout (commit 16840b5).
The first SPEF came from the layout tool's own extraction, and the clock
report read from it disagreed with the one read from the sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Wire capacitance
     - clk_core insertion at SS
     - Skew
   * - layout tool
     - 63.19 pF
     - 264.1 to 294.8 ps
     - 30.7 ps
   * - openroad, as sign-off extracts
     - 57.88 pF
     - 273.2 to 306.1 ps
     - 32.9 ps

The SPEF is therefore extracted by openroad from the routed DEF. It then
equals the sign-off command's SPEF line for line, apart from the date
and divider lines, and the views' clock report gives the figures of the
sign-off clock report. The timing models were written one corner per
session. Their slowest clock-to-output is 598.3 ps at SS, 422.2 ps at TT
and 324.6 ps at FF in func, and 626.5 and 340.9 ps at SS and FF in shift,
so no fast model carries slow delays. The views check passes and fails
on a fast model built from the slow one. A second build of the views
gave files equal byte for byte, and with the LEF, Liberty and SDC views
committed, ``signoff run --only rebuilt`` passes 8 of 8 items.

DRC runs on 38 of the die's 187 windows of 10 um, which the command
draws. Two more draws on the same layout
(``signoff run --only drc --seed 1`` and ``--seed 2``) passed as well,
with no judged marker and 20,174 and 22,551 markers of the stock rules
that every ASAP7 block breaks. How many distinct windows the three draws
covered together was not worked out.

Not covered: the models hold no power or noise data, the arcs through
the memory macros rest on their typical views, and DRC ran on sampled
windows only.
