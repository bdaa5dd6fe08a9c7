Kerrera-BMRX design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that a failing case
showed, with the change that the plan now carries and the bench run or
flow run that covers it. Bench runs are named by their plusargs (see
Kerrera-BMRX verification, section "Runs").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Core reset held with no slot: the regional gates stay closed, so
       gated registers never see the synchronous reset, and the east
       markers are unknown or stuck at 1 after the burst end.
     - serious
     - Every regional enable is ORed with the synchronized core reset in
       its own gate. u_cg_output stays open one cycle past the end word,
       so eq_valid and the markers return to 0.
     - bench test=reset_core and test=dr1; four-state reset simulation
       (scripts in tools/); gate-level runs from random starts in signoff
   * - DR-2
     - A reset of one side leaves the other half of a crossing running:
       stale descriptors are popped, an APB access refused during reset
       is performed later, and short core resets are missed.
     - serious
     - Every reset is synchronized into every domain that it reaches and
       resets both halves of each crossing; the same registers block
       sd_ready and answer APB with PSLVERR. Minimum lengths are three
       periods of the slowest clock reached (interface specification,
       section "Resets").
     - bench test=reset_core, test=reset_sched, test=reset_apb,
       test=reset_all
   * - DR-3
     - A short D lets the read pass the onset word before its marker
       exists; D changed during a burst skips or repeats words.
     - serious
     - D_MIN is derived from the detector, loop and wake latencies (plan,
       section "Replay and output"); writes outside D_MIN to 250 end with
       PSLVERR; D_ACTIVE changes only with no burst in the buffer.
     - bench case dmin_dmax
   * - DR-4
     - Back-to-back slots measure the previous burst as the next slot's
       floor; the frozen pipeline feeds old samples after an idle gap.
     - serious
     - History is cleared at each wake; the floor is measured only after
       a full longest window of lead with no detection, else kept.
     - bench case back_to_back
   * - DR-5
     - One gain code serves a burst's tail and the next burst's seed.
     - serious
     - The loop code and the apply codes are separate; apply codes travel
       in a queue keyed by write address.
     - bench case gain_two_sources
   * - DR-6
     - Threshold crossing places the onset late by an amount that
       depends on the burst's power.
     - serious
     - Constant-fraction placement on the shortest window, interpolated
       to a quarter sample by comparisons.
     - bench case onset_placement; model self-test
   * - DR-7
     - The detect gate closes with full pipelines at the slot end: words
       are written twice and a late crossing fires in the next slot.
     - serious
     - u_cg_detect stays open 24 cycles past the slot end and while a
       decision is pending; crossings after the slot end are ignored and
       the history is cleared at each wake.
     - bench case slot_end
   * - DR-8
     - The detect logic packed into the west quarter reaches 88 to 95%
       local density.
     - serious
     - Regions are sized from the synthesized cell area at the block's
       mean density, none above 65% (Kerrera-BMRX floorplan).
     - floorplan check after global placement
   * - DR-9
     - Clocking the replay macros early to help hold eats the skew budget.
     - serious
     - Macro clock pins are balanced with their channel registers; hold
       at the macro inputs is met with HB delay cells.
     - clock report on the routed database; signoff hold at the fast
       corner (first full pass, not yet run)
   * - DR-10
     - In shift, crossing hold exceptions would hide real hold misses
       between the former domains.
     - minor
     - Crossing exceptions stand in the func SDC only.
     - signoff timing in shift at the fast corner (first full pass, not
       yet run)
   * - DR-11
     - A read-merge-write of half a cache entry by APB around a
       write-back loses the write-back.
     - minor
     - APB writes a whole entry from two staged registers; the order
       against a write-back is stated in the interface specification.
     - bench test=apb
   * - DR-12
     - A burst longer than its slot needs a forced end.
     - note
     - The burst ends at the slot end at the latest.
     - bench case slot_end
   * - DR-13
     - A core-only reset restarts the slot timer while the scheduler's
       count runs on.
     - note
     - The timer restarts at 0 and every queued and scheduled slot is
       dropped; the scheduler reads TIMER to rebase.
     - bench test=reset_core
   * - DR-14
     - A slot's seed may be read before the previous burst's write-back
       of the same source.
     - note
     - The wake gap orders them: the seed always sees the write-back.
     - bench case gain_two_sources
   * - DR-15
     - The 350 ps insertion limit is the tightest clock target.
     - note
     - Measured on the first clock tree.
     - clock report (first full pass, not yet run)
   * - DR-16
     - The requirements put the fine loop on the corrected output, which
       comes too late for the onset samples.
     - note
     - The loop computes the corrected power from the live stream, which
       equals the power that the apply units give those samples.
     - bench case gain_two_sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 32 26

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - A short burst leaves with the next burst's gain, because the apply
       units would read the live loop code.
     - Apply codes are queued with the write address of the first word
       they apply to; the onset word gets the code after SETTLE steps.
     - bench case gain_two_sources
   * - R2-2
     - The next slot's wake reseeds the loop and clears the detector while
       the previous burst still arrives.
     - The wake is at least WAKE_GAP after the previous slot's end; the
       seed is held in a detect-region register and loaded at the onset
       decision.
     - bench case back_to_back
   * - R2-3
     - The loop raises the gain on noise until the burst end is declared.
     - Only intervals whose eight words are all present and lie before
       the end word are evaluated.
     - bench case slot_end
   * - R2-4
     - A source whose power dropped, or a random cache after power-up, is
       never detected again.
     - The entry has a VALID bit; the cache is cleared after each core
       reset and an entry is zeroed when its slot ends without an onset;
       an invalid entry uses DEFAULT_GAIN and the floor test alone.
     - bench case cache_valid
   * - R2-5
     - One domain's reset changes ports and FIFO state asynchronously in a
       running domain.
     - Every reset reaches every domain through a two-flop synchronizer
       on both edges; ports are blocked from those registers.
     - bench test=reset_sched, test=reset_apb, test=reset_core
   * - R2-6
     - A weak burst found only by the longest window is placed at the
       detection, up to 32 samples late.
     - The crossing is searched from one longest window before the
       detection, and the look-back is in D_MIN.
     - bench case weak_long_window; model self-test

Changes after the first layout
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 32 26

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - The reset synchronizers' scan bypass (a mux on scan_mode) was merged
       by synthesis into the reset logic of the registers behind it, so in
       func the raw rst_core_n reached 611 register inputs outside any
       synchronizer.
     - The bypass is removed. Every register resets synchronously, so a
       synchronizer's flops on the scan chains give the test full control
       of every reset; a reset input now reaches only its synchronizers'
       first stages.
     - signoff crossings in func and shift
