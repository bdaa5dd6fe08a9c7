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
     - History is cleared at each wake. The floor is the least
       longest-window energy of the lead over full windows of converter
       data, taken when no lead word is active or when the last lead with
       such a window was not taken (plan, section "Noise floor").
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
       corner (every release run since r11; at 3.2 in run r28 hold at
       FF +11.103 ps in func and shift)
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
     - clock report on each routed layout (at 3.2 in run r28: clk_core
       insertion 300.8 ps at SS with OCV, limit 350 ps)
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

ECO 1 (release 1.1)
-------------------

The plan of ECO 1 (plan, section "ECO 1 and release 1.1") was reviewed in
the same way before the ECO script was written. Figures are from the
ECO's sign-off run r12 (configuration bmrx_eco1) unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - An ECO that copies the fan-in cones of the changed registers (32
       counter bits, 32 access_rdata bits and access_error) brings in the
       read view of about 290 register bits, the address decode, three
       incrementers, the 64-bit zero test and the 32 hold multiplexers:
       350 to 450 cells under new names, past the goal of 250 before any
       repair buffer.
     - serious
     - The ECO keeps the 1.0 cones and adds only the difference, found by
       query from the RTL's register names: decode, clear terms, read
       terms and the known term of access_error (and the zero test of the
       write-back entry, which no 1.0 net carries alone). The
       resynthesized patched RTL stays the netlist that equivalence
       proves the ECO database against.
     - Sign-off run r12: goals cells_added 144 (at most 250), removed 0,
       resized 0; frozen 6 of 6; equiv passes against the patched RTL's
       netlist; make eco1-eq EQUIVALENT
   * - E-2
     - A COUNTERS_RC read reaches the core and clears BURSTS; rst_apb_n
       then falls, the core half of the crossing answers with an error
       and the read completes with PSLVERR, or is abandoned while the
       reset holds apb_pready low. The read changed state although it did
       not complete, against "completes with PSLVERR and changes
       nothing".
     - minor
     - The interface specification (section "Counters") states that a
       clearing read that rst_apb_n ends, with PSLVERR or abandoned, may
       already have cleared the fields, that a read that completes without
       PSLVERR always returned what it cleared, and what software does
       after such an ending.
     - ``+test=counters_rc_resets +seed=7``: under rst_apb_n 5 reads ended
       with PSLVERR and 4 were abandoned; 5 had cleared the fields and 5
       had not, and the run fails unless both endings and both outcomes
       occur
   * - E-3
     - The 1.0 finish stage fills every free site, so with every start
       cell locked no legal site is left for the new cells.
     - minor
     - The ECO script removes the fillers before placement and lays fill
       again after routing. Fillers are physical cells and need no
       except entry in the frozen table.
     - ECO record r12: 238,981 fillers removed, 144 cells placed with no
       start cell moved (frozen placement passes), fill laid again,
       0 router markers, DRC 0 judged markers
   * - E-4
     - The plan's hold goal of +8 ps at FF is below the +9.7 ps that the
       1.0 integration notes give the top as the block's hold margin.
     - minor
     - The hold goal is +9 ps at FF in both modes, and the integration
       notes give the top the 1.1 figure.
     - Sign-off run r12: hold at FF +9.659 ps in func and in shift (goal
       +9 ps), the same path as at 1.0; integration notes, section
       "Release 1.1"

Compact outline (release 2.0)
-----------------------------

The plan of release 2.0 (plan, section "Compact outline and release
2.0") was reviewed in the same way before the compact layout was built.
Figures are from the trial run r14 and the first full pass r15
(configuration bmrx_compact) unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - At 162.0 x 101.52 um the 1.0 placed cells with taps and the macros
       fill 64% of the core, outside the 1.0 floorplan check's band of
       53% to 63%, and the detect and gain regions balance near 68%,
       over the 1.0 cap of 65%. The plan's first estimate counted
       synthesized cells only.
     - serious
     - The compact layout has its own band (60% to 68%) and region cap
       (72%) in its own settings, derived in the floorplan document from
       the trial placements and global routes, and the outline was fixed
       only after them. The area comes from the logic regions and the
       control band, while the channels and the output strip keep 1.0's
       widths.
     - Run r14 (five trials, no overflow, congestion pictures), and the
       compact floorplan check passes at 64.2%, detect 70.0%, gain 68.2%,
       and ``make compact-floorplan-bad`` fails it on band and cap
   * - C-2
     - At 101.52 um rows of copies stacked at the die pitch see the bump
       rows at other offsets, up to 37.8 um from the south core edge in
       the third row, so one IR analysis no longer covers every copy.
     - serious
     - IR is signed off at the first row's feed and analysed by the
       sign-off IR check with the feed of the second and third rows
       (configurations bmrx_compact_row2 and row3, written by
       ``make feed-points``). The integration notes allow three rows at
       the die pitch and require their own analysis or a 108 um row pitch
       for more.
     - Run r15: 1.86%, 1.93% and 2.09% on VSS (1.40%, 1.50% and 1.66% on
       VDD), and the integration notes, section "Release 2.0"
   * - C-3
     - With the cache 1 um from the last replay column, its foot stands
       12.5 um below the control band, about 40 of its west pins face
       the column's back, and the band mouth beside it is the die's
       tightest routing spot.
     - serious
     - A routing gap of 8.64 um (8.68 um on the placement grid) between
       the column and the cache's pin edge, open to the control band down
       to the cache's foot (``fp_cache_gap``), chosen from the trials.
       The floorplan check fails a gap below the planned one.
     - Run r14: share of the die above 100% of the routing supply 3.9%
       without the gap and 1.6% with it, tightest spot moved off the pin
       edge, setup on the global routes from -36.8 ps to met
   * - C-4
     - A compact build that ends at +3 ps of hold at FF passes the
       specification's limits, while the top relies on the block's own
       hold margin to cover faster wires.
     - serious
     - bmrx_compact carries goals: die area at most 16,500 um2, setup at
       SS at least +20 ps and hold at FF at least +9 ps in both modes.
     - Runs r15 and r16 (release, ``--release``): goals 7 of 7, die
       16,446 um2, setup +21.5 ps (func) and +5,431 ps (shift), hold
       +10.544 ps in both modes
   * - C-5
     - A 2.0-only RTL change that adds latency would raise D_min while
       REVISION still reads 0x00000101.
     - serious
     - No RTL change was made: the compact layout met setup at SS
       without one. A change seen at the ports or registers would set
       REVISION to 0x00000200.
     - bmrx_compact judges the 1.1 sources and netlist (design, bench,
       equiv and rtl pass in run r15)
   * - C-6
     - A die height of 101.25 um gives a core of 179.5 row pairs.
     - minor
     - Die 162.0 x 101.52 um, core 97.2 um high (180 row pairs).
     - Run r15: die_area_um2 16,446, placement passes, and the floorplan check
   * - C-7
     - The 272 east pins need 104.1 um at 0.384 um, more than the core
       height, so the flow cuts the east pitch while the other edges keep
       0.384 um.
     - minor
     - The floorplan document and the integration notes give each edge's
       pitch (east 0.336 um). The views check reports the pins by edge
       from the LEF and fails a LEF pin that is not where the DEF places
       it.
     - Views check on the 2.0 views (west 257 at 0.384 um, east 272 at
       0.336 um, north 147 at 0.384 um) and its bad input
   * - C-8
     - make release grows by about 40 minutes, and a compact layout in CI
       could take the CI run past its 20 minutes.
     - minor
     - CI places the compact layout and runs its floorplan check and bad
       input only, and the README says what CI leaves out.
     - Run r16: CI passed in 1,034 s on four cores, and the release run
       took 147 minutes for the three releases; both are in the README
   * - C-9
     - Release 2.0 committed its GDS, scan-inserted netlist and SPEF
       (compressed) in views/2.0, while the specification's Out of scope paragraph keeps netlists, GDS and SPEF out of the repository and
       the views of 1.0 and 1.1 commit only the LEF, Liberty and SDC.
     - serious
     - The three files leave views/2.0 and make compact-views-commit no
       longer writes them; they are built by make compact-views, and the
       integration notes' section "Release 2.0" and
       views/2.0/bmrx_built_views.sha256 give their digests at 2.0, with
       make compact-views-digest to compare a rebuild.
     - The tree of views/2.0; make compact-views-digest on the rebuild of
       run r20 (GDS, netlist and SPEF equal to 2.0 with the write time set
       aside) and its bad input (a changed netlist fails)

Faster grade (release 3.0)
--------------------------

The plan of release 3.0 (plan, section "Faster grade and release 3.0")
was reviewed in the same way before the grade was built. Figures are
from the runs named in each row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The sign-off command runs the bench with the first clock's period.
       The 1.1 bench groups its timed clearing reads as the number of
       clk_core cycles nearest to 4 pclk periods, and stops unless that
       many cycles exceed 40 ns by 0 to 10 ps. At 0.8889 ns that is 45
       cycles, 0.5 ps over. At exactly 0.800 ns, 50.5 rounds to 51, so
       every counters_rc run would stop with a bench error.
     - serious
     - The grade's design file gives clk_core 0.80001 ns, 10 fs above
       800 ps, while its constraints time 800 ps, and the period goal
       bounds the design file's period at 0.80001 ns. A fallback period
       must lie just above 40/N ns (0.81633 or 0.83334 ns).
     - The bench, gatesim and mutant checks of bmrx_fast (runs r20 and
       r22) and CI's bench on the 3.0 sources pass, the counters_rc runs
       included.
   * - F-2
     - Every configuration includes the locked limits, which give the
       macros 3.0 and 1.0 mW at 1.125 GHz, and included files can't
       override each other, so a configuration with the macro power
       scaled to 1.25 GHz could not be written.
     - serious
     - The grade has locked limits of its own,
       ``signoff/bmrx_fast.limits.toml``, those of bmrx with the macro
       power at 3.34 and 1.12 mW and nothing else changed, and bmrx_fast
       includes them.
     - The IR check of bmrx_fast (VSS 2.82% at run r20, under 3%).
   * - F-3
     - The worst path needs 64 ps at 800 ps, not about 90, and its cells
       are SLVT already, so the Vt swap gains almost nothing there.
     - minor
     - The plan gives the budget with its terms and leaves the gain on
       the energy sums to synthesis and the RTL.
     - Run r17 (724.0 ps allowed against 788.0 ps), run r18 (the window
       energies through a prefix-tree subtractor), run r19 (placement).
   * - F-4
     - 1.1 and 2.0 carried a setup goal of +20 ps at SS, and 3.0 gave
       none and no reason.
     - minor
     - The plan says why: 2.0's goal kept the compact copy no worse than
       1.0 for the same top, while the grade's margin is the
       specification's uncertainty held at 1.0's 26.7 ps, 2.7 ps above
       3% of 800 ps. The integration notes give the figure.
     - The goals of bmrx_fast; the integration notes, section
       Release 3.0.
   * - F-5
     - CI had 166 s to spare at 2.0 on four cores, so a third bench build
       and the RTL comparison would not fit. The crossings' bounds of one
       period shrink to 800 ps, and the APB crossing through ECO 1's cells
       starts near -11 ps.
     - minor
     - CI runs the 1.1 bench on the 3.0 sources beside the other two, and
       the compact placement and the RTL comparison move to make signoff.
       The crossing's bound is among the paths of the 800 ps record.
     - CI time in the README; run r17 (APB crossing -11.2 ps on the 1.1
       layout), and the bound met on the 3.0 layout (run r20).

Production base (release 3.1)
-----------------------------

The plan of release 3.1 (plan, section "Production base of the grade:
release 3.1") was reviewed in the same way before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The frozen check's clock_tree item counts every instance with a
       clock pin, tied or not, so 120 to 180 spare flops fail it when
       only lock-up latches are listed under except. The structure check
       also fails on any latch not listed under [[allow]].
     - serious
     - The spare flops are listed under [frozen] except with the reason.
       No lock-up latch is used (each crossing has a measured hold
       figure), so no latch is listed under [[allow]]. Both were tried
       with the logic checks on the first ECO database.
     - The frozen and structure checks of bmrx_spare in run r23 (130
       changes allowed by except, no new [[allow]] entry) and in the
       release run.
   * - S-2
     - The scan check fails a chain that mixes clock domains and its
       trace stops at a latch; the shift simulation takes its chains
       from that check and does not run; the floorplan check reports
       every spare flop as on no chain, since its scan input traces to a
       tie cell.
     - serious
     - The scan check keeps its rule for 1.0 to 3.0. For 3.1 it allows a
       domain change only at a crossing listed with a lock-up latch or a
       measured hold figure, traces through a latch, and limits every
       chain to 1,280 flops. Both checks exempt a spare flop whose clock,
       scan enable and scan input are tied. Each new rule has a bad
       input.
     - The scan and floorplan checks of 3.1 with their bad inputs, and
       the shift simulation through every chain on the routed netlist
       (run r23: four crossings with +35.9 to +102.3 ps of hold, 10,744
       bits shifted on eight chains).
   * - S-3
     - A spare flop that the later metal-only ECO uses keeps its ``spare_``
       name, so an exemption by name lets a functional flop stay off
       every chain.
     - minor
     - A spare flop is exempt only while its clock, scan enable and scan
       input pins are tied.
     - The scan check's bad input with a used spare left off a chain
       (``make spare-scan-bad``, run r23).

Metal-only ECO 2 (release 3.2)
------------------------------

The plan of release 3.2 (plan, section "Metal-only ECO 2 and release
3.2") was reviewed in the same way before the change table was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A control-band cluster holds one AND2 and one AO22, and the next
       spare of each class lies 11.6 to 16.7 um away. Once ECO 2 uses
       them, the 3.1 spare check, with its 11.7 um bar and its rule that
       every spare input is tied, fails on the 3.2 layout.
     - minor
     - With the change table given, the spare check compares each used
       spare's pins with the table, checks the tie nets of the spares
       left and reports the reach of each class left without a bar. The
       integration notes give that reach for the next ECO.
     - ``make eco2-spares`` and its bad input ``make eco2-spares-bad``
       (two inputs of a used spare swapped), run r25; integration notes,
       section "Release 3.2".
   * - M-2
     - The spare flop's output is QN, so the chain that takes it gains an
       inversion as well as a flop. A chain listed as inverting at 3.1
       becomes non-inverting at 1,280 shift cycles, and a flush test
       built from the 3.1 table fails on it.
     - minor
     - The integration notes give the grown chain's length, polarity and
       shift count, and say that test patterns come from the 3.2
       netlist.
     - The shift simulation through every chain on the 3.2 routed
       netlist (``make eco2-scan``), run r25; the chain table of the
       integration notes.
   * - M-3
     - The sign-off command draws its mutants over the whole RTL from
       each expression's text and can't be pointed at the new lines, and
       a second mutant phase would take CI well past its aim.
     - minor
     - The verification document names the bench case that covers each
       new term, with the coverage of the new lines and branches.
       bmrx_eco2's bench, coverage and mutants run in make signoff.
     - The coverage and mutant checks of bmrx_eco2 in make signoff and
       the release run; CI time in the README. Of three hand mutants of
       the new lines, the grants taking the ungated write-back request
       survive the bench and fail the checker bound into the cache unit
       (``make eco2-hold-port-bad``, commit 89468fb; verification
       document, section "Checks of release 3.2").
   * - M-4
     - The new flop captures the held APB write data through a select
       made from spares, and a select that the crossing check can't read
       as qualified would show only after routing.
     - minor
     - The logic checks run on the first ECO database include crossings.
     - The crossings check of bmrx_eco2 on the first ECO database
       (``make eco2-early``, run r25: frozen, structure, crossings, equiv
       and rtl passed) and in the release run.

Release 3.3
-----------

The changes of release 3.3 to the plan (sections "Noise floor" and
"Release 3.3") and to the interface specification were reviewed in the
same way, against the requirements, before the second 3.3 layout. Rows
R-6 and the sd_ready part of R-4 concern rules that 1.0 to 3.2 share and
that 3.3 keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - In a back-to-back schedule a descriptor is dropped late while its
       source still sends. The next slot's W follows the last slot that
       woke, so its lead lies in that burst, and a floor taken from every
       lead with an eligible window becomes the burst's power. No later
       slot of the schedule has a lead, so weaker sources are missed
       until software writes FLOOR.
     - serious
     - A lead with an active word is measured only when the last
       earlier lead with an eligible window was not measured (plan,
       section "Noise floor"), so one lead in a burst keeps FLOOR and a
       floor below the noise is measured again at the second lead.
     - Bench test floor_lead (leads of noise, without converter data,
       with a burst through the lead and with one active word; which
       measure, keep or refuse); make repair-tests.
   * - R-2
     - A write of D at least two cycles before a burst's decision cycle
       does not set that burst's delay while an earlier burst still holds
       D_ACTIVE, and overlapping holds keep D_ACTIVE unchanged while
       traffic runs.
     - serious
     - The interface specification gives the hold of each burst once,
       from its decision cycle to ``n_end + D_ACTIVE + 5``, and the cycle
       after the last of overlapping holds as the one in which a waiting D
       is taken.
     - A simulation of the 3.3 sources outside the bench, with writes
       inside one hold and between two overlapping bursts.
   * - R-3
     - The text let an acknowledge made by the core half's own reset
       complete a pending access normally, so a write never performed
       could report success.
     - serious
     - The core half changes its response only at the acknowledge of an
       access it performed or after the pclk half is in reset, which the
       specification now states.
     - Bench test apb_ack with the checker bound into the APB unit (make
       repair-tests); a simulation of the 3.3 sources outside the bench
       with 2,380 resets placed around pending requests of both toggle
       parities.
   * - R-4
     - apb_pready under rst_apb_n and sd_ready under rst_core_n and
       rst_sched_n were said to be low while the reset lasts, but they
       follow the synchronizers, and a descriptor accepted before
       sd_ready falls was not accounted for.
     - serious
     - The Resets table gives both from the synchronizers' edges and says
       that a descriptor accepted before sd_ready falls is dropped with
       the queue, or taken when it reached the core first under
       rst_sched_n.
     - A simulation of the 3.3 sources outside the bench, 60 resets each
       way.
   * - R-5
     - The COUNTERS_RC table disagreed with the rule for an access in
       progress at a reset and gave no outcome for rst_core_n and
       rst_apb_n together.
     - minor
     - The table follows the rule in section "Registers" and has a row
       for both resets.
     - Bench run counters_rc_resets; a simulation of the 3.3 sources
       outside the bench with COUNTERS_RC reads under each reset.
   * - R-6
     - Slots of LEN 1 whose W is END - 1, 25 cycles apart, are all kept,
       and at D of 211 or more nine to ten bursts stand between their
       decision and their end-word read, more than the marker queue's
       eight entries.
     - serious
     - None in 3.3. Release 3.4 holds 16 bursts in the marker queue
       (plan, section "Internal interfaces", bound of 10 at D of 250).
     - Bench run marker_depth of 3.4, which fails on 3.3.
   * - R-7
     - D_ACTIVE follows a write within three cycles when the block is
       idle, but the plan's enable of u_cg_replay held no term for it.
     - minor
     - The plan's gate table gives the term for a D that waits to be
       taken.
     - A simulation of the 3.3 sources outside the bench (D_ACTIVE three cycles after the
       write while idle).
   * - R-8
     - FIFO_LEVEL counted a descriptor from the second clk_core edge
       only, while the take may come at the third.
     - minor
     - The same second-or-third wording in both places.
     - Not covered in simulation, which has no setup window.
   * - R-9
     - The take of a descriptor that waits for the cache clear was not
       given, and it moves the clamped W.
     - minor
     - Taken in cycle 256.
     - A simulation of the 3.3 sources outside the bench (START 270: take 256, wake 262).
   * - R-10
     - START exactly 2^15 ahead of the timer is kept, but the text
       required less than 2^15.
     - minor
     - At most 2^15 cycles ahead.
     - A simulation of the 3.3 sources outside the bench (2^15 kept, 2^15 + 1 dropped).
   * - R-11
     - The sentence on the wake latch included CACHE_HOLD, which is read
       when the write-back is served.
     - minor
     - CACHE_HOLD is excluded from the latch.
     - A simulation of the 3.3 sources outside the bench; bench test cache_hold.
   * - R-12
     - An APB write of FLOOR during a measuring slot before the
       detector's update is replaced, and section "Where requests meet"
       did not say so.
     - minor
     - A row for FLOOR and the detector's update.
     - A simulation of the 3.3 sources outside the bench (writes at START + 5 to + 9).

Release 3.4
-----------

The noise-floor rule of release 3.4 and the sizing of the marker and
code queues (plan, sections "Noise floor" and "Internal interfaces")
were reviewed in the same way before the 3.4 layout, with each case
simulated on the 3.4 RTL. Row F-1 led to a flat-window condition, whose
second review gave rows F-4 and F-5 and the band of the final rule.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - With the interval's least longest window taken as it is, a lead
       of 15 noise words (n = 256) before a burst of 25,600 from START
       gives ``(15 * 256 + 25600) / 16 = 1840`` as the floor, 7.2 times
       the noise, and later bursts of 1,024 are missed. Leads of 13 to
       15 words do the same at a margin of 2, and so does a lead whose
       first words are dark.
     - serious
     - Only flat windows count (plan, section "Noise floor"), judged by
       the 16-sample windows that share a word with them, one word to
       either side included (final form in row F-4).
     - Bench run floor_burst; the review's cases with leads of 12 to 15
       words keep FLOOR at 256 on the 3.4 RTL.
   * - F-2
     - A floor below the noise is not measured again when no interval
       holds a run of noise as long as a longest window, for example
       WAKE_LEAD 8 with bursts that fill every slot.
     - minor
     - The plan states the run that the measurement needs. Releases 1.0
       to 3.2 never measured such a floor again.
     - Bench run floor_burst (recovery with a full run of noise).
   * - F-3
     - At a floor margin of 0, a burst whose power varies like Gaussian
       noise was taken as the floor in 9% of 256-word slots.
     - minor
     - The plan states that a measured floor needs a margin of 1 or
       more, since at 0 a band spans a factor of 2 only.
     - Not covered in the bench, whose noise is uniform.
   * - F-4
     - The second review of the rule: with flatness judged against the
       window's own floor, 13 noise words before a burst whose first 5
       words are at 6,400 and the rest at 25,600 give a floor of 1,792,
       and the next slot's burst of 1,024 is missed.
     - serious
     - A floor word's 16-sample windows must lie within the margin of
       the least of them, kept as a band of consecutive words (plan,
       section "Noise floor").
     - Bench run floor_burst; the review's case keeps FLOOR at 256 on
       the 3.4 RTL.
   * - F-5
     - The second review: after 14 words of uniform noise of +-3, a
       uniform burst of +-30 from START gave a floor of 4,515 in 4 of 12
       seeds, from windows whose own floor held the burst.
     - serious
     - The band of row F-4.
     - Six seeds of the review's case keep FLOOR at the noise on the 3.4
       RTL.

The review recomputed both queue bounds from the schedule rules and found
them to hold (10 bursts and 32 codes at D of 250).
