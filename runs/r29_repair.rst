r29: release 3.3, the repairs and the first layout
===================================================

Release 3.3 mends four faults of the 3.2 sources, which every earlier
release carries too. The run built the 3.3 sources (commit ea84cc4), a
new layout of their netlist and a sign-off of its logic, layout and
timing (``build/signoff/part33a``) in the working build, on eight cores.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Mend
   * - A slot after an idle of 2^15 cycles or more wakes at its take,
       late, or is dropped
     - The scheduler compared ``START - WAKE_LEAD`` with ``END_prev + 24``
       modulo 2^16, so a gap word long past looked later.
     - The gap term lapses when the timer reaches it. A gap word that the
       timer has passed can never be the later term, since the wake is at
       least the take + 6.
   * - A descriptor whose W is not before its END holds the next-slot
       holder until its W
     - The W-not-before-END test was made only at the wake.
     - The slot is dropped 3 cycles after its take, when W is known, and
       the next head is taken 4 cycles after the take.
   * - A lead without converter data sets FLOOR to 0, and a floor below
       the noise is never measured again
     - Any lead with a full window and no active word was measured, and
       words with conv_valid low reach the detector as zeros.
     - A valid flag follows the word tags; the floor is the least
       longest-window energy of the lead over windows of converter data
       only.
   * - A reset can change the APB response while the pclk half captures
       it
     - The core half's reset changed ack_rdata and ack_error before the
       pclk half's reset asserted.
     - The core half changes its response only at an acknowledge or
       after it sees the pclk half in reset through a new synchronizer.

REVISION reads 0x00000103. Each fault has a bench test, and ``make
repair-tests-before`` runs them on the 3.2 RTL (REVISION kept at 3.3's),
where each fails with its own fault's line:

.. code-block:: text

   ERROR at 27130.839 ns, timer 33761: wake after a long idle: burst of source 02 starts in cycle 33761, expected 33791
   ERROR at 781.130 ns, timer 824: descriptor behind a late head: STATUS reads 00000013 during slot 3c, expected 00000003
   ERROR at 591.130 ns, timer 587: floor from the wake lead: FLOOR reads 00000000 after the start of slot 46, expected 00000400
   ERROR at 1366.917 ns: u_apb.ack_rdata or u_apb.ack_error changed from 0424d5258 to 100000000 while an acknowledge was on its way
   APB ACK 44 resets met an acknowledge on its way, 30 response changes while one was

On the 3.3 sources all four pass, and the checker counts 30 resets that
met an acknowledge on its way and no change of the response.

Layout
------

The mends add 65 registers, most of them in the detector, where 3.2 has
62 spare flops, so 3.3 is a new layout: the grade's stages and settings
in 1.0's outline, pins and pin order, then the spare stage of 3.1 on the
routed database. Timing was nearly met at global route, and no setting
changed:

.. list-table:: 3.3 against 3.0 through the flow (the flow's estimates)
   :header-rows: 1

   * - Figure
     - 3.0 (r19 to r21)
     - 3.3 (r29)
   * - synthesized cells
     - 39,453
     - 39,237
   * - utilization placed; detect, gain, control
     - 57.7%; 59.0, 58.1, 39.2%
     - 58.0%; 59.5, 58.3, 40.0%
   * - setup at global route before and after repair
     - -46.2 / -6.7 ps
     - -64.3 / -7.2 ps
   * - overflow
     - 0
     - 0
   * - router markers after detailed route, ECO and spare stage
     - 0
     - 0
   * - hold buffers of the ECO stage (12 ps margin)
     - 18
     - 81

The sign-off of logic, layout and timing on this layout passed its 19
checks: setup SS +13.3 ps (``u_front/u_detector/u_onset/slope[125]``),
hold FF +11.362 ps in func and shift, clk_core skew 39.0 ps, LVS, DRC,
crossings with the new synchronizer, equiv and rtl.

Two of the project's own checks did not pass as 3.1 had set them:

- The spare check failed the reach of class OAI: ``input262`` lay
  11.84 um from ``spare_c03_oai0`` against 11.7 um. The 3.3 placement's
  farthest logic cell ends 10.36 um from its cluster's point on 3.1's
  11 um grid, and the spare stage places a cluster's outer cells up to
  1.8 um off the point. A 10.8 um grid (71 clusters) brings every class
  within 11.43 um (class drive), and the layout was rerun from the spare
  stage with it.
- 10,244 scan flops no longer fit eight chains of 1,280. With the plan's
  grouping the longest chain has 1,288, which is now the limit of 3.3.

Review and second layout
------------------------

The review of the 3.3 changes (design review, section "Release 3.3")
found that a floor taken from every lead takes a dropped slot's burst as
the noise when the next slot's lead lies in it (row R-1). A lead with an
active word is now measured only when the last lead with an eligible
window was refused (commit 72b8147), which adds one register, and the
layout was built again from synthesis. That layout and its sign-off are
run r30.
