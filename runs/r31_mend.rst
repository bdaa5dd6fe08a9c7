r31: release 3.4, the mends and the layout
==========================================

Release 3.4 mends two faults of the 3.3 sources. The run built the 3.4
sources, reviewed the new floor rule against cases, laid the netlist out
twice in the working build on eight cores and judged each layout's
timing with the sign-off command's timing checks
(``build/signoff/mend_timing2`` for the second).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Mend
   * - A burst on at the wake in two leads in a row becomes FLOOR, and
       later bursts below it are missed
     - 3.3 measured a lead with active words when the last lead with a
       full window had not been measured, which two leads over a burst
       meet as well as two leads over a floor below the noise.
     - No lead with an active word is measured. The interval is judged
       at the slot end, from windows that lie in a band of 16-sample
       windows within the margin (plan, section "Noise floor").
   * - Slots of LEN 1 whose W is END - 1 overflow the marker queue at D
       of 211 or more
     - The queue's 8 entries rested on bursts 40 cycles apart, while
       slots may end 25 cycles apart.
     - 16 entries; at most ``2 + floor((D - 36) / 25)`` bursts are held,
       10 at D of 250.

On the 3.3 detector and marker queue (``make mend-tests-before``) each
new test fails with its own line:

.. code-block:: text

   ERROR at 881.130 ns, timer 949: floor beside a burst: FLOOR reads 00038400 in the lead of slot 5b, expected 00000400
   ERROR at 886.511 ns, timer 956: marker queue depth: east-port word differs in markers: expected cycle 956 source 64 phase 1 start 0 end 1 ..., seen ... start 0 end 0 ...
   ERROR at 852.511 ns: the marker queue holds 9 bursts in cycle 913, more than its 8 entries

Three drafts of the floor rule
------------------------------

The first draft took the interval's least longest window when a window
of the interval stood above its threshold. A review worked a lead of 15
noise words (``n = 256``) before a burst of 25,600 from START through
it: the least window held one burst word, ``(15 * 256 + 25600) / 16 =
1840``, 7.2 times the noise, and a later burst of 1,024 was missed in
simulation (design review, row F-1). The second draft took only windows
whose 16-sample windows lay within the margin of the window's own floor.
A second review found that a window holding five words of a lower first
level passes that test, since its own floor holds the burst: 13 noise
words before a burst of 6,400 then 25,600 gave FLOOR 1,792, and random
bursts after 14 noise words gave up to 4,515 in 4 of 12 seeds (rows F-4
and F-5). The third draft, the one released, keeps a band of 16-sample
windows within the margin of the band's least. The review cases of both
rounds kept FLOOR at 256 on it, and a floor of 64 below noise of 256 was
measured again at the end of the first slot with 18 words of noise and a
burst.

.. list-table::
   :header-rows: 1

   * - Case (noise n = 256, FLOOR 256, margin 2)
     - first draft
     - second draft
     - released rule
   * - lead of 15 noise words, burst of 25,600 from START
     - 1,840, next weak burst missed
     - 256
     - 256
   * - lead of 13 words, 5 words of 6,400, then 25,600
     - not run
     - 1,792, next weak burst missed
     - 256
   * - lead of 14 words of uniform noise, uniform burst of +-30
     - not run
     - 4,515 in 4 of 12 seeds
     - 256 (six seeds)
   * - FLOOR 64, lead of 48 noise words, burst from START
     - 256
     - 256
     - 256

Layout
------

The 3.4 netlist has 42,105 cells and 10,844 scan flops (3.3: 39,416
cells in the sign-off's count, 10,245 flops). With the grouping of the
plan's section "Scan balance", chain 6 and the three chains that feed it
hold 5,449 flops, so the chain limit is 1,363 (chains of 1,348 to 1,363).
Placement reached 60.4% (3.3: 58.0%), global route ended without
overflow, and the detect region stood at 64.2% against its cap of 65%.

On 3.3's spare grid of 10.8 um a hold buffer of the replay region lay
10.08 um from its cluster's point, on the side away from the cluster's
AND and drive cells, which then reached 12.11 and 11.94 um, past the
spare check's 11.7 um. A grid of 10.4 um (78 clusters, 1,368 cells)
holds every class within 11.20 um (class select) on the final layout.

The first layout met setup but left shift hold at FF below the goal:

.. code-block:: text

   hold_slack_shift_FF_ns 0.008630   (goal 0.009)
   worst path scan_in[2] -> u_back/u_output/eq_data[151]$_DFF_P_/SI

The flop is the first of chain 2, in the output unit, whose clock
branch arrives 34 ps after the reference. The port delays follow a
reference clock pin whose arrival the ECO stage took before extraction,
165.4 ps at FF against 158.0 ps once extracted, so the ECO saw the path
at about +16 ps and left it. A margin of 16 ps alone left it at +8.7 ps.
The second layout's ECO reads the constraints again after extraction
and repairs hold to 14 ps (``flow/mend_settings.tcl``). Its routed DEF
is ``runs/routed_defs_3.4.sha256`` (5239f677...).

.. list-table:: Sign-off timing checks of the two layouts
   :header-rows: 1

   * - Figure
     - first layout
     - second layout
     - 3.3 (r30)
   * - setup SS / TT / FF, func
     - +16.5 / +135.7 / +197.1 ps
     - +16.4 / +139.8 / +197.6 ps
     - +16.0 / +166.7 / +214.2 ps
   * - setup SS, shift
     - +5,019.7 ps
     - +5,019.0 ps
     - +5,163.1 ps
   * - hold FF, func / shift
     - +10.647 / +8.630 ps
     - +13.085 / +13.085 ps
     - +11.043 / +11.043 ps

The full sign-off of the second layout is run r32, from a clean checkout.
