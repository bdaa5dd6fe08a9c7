Kerrera-BMRX verification
=========================

Reference model
---------------

The reference model (``model/bmrx_model.py``, Python 3.11 with numpy) is
written from the plan, sections "Detection", "Gain" and "Replay and
output", and from the interface specification. It works at word level on
the slot timer, taken without wrap. A scenario is the input word and
conv_valid of every timer cycle and an ordered list of operations (APB
writes and reads, descriptor pushes). From it the model derives the slots
and their wake words, the window energies, detection, onset placement,
burst end, floor measurement, seed, loop codes, apply codes and cache
write-back of every slot, and from those the east-port words with their
markers, source and phase, the cycle in which each word leaves, the
counters and the expected value of every register read.

An APB access or a descriptor push takes effect in the core some cycles
after the bench starts it, and that delay depends on the clock phases. The
model takes it as a parameter and is run with three settings, from an
effect 10 cycles after the start (APB) and 4 cycles (push) up to 110 and
40 cycles, with an APB access taking at most 135 clk_core cycles (12 pclk
cycles). The case generator accepts a case only when all three runs give
the same east-port words, register reads, cache contents and counters, so
no expected value depends on the crossing latency of the block.

A few points where the model had to choose a reading are listed below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - Samples outside the detection interval
     - ``p`` is 0 before sample ``8W`` and after sample ``8*END - 1``; the
       latter only matters when no crossing is found late in a slot
   * - APB write effect
     - all four byte strobes set; bits outside a field are dropped
   * - Floor update
     - FLOOR takes ``F_new`` in timer cycle ``START``
   * - Write-back and MISSED
     - in timer cycle ``END``; BURSTS counts in cycle ``n_D``
   * - D_ACTIVE
     - follows D in every cycle in which no burst lies between its
       decision word ``n_D`` and the read of its end word (``n_end + 2 +
       D_ACTIVE``)
   * - Burst shorter than its onset
     - the end word is never before the onset word
   * - GAIN_TARGET
     - read 8 cycles after the last word of each loop interval, as the
       interface specification states
   * - Descriptor intake and wake
     - one descriptor taken per cycle once the clear is done; a slot wakes
       no earlier than 6 cycles after it was taken

The self-test (``python3 model/test_model.py``, also collected by
pytest) covers the onset of a power step, a first sample with part of the
power, the clamp to the wake word, the code step table, the loop compare,
apply rounding and saturation, placement from a detection one longest
window after the edge, and the compare helper on a corrupted record.

Test cases
----------

``python3 model/gen_cases.py`` writes every case into ``tests/cases/``
from fixed seeds, so it reproduces the files byte for byte. Each case is
three files that ``$readmemh`` can read, each starting with a comment line
that names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``NAME.conv.hex``
     - 65 hex digits
     - ``{3'b000, conv_valid, conv_data}`` of timer cycle ``t`` on line
       ``t``; after the last line the bench drives zeros with conv_valid
       low
   * - ``NAME.ops.hex``
     - 16 hex digits
     - kind [63:60], timer cycle [59:44], APB address [43:32], data [31:0]
   * - ``NAME.expect.hex``
     - 72 hex digits
     - cycle [287:272], eq_source_id [271:264], eq_onset_phase [263:259],
       eq_burst_start [258], eq_burst_end [257], eq_valid [256], eq_data
       [255:0]

The operations are done strictly in order, each started when the timer
has reached its cycle and the operation before it is done.

.. list-table::
   :header-rows: 1

   * - Kind
     - Operation
   * - 1
     - APB write, expected to complete without PSLVERR
   * - 2
     - descriptor push on ``sd_``, done when taken
   * - 3
     - APB read, compared with the data field
   * - 4
     - APB write, expected to complete with PSLVERR
   * - 15
     - end of case: wait for the timer to reach the cycle, then check that
       every expected word was seen

In every clk_core cycle with eq_valid high the next expected record must
match in cycle and every field. With eq_valid low every ``eq_`` output must be
0. Every burst is constant-envelope (each component sample is +A or -A,
in some bursts with noise of a few LSB) over a noise floor uniform in -6
to 6 on every component, so its onset is well defined. A burst that
starts a quarter sample late carries three of its four components in its
first sample, and so on. Configuration writes start at timer cycle 300,
after the cache clear, and every case ends with a read of COUNTERS.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - basic
     - four bursts of three sources at different powers and quarter
       positions with D of 128, a change of GAIN_TARGET and LOOP_CFG
       between slots, reads of ID, FLOOR and cache entries
   * - dmin_dmax
     - weak bursts at D of 104 (D_MIN) with SETTLE of 7 and at D of 250, D written
       during a burst in both directions (taken after it), writes of D of
       0, 103 and 251 that end with PSLVERR
   * - weak_long_window
     - weak bursts detected 34 to 67 samples after their edge and placed
       at the edge, within a sample, and a constant weak burst that only
       the longest window finds, placed at its edge
   * - back_to_back
     - a burst that runs to its slot end, a slot starting at that end with
       a burst 6 dB weaker (no floor measurement), a burst already on at
       the wake, and a floor measured after a gap
   * - gain_two_sources
     - D of 200, two sources with cached codes 6 dB apart, a 16-cycle slot
       followed by another source 48 cycles later, a 32-cycle dark guard
       (conv_valid low), a burst whose power drops by 6 dB in flight
   * - onset_placement
     - one source at 0, +3 and -3 dB from its cached power at each quarter
       position, every onset within a quarter sample of the true one
   * - slot_end
     - a burst to the last word of its slot, an onset three words before
       the slot end, a burst that ends by the quiet time with noise after
       it, and QUIET of 0
   * - cache_valid
     - a source 10 dB below its cached threshold (no onset, MISSED, entry
       cleared), then found by the floor test with DEFAULT_GAIN, with cache
       reads after each slot
   * - workload
     - about 850 idle cycles, then one burst of 2,044 words at full load
   * - floor_measure
     - FLOOR measured with a full wake lead, kept when a burst is on in the
       lead (onset before START) and when the lead is shorter than the
       longest window
   * - late_drops
     - a descriptor whose START has passed and one with LEN of 0, both
       counted in LATE_DROPS, then a normal slot
   * - register_access
     - reset values, PSLVERR on read-only and unmapped addresses, unused
       bits, D_ACTIVE read-back and a cache write and read

Testbench
---------

The testbench (``tb/bmrx_tb.sv``, top ``bmrx_tb``, file list
``tb/bmrx_tb.f``) drives the block through its ports alone. clk_core
takes its period from ``+period_ns`` (888.9 ps by default), clk_sched
runs at 4 ns and pclk and scan_clk at 10 ns, each with its own phase. All
inputs change at the falling edge of their clock and all outputs are
sampled there. Reset inputs change only at least 30 ps away from every
clock edge, so each synchronizer samples them on a defined edge. scan_mode,
scan_en and scan_in stay at 0. Random choices come from a generator seeded
by ``+seed`` and are drawn in separate statements, so a run repeats exactly,
and gives the same stimulus in either simulator.

The bench keeps its own slot timer as the interface specification defines
it (cleared at the second edge of clk_core that samples rst_core_n high)
and checks the east port in every clk_core cycle:

- with eq_valid low, every ``eq_`` output is 0;
- every ``eq_`` output is known once the core reset has lasted its minimum
  length;
- eq_valid is high from a burst-start word to a burst-end word without a
  gap, with the source ID and onset phase held;
- eq_valid is low while the core is in reset;
- in a checked stretch every word with eq_valid high matches the next
  expected record in cycle, markers, source, phase and data, and no
  expected record is left over.

The descriptor and APB ports are checked from the sampled reset inputs.
sd_ready must be low from the third clk_sched edge that samples a core or
scheduler reset until the synchronizer has released, and high in the
first cycle after that. apb_pready and apb_pslverr must be low from the
third pclk edge of an APB reset until its release. An APB access that
overlaps a core reset by three pclk cycles or more must end with PSLVERR,
apb_prdata must be 0 at the end of every write and every error, and
apb_pready must not rise before the fourth cycle of the access phase. A write
cut by a reset may or may not have been performed, so the bench accepts
either value in the first read of that register after the reset, and it
accepts PSLVERR for such a write only when an APB or core reset overlapped
it.

Expected east-port words come from the model cases or, in the directed
runs, from the bench's own reading of the plan (``tb/bmrx_tb_ref.sv``).
That reading covers one slot from its wake to its end: window energies with
the block's four windows, detection, active and present words, onset
placement, burst end, floor measurement, loop and apply codes, apply units
and the cache write-back. The bench plans a slot only when its wake lies at
least 60 cycles after the descriptor is offered, so the wake never depends
on when the core takes the descriptor, and it holds GAIN_TARGET constant
while a slot runs. The bench keeps the
registers, the cache and the counters as they must be, and compares every
read with them. ``+xcheck`` on a case run also runs this reading on the
case's input and prints where it departs from the case's own expected
words. On every model case it gives the case's words exactly.

Most directed slots carry a burst of random amplitude over random noise.
Where a rule is tested at its edge, the bench places exact samples
instead: valid words of zero samples from four words before the wake to
eight words after the slot end, and bursts whose samples are exactly +A or
-A on every component, with some components of the first sample at 0. The
bench then checks that its own reading puts the slot where the test needs
it (a crossing or none, its phase and quarter count, the onset and end
words), so a bench error cannot pass as a weaker test.

Runs
----

Each run is one plusargs entry. The directed runs start from a random
state made by random input traffic, descriptors and APB accesses before
the reset under test.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload``
     - the workload case; prints samples per cycle over its longest burst
       and the times of the idle and full-load stretches
   * - ``+test=cases +groups=2 +group=0`` and ``+group=1``
     - every other model case, with all resets before each case
   * - ``+test=regs``
     - reset values, first access after the reset, four descriptors taken
       during the cache clear and a fifth held, a cache read held until
       the clear ends, the scheduler reset keeping the current and next
       slot and dropping the queued descriptors, read-write registers with
       byte strobes, PSLVERR on read-only and unmapped addresses and on D
       outside D_MIN to 250, TIMER, a descriptor whose wake after the wake
       gap is not before its END, LATE_DROPS for a late and an empty
       descriptor up to saturation, MISSED and a cleared entry after a
       slot without an onset, a seeded slot, two slots of one source
       closer than D plus the wake lead (the second woken by the wake gap
       with its burst already on), random configurations, and last a
       WAKE_LEAD written after a descriptor is taken, which must not move
       that slot's wake
   * - ``+test=resets_core +seed=1`` and ``+seed=4``
     - rst_core_n alone and all three resets together, each at its
       minimum length or longer, asserted at each pclk cycle of an APB
       write and around a descriptor transfer; registers back at their
       reset values, the write not performed, TIMER restarted, the first
       APB access and descriptor accepted, LATE_DROPS of exactly one, then
       a burst checked end to end
   * - ``+test=resets_side +seed=2`` and ``+seed=5``
     - rst_sched_n alone and rst_apb_n alone in the same way; registers
       kept, the APB write abandoned, refused or done, then a burst checked
       end to end; last, writes of WAKE_LEAD, DET_CFG, LOOP_CFG and
       CACHE_ADDR whose setup phase starts one pclk cycle after rst_apb_n
       is asserted (the core half is then in reset, the pclk half not yet),
       which must end with PSLVERR or be abandoned and leave the register
       unchanged
   * - ``+test=cache_race +seed=3``
     - an APB cache write and an APB cache read of a source at 26 offsets
       from 72 cycles before to 28 cycles after its slot end: the entry
       is the write-back or the APB entry as the order of the two
       requires, never a mix, and a read gives the old entry or the
       write-back
   * - ``+test=detector``
     - exact samples at the edges of the detection rules: four
       back-to-back slots of 16 cycles, 48 cycles apart, each with its
       onset in the last three words, where no crossing lies in the search
       range (``c = s_d``); eight slots with the crossing at each phase
       and the two sides of the first quarter test 20 apart (7180
       against 7200, from a FLOOR of 3605 and a first sample of three
       components at 30, then 30), so ``q`` is 0; and a 16-sample pulse
       seen only in its last sample, a quiet word and a burst, with QUIET
       of 1 and FLOOR_MARGIN of 0, whose onset falls one word after the
       end word, so both markers are on the onset word

The four late onsets are 48 cycles apart while the replay region runs,
so the buffer addresses of their detection words take all four values
of address bits 5 and 4.

The BURSTS field of COUNTERS is not driven to its upper half by any of
the ten runs. Bit 15 is first set by burst 32,768, and a slot holds at
most one burst and ends at least 25 cycles after the last (a wake gap
of 24 words and a wake before END), so that takes at least 819,000
clk_core cycles (0.66 ms at 800 ps) of slots. That is about three times
the simulated time of all other runs together (about 220 us), at full
activity, and the gate-level runs repeat every run. The sign-off mutants check therefore still counts the mutant that
only changes that bit as a survivor.

The long run ``+test=burst_count`` covers it outside the ten. It sends
65,543 slots of LEN 1, each 40 cycles after the last, so that every wake
but the first of a train falls on START and every slot holds a burst of
amplitude 32 to 60 from its first word to its end. The sources cycle
through all 256 IDs and WAKE_LEAD is 8, so no slot measures the floor.
Every east-port word is compared with the reference, and COUNTERS is
read and compared exactly after trains of 32,767, 1, 32,767 and 8
bursts: at 0 before the first, then 32,767, 32,768 (bit 15 just set),
65,535 at the limit and 65,535 again, saturated, with LATE_DROPS and
MISSED at 0. The run simulates 2.33 ms. ``make bench-long`` runs it in
the simulator in about 35 s with the build, and ``make bench-long-bad``
runs it on a copy of the RTL with bit 15 of the incremented count stuck
at 0 and passes only when the run fails on the read of 32,768 (it reads
0). Both run in CI and in ``make signoff``. The counter is read only
between trains, while the block is idle, never during a count, and the
40-cycle pitch is the densest with a full detection interval, not the
densest legal one (25 cycles leave a one-word interval).

A run ends with BENCH PASS, or with BENCH FAIL after the errors it found
(at most 12 are listed). A watchdog ends a run after 200 us of simulated
time (``+watchdog_ns`` changes it). The kit's clock cells that the RTL
instantiates are taken from the kit's simulation models at run time. All
runs together take about 2 s of simulation in either simulator (the
two-state build takes about 3 minutes), and ``make bench-four-state`` repeats
them in the four-state simulator.

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1 adds REVISION and COUNTERS_RC (interface specification,
section "Counters"). The released ``rtl/``, ``tb/`` and ``model/`` stay
as they are; the change to each is a patch in ``eco/`` (``rtl.patch``,
``model.patch``, ``tb.patch`` and ``design.patch``, which adds the two
runs to the design file), and ``make eco1-src`` applies them to a copy
under ``build/eco1/src``. The sign-off configuration ``bmrx_eco1`` runs
the patched bench on the patched RTL: the ten runs of 1.0, with the
changes below, and two new runs, twelve in all (the limit is 12).
``make bench-signoff-eco1`` runs its design and bench checks and CI calls
it beside the 1.0 bench.

The model reads REVISION as 0x00000101, answers COUNTERS_RC like
COUNTERS and then clears the three fields, and counts an event of the
performing cycle after the clear. Its self-test gains a case with
REVISION, writes to both new addresses and a clearing read between two
COUNTERS reads, and a case with a clearing read one cycle before, in and
after the cycle of a BURSTS event.

Changes to the 1.0 runs in the patched bench: ``+test=regs`` expects
REVISION among the reset values and the read-only registers, writes to
0x01C and 0x02C must end with PSLVERR, and the unmapped addresses that it
reads no longer include them. The long run ``+test=burst_count`` ends
with a COUNTERS_RC read of the saturated count, which must return
0x0000FFFF, then COUNTERS must read 0 and, after one more burst, 1.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=counters_rc +seed=6``
     - REVISION at its address and with a byte offset; COUNTERS_RC 0 after
       the reset; writes to REVISION and COUNTERS_RC with random data and
       strobes end with PSLVERR and change no register; two COUNTERS reads
       return the same count and a COUNTERS_RC read then returns it and
       leaves 0. For each field, the cycle of its event is found by
       bisection with COUNTERS reads between -16 and +16 cycles of an
       anchor that the bench controls (the decision word of a burst, the
       wake of a slot that holds an empty descriptor back, the end of a
       slot without an onset), then a COUNTERS_RC read is performed at
       each offset from -3 to +3 core cycles around that event: the read
       must return the event only when performed after its cycle, and a
       COUNTERS read after the slot must find the field at 1 when the
       read did not return it, else 0. Saturated LATE_DROPS (256 drops)
       and MISSED (256 slots) are read by COUNTERS_RC alone and with an
       event one cycle before, in and after the read; they return 0xFF
       and clear. Last, 240 to 280 slots back to back with bursts, slots
       without an onset and late or empty descriptors, while a reader
       makes COUNTERS_RC reads (three in four) and COUNTERS reads at
       random intervals of 0 to 24 pclk cycles; for each field the sum of
       the values the clearing reads returned plus a final COUNTERS read
       must equal the events that the reference counted, exactly, and a
       COUNTERS read must never fall without a clearing read between.
   * - ``+test=counters_rc_resets +seed=7``
     - A COUNTERS_RC read during each reset: rst_core_n six times,
       rst_sched_n four, rst_apb_n ten and all three four times, asserted
       at points spread from one pclk cycle before the read to the end of
       its access phase, at the minimum length plus up to 40 ns; two of
       the rst_apb_n reads start their setup phase in the last pclk cycle
       of that reset. A read that completes without PSLVERR must return
       the fields it cleared. After rst_core_n the fields read 0 and count
       only later events. With rst_sched_n the read completes and clears,
       and LATE_DROPS counts none of the queued empty descriptors that
       the reset removes. With rst_apb_n the later COUNTERS read must find
       either the cleared fields plus the later events or, only for a
       read that ended with PSLVERR or was abandoned, the kept fields plus
       the later events. The run fails unless among its reads under
       rst_apb_n some ended with PSLVERR, some were abandoned, some had
       cleared and some had not, and unless some read under rst_core_n
       ended with PSLVERR.

A read is performed in the core some cycles after the bench starts it,
and that delay depends on the clock phases. The new runs place their
reads to the core cycle: four pclk cycles (40 ns) are 0.5 ps less than
45 clk_core cycles, so a read started 4k pclk cycles after a TIMER read
is performed 45k core cycles after that TIMER read, or one cycle earlier
where the drift crosses a clk_core edge. A second TIMER read 4k pclk
cycles after the read tells which; a trial whose read may have been one
cycle early is repeated (up to four times). The run prints the cycle it
found for each event and the endings of the reads under each reset.
Run at the seeds above (build/signoff/eco1_bench at commit d09c56f, and
the sign-off run r12):

- events 8 (MISSED), 11 (BURSTS) and 2 (LATE_DROPS) cycles after their
  anchors; 48 timed reads, 2 of them repeated; the sustained stretch of
  270 slots had 66 clearing and 19 COUNTERS reads, 191 bursts, 190 drops
  and 79 slots without an onset;
- clearing reads with rst_core_n: 1 completed, 5 PSLVERR; with
  rst_sched_n: 4 completed; with rst_apb_n: 1 completed, 5 PSLVERR,
  4 abandoned, 5 had cleared and 5 had not (both reads that started in
  the last cycle of the reset ended with PSLVERR); with all three:
  2 PSLVERR, 2 abandoned.

The long run on the patched sources (``make eco1-sim``, with the
four-state reset check and both bad inputs of each) passes, and fails
on the BURSTS[15] mutant with the same message as at 1.0.

The sign-off command's mutants and coverage checks on the patched RTL
and bench (build/signoff/eco1_mut at commit d09c56f, and the sign-off run
r12) meet the same bars as at 1.0: lines 99.6% (781 of 784), branches
98.4% (299 of 304), the same uncovered lines as at 1.0 (two in the gain
loop, one in the scheduler); mutants 30 of 30 caught among all, 19 of 20
among the control draw. One of the drawn mutants sits in the new clearing
term (``access_valid && !access_write`` stuck at 0 in the COUNTERS_RC
decode) and is caught by ``+test=counters_rc_resets``. The survivor is
again the BURSTS[15] mutant of the control draw, which only the long run
reaches, as at 1.0.

Reset check
~~~~~~~~~~~

A short four-state testbench (``tests/xprop/bmrx_xprop_tb.sv``, top
``bmrx_xprop_tb``) holds all three resets low from time 0 for 40 ns with no
slot and no access, then releases them and runs for 1 us. At the release
the enable of every regional clock gate must be 1. From the release on,
every control output (eq_valid, eq_burst_start, eq_burst_end,
eq_onset_phase, eq_source_id, sd_ready, apb_pready, apb_pslverr) and the
enable of every regional clock gate, before and after the reset term, must
be known, and eq_valid and both markers must be 0. ``make xprop`` runs it.
``make xprop-bad`` shows that it fails on two bad inputs and passes only
when both runs fail with the check's own message: a reset pulse of 0.3 ns
that no clock samples (``+reset_ns=0.3``), and a copy of the clock gate
without the reset term, made in the build folder at run time.

Scan
----

Every flop of the design is a mux-D scan flop (SDFH), swapped in after the
floorplan. The stitch stage of the layout (``3_2_stitch``) links them by
location after placement into eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The flops of a domain are ordered in a serpentine over
bands of 2.16 um from the north edge, alternating west to east and east
to west, and inside a band each next flop is the nearest of the next eight
in the band's direction. The order is then cut into equal chains. In
the netlist each scan_out is tied low through a buffer, which takes the
chain end instead, and the tie cell is removed. Repair then buffers the
long chain wires and legalizes the new cells, and the stage writes the
stitched netlist for simulation. The four regional clock gates take
scan_en as their test enable, so every gated flop shifts.

A chain never leaves its clock domain. The clock tree of each functional
clock is built and balanced on its own, so a chain that stays in one tree
shifts without lockup latches. clk_core with its four gated branches and
its ungated branch is one domain. The clk_sched and pclk flops are too few
to fill a chain of clk_core's length, so each domain gets one chain, and
the other six are shared out evenly among the clk_core flops.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Ports
   * - clk_core
     - 9935
     - 6, of 1655 or 1656 flops
     - scan_in[5:0], scan_out[5:0]
   * - clk_sched
     - 145
     - 1
     - scan_in[6], scan_out[6]
   * - pclk
     - 90
     - 1
     - scan_in[7], scan_out[7]

The synchronizers are the instances of the synchronizer and reset
synchronizer wrappers. The first stage of each bit shifts straight into its
own second stage, so that its output reaches no other flop and no chain
ends on it.

The chain check (``scripts/scan_chains.py``) reads the stitched DEF and the
synthesized netlist, for the wrapper instances, and writes the chain report
``build/dft/scan_chains.rpt``, with each chain's ports, domain, length,
inversion, first and last flop, and every flop left out with its reason.
It follows each chain from its scan_in port through repeaters and fails on
any of these:

- a chain that stops, forks, loops or comes out at another scan_out
- a chain with flops of more than one domain, or of a clock that does not
  trace back to a clock mux
- a chain that ends on a synchronizer's first stage, or a first stage
  that shifts into a flop other than its own second stage
- chains of one domain whose lengths differ by more than two flops
- a scan flop on no chain, on two chains, or whose SE is not driven from
  scan_en

The shift simulation runs the stitched netlist, written from the layout
database, with the kit's Verilog cell models and with black boxes for the
two memories, whose outputs stay unknown. The bench
(``tools/scan_shift/scan_shift_tb.sv``) holds scan_mode and scan_en high,
the functional clocks low and the resets released, and takes the chain
lengths from the chain check. It shifts a pseudo-random pattern of the
longest chain's length plus 64 bits into every chain and, after rising
edge ``n`` of scan_clk, expects ``scan_out[i]`` to carry pattern bit ``n -
L`` of its chain, inverted when the chain length ``L`` is odd, because every
SDFH has only the inverted output QN. Every pattern bit is checked at every
scan_out. A mismatch or an unknown value fails the run, which ends with
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

The bad case (``tests/cases/scan_bad/break_chain.py``) makes a copy of the
stitched DEF and netlist in which the middle flop of chain 0 (clk_core) and
the middle flop of chain 6 (clk_sched) trade their SI nets. The chain check
must fail it for mixing clock domains, and the shift simulation must end
with ``SCAN SHIFT FAIL``. Either check passing it, or failing for another
reason, fails the target.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make pnr-stitch``
     - the stitch stage, ``build/pnr/3_2_stitch.{odb,def,v}``
   * - ``make scan-chains``
     - the chain check and its report
   * - ``make scan-shift``
     - the shift simulation, after the chain check
   * - ``make scan-bad``
     - both checks on the bad case, which they must fail
   * - ``make scan``
     - ``scan-shift`` and ``scan-bad``

Own checks
----------

Sign-off judges timing, layout, IR drop and function. The clock targets,
the idle power and the SLVT share are measured by the project's own
scripts, on the latest layout database (the routed one when it exists,
else the tree, else the placement). Each check writes a report in
``build/checks/`` and exits non-zero when a target is missed or a figure
can't be measured. Its make target reruns only when the content of its
inputs changes, and a failed check runs again at every call.

The clock report and the power ratio take the sign-off SPEFs, and each
script fails when a SPEF is missing, empty or older than the database, so
a database before routing fails both. An estimate from placement is made
only when it is asked for by name (``make checks PARASITICS=placement``).
Its reports are written to ``build/checks/placement/``, and they and the
verdict lines state that the figures are an estimate from placement, not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limits
   * - ``make clock-report``
     - ``scripts/clock_report.tcl``
     - pin to each regional gate at most 160 ps, spread among the four at
       most 20 ps, insertion delay at most 350 ps, skew at most 80 ps,
       setup slack of every gate enable at least 0
   * - ``make power-ratio``
     - ``scripts/power_ratio.py``
     - standard-cell power with no slot scheduled at most 15% of full load,
       at SS
   * - ``make vt-share``
     - ``scripts/vt_share.py``
     - SLVT at most 28% of the standard cells

Clock report
~~~~~~~~~~~~

The clock report is also the clock view handed to chip integration
(``build/checks/clock_report.txt``). It reads the database as DEF at the
slow corner, sources the func SDC with the clock tree taken as built and
propagates every clock. Parasitics come from the slow-corner SPEF of the
sign-off run. A SPEF that leaves any driver without parasitics fails the
check, because the latencies would then be too short.

Every latency is the arrival of the rising clk_core edge at the pin,
early and late, with the SDC's 5% OCV derates on cell and net delays
(late 1.05, early 0.95), which the report reads from the SDC and states
in its header. A derate below 5% fails the check. Insertion delay and
pin to gate are judged on the late arrival. Skew and the spread among
the four gates are judged as the latest late arrival less the earliest
early one, with no credit for the common part of the two paths, so both
are upper bounds. The trunk runs from the clk_core pin to the tap
point, which is the last pin common to the clock paths of the four gates.
The pin-to-gate delay is the latency at the clock input of each gate's
ICG cell, and the enable slack is the setup slack at its ENA pin. The
sinks are the clock pins of every clk_core register and the rclk, wclk
and clk pins of the memories. A sink belongs to the region of the gate in
whose fan-out it lies, through buffers and inverters, or else to the
ungated branch. The report gives the latencies of every memory clock
pin, the earliest early, the earliest late and the latest late latency
of each region, and for the whole domain the insertion delay (the latest
late latency) and the skew. clk_sched and pclk are reported the same way
without a limit.
A gate or region that is not found, or a sink that clk_core does not
reach, fails the check. A placed database has no clock tree yet, so its
estimate shows the unbuffered clock nets and fails.

``make clock-report-bad`` runs the report with
``tests/cases/clock_bad/settings.tcl``, which lowers the insertion limit
to 1 ps, and passes only when the report fails with that miss.

Idle power
~~~~~~~~~~

The layout database is written out as a gate-level netlist, which the
simulator runs with the kit's cell models and the memory models of the
testbench. The kit models only the RVT cells, so each LVT and SLVT cell is
simulated by the RVT cell of the same function. The testbench runs
``+test=workload`` unchanged, inside a harness (``tools/power/``) that
dumps the activity of every net of the design over one window as VCD and
then ends the run. A first run gives the windows from the testbench's
figures ``idle_start_ns`` to ``idle_end_ns`` (no slot scheduled) and
``load_start_ns`` to ``load_end_ns`` (the longest burst at full rate), and
must end with BENCH PASS. The power of each window is then reported at
the slow corner (SS, 0.63 V, 100 C), where the specification states the
target and where leakage is the larger share of idle power, with the
slow-corner SPEF of the sign-off run, and again at the typical corner
(TT, 0.7 V, 25 C, the default of sign-off's power check) with the
typical SPEF. Every pin must be annotated from the VCD. The target is
judged at SS, and the TT ratio is reported beside it. Clocks are propagated once the tree is built and
ideal before. The standard-cell power is the total less the memories, and
includes the clock tree. The ratio is the idle figure over the full-load
figure (``build/checks/power_ratio.txt``). ``make power-ratio-bad`` runs
the script with a limit of 1% and passes only when it fails on it.
``make checks-stale``, which ``make checks-bad`` also runs, gives both
checks a copy of the slow-corner SPEF dated an hour before the database
and passes only when each fails on its age, the power ratio before its
first simulation.

SLVT share
~~~~~~~~~~

The share counts the instances of the DEF whose cell name ends in the
SLVT tag (``_ASAP7_75t_SL``). The memories are not counted. The share is
given both over the logic cells and over all standard cells, with the
tap, filler and decap cells, and both are held to the limit.
``make vt-share-bad`` runs the script with a limit of 1% and passes only
when it fails.

Checks of release 2.0
---------------------

Release 2.0 has the 1.1 sources, so the bench, the reset check and the
long run are those of 1.1 (``make compact-sim`` runs the last two again
into ``build/compact/sim``). The layout checks run on the compact layout
with its own settings and parasitics:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Bad input
   * - ``make compact-floorplan``
     - the floorplan check with the compact band (60% to 68%), cap (72%)
       and routing gap at the cache (8.64 um)
     - ``make compact-floorplan-bad``: the placed design with 2,400
       buffers added to the detect region
       (``tests/cases/floorplan_bad/overfill.py``), which must fail on
       both the band and the cap
   * - ``make compact-scan``
     - chains and shift on the stitched and on the routed netlist
     - the broken chain of ``make scan-bad``
   * - ``make compact-views``
     - the views check on the 2.0 views, with the pins by edge and each
       edge's pitch
     - the fast model with slow delays, and a LEF with conv_valid moved
       0.3 um off the west edge
   * - ``make compact-checks``
     - clock report, power ratio and SLVT share on the sign-off SPEFs of
       bmrx_compact
     - ``make compact-checks-bad``, as for 1.0, the stale SPEF included
   * - ``make feed-points-check``
     - the feed generator gives 1.0's sources from 1.0's grid, and the
       compact configurations hold the feed of the compact grid
     - ``make feed-points-bad``: a grid without M9 straps, and the compact
       plan without leaving out the east VSS pad

Checks of release 3.0
---------------------

Release 3.0 has the 1.1 sources with the grade's patches (``fast/``),
so the function is judged by the 1.1 bench unchanged, with clk_core at
the design file's 0.80001 ns, and by a comparison with the 1.1 RTL.
``make fast-sim`` runs the reset check and the long run on the 3.0
sources into ``build/fast/sim``. The layout checks run on the 3.0
layout with 1.0's band and cap and the parasitics of bmrx_fast:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Bad input
   * - ``make fast-compare``
     - the lockstep testbench (``tests/lockstep``): the 3.0 and 1.1 RTL
       side by side on random bursts, slot descriptors, APB accesses to
       every register (REPLAY_DELAY over D_MIN to 250 during traffic,
       COUNTERS and clearing reads) and each reset alone at random times,
       every output compared in every cycle of each clock, three seeds of
       800 us; a run with no east-port burst, APB access or reset of any
       kind fails
     - ``make fast-compare-bad``: a 3.0 copy whose output stage inverts
       eq_data bit 0 on the end word of a burst from an odd source
   * - ``make fast-rtl-eq``
     - the 3.0 RTL proved equal to the 1.1 RTL register by register, with
       the macros and clock cells cut at their pins; a register that
       changes clock or edge fails
     - ``make fast-rtl-eq-bad``: the same changed copy, which must leave
       the output register unproven
   * - ``make fast-eq``
     - the grade's netlist proved equal to the 3.0 RTL
     - none, as for ``make eq``: the verdict is the equivalence tool's, and
       only its exit 0 passes
   * - ``make fast-sim``
     - the four-state reset check and the long burst-count run on the 3.0
       sources at 0.80001 ns
     - the short reset pulse, the gates without their reset term and the
       BURSTS[15] mutant, as at 1.0
   * - ``make fast-floorplan``
     - the floorplan check with 1.0's band (53% to 63%) and cap (65%)
     - ``make fast-floorplan-bad``: 3,400 buffers added to the detect
       region, which must fail on both
   * - ``make fast-scan``
     - chains and shift on the stitched and on the routed netlist
     - the broken chain of ``make scan-bad``
   * - ``make fast-views``
     - the views check on the 3.0 views
     - the fast model with slow delays, and a LEF pin off its edge
   * - ``make fast-checks``
     - clock report, power ratio and SLVT share on the sign-off SPEFs of
       bmrx_fast, the clock report timed at 800 ps
     - ``make fast-checks-bad``, as for 1.0, the stale SPEF included
   * - ``make defs-check``
     - the routed DEFs of 1.0, 1.1, 2.0, 3.0 and 3.1 against their
       digests in ``runs/routed_defs.sha256``
     - ``make defs-check-bad``: the list with one digest changed

The lockstep testbench leaves out counter saturation, the timer's wrap,
resets shorter than their minimum or overlapping, and scan mode. It
compares from the power-up reset on, so a register that no reset clears
is compared only as X against X until its first write. The proof
matches registers by name and so covers 3.0 only while no register is
added or moved, which holds for the grade's patches.

Checks of release 3.1
---------------------

Release 3.1 has the 3.0 sources and the grade's netlist, so the
function checks are those of 3.0. ``make spare-sim`` runs the reset
check and the long run on them into ``build/spare/sim``, a folder of its
own, because the release runs 3.0's beside it. The layout checks run on
the ECO database (``build/spare/pnr``) with 1.0's band and cap and the
parasitics of bmrx_spare, and three rules are new.

The scan check (``scripts/scan_chains.py``) keeps one clock domain per
chain for 1.0 to 3.0. Given a crossing list (``--crossings``), a chain
may change domain only between two flops that the list names with a
lock-up latch or a measured hold figure of at least 0 ps, the trace
passes through a latch (DLL or DHL) as a path cell and never counts it
as a flop, a listed latch must be clocked from the launching domain,
and every chain holds at most ``--max-length`` flops. A listed crossing
that the trace does not meet fails, and so does a list line that cannot
be read. ``scripts/scan_crossings.tcl`` writes the list of 3.1 from the
scan plan: for each link between two trees it times the hold at the
receiving SI on the sign-off SPEF in shift mode at FF and SS, checks
that the path starts at the planned flop, and records the FF figure.

The scan and floorplan checks exempt a flop from "on no chain" only
while its clock, scan enable and scan input pins are each on a net that
a tie cell drives, so a spare flop that a later ECO clocks must join a
chain (design review, row S-3).

The spare check (``scripts/check_spares.py``) counts the spares by class
and region, checks that every spare input is on its own cluster's tie
nets, every output open and each cluster has its tie-high and tie-low
cell, and measures, centre to centre, the largest distance from a logic
cell (every placed standard cell but fill, taps, ties and spares) to the
nearest spare of each class, against the plan's 11.7 um.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Bad input
   * - ``make spare-floorplan``
     - the floorplan check on the ECO's placement before fill, with the
       tied spare flops exempt from the chains
     - in ``make spare-scan-bad``: a flop left off its chain, and a used
       spare flop left off every chain
   * - ``make spare-scan``
     - the crossing list, the chain check with it and 1,280 flops a
       chain, and the shift through every chain on the routed netlist
     - ``make spare-scan-bad``: the list with one crossing's figure
       cleared (chain check), an ordinary flop taken off its chain (chain
       check, floorplan check and shift), a spare flop clocked from its
       region's nearest leaf net and left off every chain (chain check,
       floorplan check)
   * - ``make spare-spares``
     - the spare check
     - ``make spare-spares-bad``: the copy without the cluster whose loss
       leaves the largest gap
   * - ``make spare-list``
     - the spare list built again from the routed DEF and compared with
       ``views/3.1/bmrx_spares.csv``
     - none: the comparison is a byte compare
   * - ``make spare-sim``
     - the four-state reset check and the long burst-count run on the 3.0
       sources at 0.80001 ns
     - as for 3.0
   * - ``make spare-views``
     - the views check on the 3.1 views
     - the fast model with slow delays, and a LEF pin off its edge
   * - ``make spare-checks``
     - clock report, power ratio and SLVT share on the sign-off SPEFs of
       bmrx_spare
     - ``make spare-checks-bad``, as for 3.0

Without the new options the scan check gives the same report, JSON,
output and exit code as before the new rules on the routed DEFs of 1.0,
1.1 and 3.0 and on the stitched 1.0 placement. The shift simulation takes the mixed
chains as they are, since every tree runs on scan_clk in shift mode.

Checks of release 3.2
---------------------

Release 3.2 adds CACHE_HOLD (LOOP_CFG[7]) and raises REVISION to
0x00000102. The bench patch (``eco/eco2/tb.patch``) expects bit 7 of
LOOP_CFG to be read-write and REVISION to read 0x00000102 in every run,
and the bench's cache model skips a write-back while its copy of
CACHE_HOLD is set, so the random LOOP_CFG writes of the register and
reset tests stay checked. The cases come from the 3.2 model, which
``make eco2-src`` runs into ``build/eco2/src/tests/cases``. Of the twelve
cases only ``register_access`` changes, since it reads LOOP_CFG back
after writing every bit. The sign-off command takes at most twelve bench
runs and 3.1 has twelve, so the new test ``cache_hold`` runs after
``detector`` in the run ``+test=detector +then=cache_hold`` and starts
from a reset of all three domains.

.. list-table:: Bench cases of the new terms
   :header-rows: 1

   * - Term
     - Test
     - Check
   * - CACHE_HOLD access
     - ``cache_hold``
     - the bit is set and cleared by writes with byte strobe 0, and kept
       by writes with every other strobe combination and write data bit
       7 at the opposite value
   * - CACHE_HOLD reset
     - ``cache_hold``
     - LOOP_CFG reads 0x00006822 after the power-up reset and after a
       core reset with the bit set; the bit is kept through a scheduler
       reset and an APB reset
   * - gate at the cache
     - ``cache_hold``
     - with the bit set, entries written by CACHE_CMD are kept through two
       bursts, a slot without an onset and a burst after it, and an entry
       of the cache clear stays zero through a burst; every slot after a
       held slot end is seeded from the calibrated entry, and its
       east-port words are compared with the bench's reference
   * - hold cleared
     - ``cache_hold``
     - the next burst writes its entry back and the next slot without an
       onset writes zero
   * - CACHE_CMD under hold
     - ``cache_hold``
     - a CACHE_CMD write and read of a held source return the written
       entry, which a later burst does not overwrite
   * - counters under hold
     - ``cache_hold``
     - BURSTS, MISSED and LATE_DROPS read 5, 1 and 1 after the held slots
       and a late descriptor
   * - time of effect
     - ``cache_hold``
     - the bit is set or cleared at 26 offsets from 72 cycles before the
       last slot cycle to 28 cycles after it; a write completed before
       the last slot cycle decides the entry, one started more than 17
       cycles after it does not, and writes after the wake both hold and
       release a write-back
   * - APB beside a held write-back
     - ``cache_hold`` and ``make eco2-hold-port``
     - 52 CACHE_CMD commands (two reads to one write) started at 52
       different distances from the slot end, one core cycle apart
       against the APB clock: a read gives the kept entry and a written
       entry remains; the bound checker sees each command that waits in
       the cycle of a held write-back served in that cycle
   * - REVISION
     - ``regs``, ``counters_rc``, ``counters_rc_resets``, ``cache_hold``
     - REVISION reads 0x00000102, and a write to it ends with PSLVERR

A LOOP_CFG write crosses from pclk to clk_core, so the bench can't place
it in one given core cycle. The test of the time of effect brackets the
write-back cycle within 18 cycles, as ``cache_race`` does for cache
accesses, which shows that the bit is read at the write-back and not at
the wake but not in which exact cycle. The sign-off command draws its
mutants over the whole RTL and can't be pointed at the new lines (design
review, row M-3). Two hand mutants of the new lines were built and run on
``+test=detector +then=cache_hold``: the write-back ungated
(``wb_write = wb_req``) and CACHE_HOLD reset to 1; both failed with 12
errors each. A third, the seed and APB grants taking the ungated request
while the port select takes the gated one, survives the bench: the wake
gap keeps a seed read away from every write-back, and an APB cache
command that reaches the port in the cycle of a held write-back only
waits one core cycle, which the bench can't see through the clock
crossing. The bench's CACHE_CMD reads and writes beside held write-backs
give the same entries either way. That mutant got a better test: ``make
eco2-hold-port`` runs ``+test=detector +then=cache_hold`` on the 3.2 RTL
with a checker bound into the cache unit
(``tests/hold_port/bmrx_hold_port_check.sv``). In each cycle of a held
write-back outside the clear, a waiting seed read must be granted and a
waiting APB command done in the next cycle; the run must hold at least
one such meeting. On the working build of commit 89468fb, two APB
commands met a held write-back and both were served in that cycle (no
seed read met one, as the wake gap keeps them apart). ``make
eco2-hold-port-bad`` builds the third mutant in a copy: the bench passes
it and the checker fails it with two commands not served, and a run
without slots (``+test=regs``) fails for want of a meeting. The checker
reads RTL names, so it runs on the RTL and not on the netlists, and the
bench alone still passes that mutant.

``make eco2-compare`` runs the 3.2 RTL against the 3.1 RTL (3.0's
sources) in lockstep with three seeds of 800 us each. It compares every
output in every cycle. The one difference allowed is prdata of a REVISION
read, which must be exactly 0x00000102 against 0x00000101, so a 3.2 copy
that still reads 0x00000101 fails too. The stimulus never sets CACHE_HOLD:
a LOOP_CFG write with byte strobe 0 has bit 7 cleared, and writes without
strobe 0 carry bit 7 set. A run fails with fewer than three REVISION
reads, no LOOP_CFG read, no write with bit 7 cleared or none without
strobe 0.

At 3.2 the spare check takes the change table (``--table``). Each pin
that the table names must hold the net that it gives after the change,
the used spares are left out of the tie rules, a tie net may carry a
pin that the table moved onto it, and the reach of each class is taken
over the spares left and reported without the 11.7 um bar (design
review, row M-1). ``scripts/gds_masks.py`` compares two GDS files layer
by layer after flattening the cells that differ, names each layer from
the kit's layer map and counts the differing shapes and the polygons of
their XOR. A layer counts as changed when the XOR is not empty or a text
differs, so a layer whose shapes were only cut up differently is
unchanged. It fails on a file that is not a readable GDS and on a layer
that the map doesn't name.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Bad input
   * - ``make eco2-compare``
     - the lockstep run of 3.2 against 3.1
     - ``make eco2-compare-bad``: the write-back held for odd sources with
       CACHE_HOLD at 0
   * - ``make eco2-early``
     - frozen, structure, crossings, equiv and rtl of bmrx_eco2 on the
       first ECO database, before the detailed route (design review, row
       M-4)
     - none of its own; the sign-off command's checks
   * - ``make eco2-floorplan``
     - the floorplan check on the routed ECO, fill left out of the
       densities, the used spare flop on chain 1
     - in ``make eco2-scan-bad``: a flop left off its chain
   * - ``make eco2-scan``
     - the crossing list on the 3.2 layout, the chain check with 1,280
       flops a chain, and the shift through every chain on the routed
       netlist
     - ``make eco2-scan-bad``: an ordinary flop taken off its chain (chain
       check, floorplan check and shift)
   * - ``make eco2-spares``
     - the spare check with the change table
     - ``make eco2-spares-bad``: two inputs of ``spare_c57_sel0`` swapped
   * - ``make eco2-list``
     - the spare list with each used spare's role, built again and
       compared with ``views/3.2/bmrx_spares.csv``
     - none: the comparison is a byte compare
   * - ``make eco2-masks``
     - the layers of the 3.2 GDS that differ from 3.1's
     - ``make eco2-masks-bad``: a truncated GDS, and a shape on a layer
       that the kit's map doesn't name
   * - ``make eco2-paths``
     - the worst setup and hold path through each used spare at SS, TT
       and FF in both modes, on the sign-off SPEFs
     - none: a report
   * - ``make eco2-sim``
     - the four-state reset check and the long burst-count run on the 3.2
       sources at 0.80001 ns
     - as for 3.0
   * - ``make eco2-views``
     - the views check on the 3.2 views
     - the fast model with slow delays, and a LEF pin off its edge
   * - ``make eco2-checks``
     - clock report, power ratio and SLVT share on the sign-off SPEFs of
       bmrx_eco2
     - ``make eco2-checks-bad``, as for 3.0

Checks of release 3.4
---------------------

The bench patch of 3.4 (``mend/tb.patch``) follows the floor rule of
release 3.4 (plan, section "Noise floor") in the bench's reference, and
the python model (``mend/model.patch``), from which the cases come,
follows it too. REVISION reads 0x00000104 in every run. The two new
tests run after other tests in the twelve runs of the design file, each
from a reset of all three domains: ``+test=resets_core +seed=4
+then=floor_burst`` and ``+test=resets_side +seed=5 +then=marker_depth``.

.. list-table:: Tests of release 3.4
   :header-rows: 1

   * - Test
     - Rule
     - Check
   * - ``floor_burst``
     - the floor rule (plan, section "Noise floor")
     - over noise of +-4 (FLOOR 0x400), two and then four slots of LEN 4
       172 cycles apart from START 700, each with a burst of +-60 from
       two words before its wake, then one with +-30 from inside its
       slot: every burst leaves the east port, FLOOR reads 0x400 after
       each slot, and the last burst starts in cycle 1,181; ten and six
       back-to-back slots of LEN 16 with bursts from six words before W,
       with noise after each burst and with bursts that fill every
       longest window of their interval; FLOOR written 0 or 0x40, or
       measured at 0x40 on noise of +-1 before the noise rises: a slot
       of noise keeps it, the next slot with a burst from START + 20
       measures 0x400 at its end, and the two after it are placed at the
       edge; leads without converter data; a weak burst that keeps FLOOR;
       nine slots at the interval's edges, each from a fresh start with
       FLOOR read at START + 8 and after the END: a burst from START - 3,
       - 2, - 1, + 0 and + 1 (the lead is measured only when word
       START - 1 is not active), word W at +-3 before a burst in the lead
       (the window across the wake starts no band: 0x400, not 0x3E4), a
       dark lead with a burst on the last one or two words (the top is
       the last word's window), and a band from the wake with FLOOR
       0x1000 (the window across the wake joins no band: 0xAC0)
   * - ``marker_depth``
     - every slot whose W is before its END is kept, at every D
       (interface specification, section "Slot descriptors")
     - slot 0 {LEN 1, START 684} and 24 slots of LEN 1 with
       ``START = END_prev + 9`` over a burst of +-70, at D of 250, 249,
       225, 201 and 104: every burst leaves with its words, markers and
       source, slot 0's end word in cycle 956 at D of 250, each later one
       in cycle ``W + D + 7``
   * - ``floor_lead``
     - the floor rule
     - the 3.3 test, with the expectations of the 3.4 rule: a lead with
       an active word is not measured, and the slot's interval is judged
       at its end

A checker bound into the block (``tests/mend``, RTL only) counts
the bursts and codes held in the two queues in every cycle of
``marker_depth`` and fails when a push meets a full queue or when no
cycle held more than 8 bursts. ``make mend-tests`` runs the three tests
with it. At D of 250 the marker queue held at most 10 bursts and the
code queue 31 codes, with pushes 13 to 15 cycles after W and end-word
reads in cycle ``n_end + D + 2``, as the plan's bound gives (10 at D of
250, 9 at 225, 8 at 201 and 4 at 104). ``make mend-tests-before`` runs
them on a copy of the 3.4 sources with the 3.3 detector and marker queue
(REVISION kept at 0x104): floor_burst fails with FLOOR 0x38400 in the
lead of the second slot, marker_depth with slot 0's end word without
eq_burst_end in cycle 956 and the checker with 9 bursts in the queue,
and floor_lead with a floor measured where the 3.4 rule keeps it.

The sign-off command's coverage of the 3.4 bench on the 3.4 sources is
99.7% of lines and 98.5% of branches, with no line or branch of the
detector or the marker queue uncovered, and its mutants were caught
100% and 90% in control logic (run r33, ``make signoff`` from a clean
checkout, with the configuration's ``patience = 3``; in the earlier
clean-checkout run r32 the coverage model's compile ran past the
60-minute time-out). The two control survivors are those of
3.3: BURSTS[15], which the long burst-count run catches, and the
detector's record that START has passed with ``!wake_at[7]`` removed.
That one is still equivalent at 3.4: the record then holds for one cycle
only, so every interval word but START and START + 1 counts as a lead
word, yet the lead's minimum is read only at START, the flag of a
measured lead is set only there, and the minimum restarts at the next
wake. The interval's judgement does not read the record.

Sixteen hand mutants of the floor lines that 3.4 adds to the detector
are listed in ``tests/mend/hand_mutants.tsv``, each with the bench run
that must fail on it and what it changes (band limits and joins, the
band's length, the least flat window and the top, the threshold and its
margin, the judgement at the slot end and after a measured lead, the
shortest window across the wake). Against the bench of the first 3.4
release commit four of them passed every run: a lead whose last word is
active measured as quiet, the window across the wake counted or joining
the first band, and the slot end judged one word early. The edge slots
of ``floor_burst`` were added for them. ``make mend-hand-mutants``
applies each mutant to a copy of ``bmrx_detector.sv`` and runs its
listed run, which must end with an error line; it found 16 of 16 killed
(run r33). ``make mend-hand-mutants-bad`` gives it the lead mutant with
``floor_lead``, a run that does not reach the case, and passes only when
the check reports that mutant as surviving. The marker queue's change
is its depth; the 3.3 queue of 8 entries is the mutant that
``mend-tests-before`` runs. By the plan's bound no schedule holds more
than 10 bursts, so a queue of 10 to 15 entries would behave as the one
of 16; no mutant of the depth was run.

Checks of release 3.3
---------------------

The bench patch of 3.3 (``repair/tb.patch``) follows the rules of
release 3.3 in the bench's reference and scheduling model: W on word
indices without wrap, a descriptor whose W is not before its END dropped
at its take, and the floor taken as the least longest-window energy of
the lead over windows of converter data, when no lead word is active or
the last lead with such a window was refused. The python model
(``repair/model.patch``) follows the same rules, and the cases come from
it (``make repair-src`` writes them into ``build/repair/src/tests/cases``).
REVISION reads 0x00000103 in every run. The four new tests run after
other tests in the twelve runs of the design file, each from a reset of
all three domains: ``+test=regs +then=late_head,floor_lead``,
``+test=resets_core +seed=1 +then=apb_ack`` and ``+test=cache_race
+seed=3 +then=wake_idle``.

.. list-table:: Tests of release 3.3
   :header-rows: 1

   * - Test
     - Rule
     - Check
   * - ``wake_idle``
     - W after a long idle (interface specification, section "Slot
       descriptors")
     - slot A at START 700 accepted in cycle 77, slot B accepted in
       cycle 32,162 with START 33,704 over a burst from word 33,626: B
       wakes at 33,656 and its burst leaves with eq_burst_start in cycle
       33,791, with no word from before W on the east port; a START
       2^15 - 3 ahead of the timer, 800 cycles after B's END, is kept and
       woken 48 cycles before it; one timer wrap later, with
       ``START - WAKE_LEAD`` 10 cycles before ``END_prev + 24`` modulo
       2^16, the slot wakes at ``START - WAKE_LEAD``
   * - ``late_head``
     - a descriptor whose W is not before its END is dropped at its take
     - A {LEN 20, START 700}, D {LEN 1, START 980} and X {LEN 10, START
       1,030} accepted in cycles 308, 313 and 317: LATE_DROPS rises by 1,
       STATUS shows X and not D in the next slot during A, and X's burst
       leaves in cycle 1,185; the same with X's START at 1,065, with D's
       wake on its END (dropped) and one word before it (kept), and three
       slots back to back in time
   * - ``floor_lead``
     - the floor rule (plan, section "Noise floor")
     - slot 1 with conv_valid low from W - 2 to START + 1 keeps FLOOR at
       0x400, and six slots with a step of +-60 from START + 20 are placed
       at their edge; after a quiet lead measures 0, the next lead of
       noise is refused, the one after it raises the floor and a step is
       placed at its edge again; leads in a burst, without converter
       data, with a burst in their middle or on their last word measure,
       keep or refuse as the rule gives, and a core reset clears the
       refusal; the rule's edges on exact samples
   * - ``apb_ack``
     - an access in progress at a reset (interface specification,
       section "Registers")
     - ID reads with rst_core_n or rst_apb_n falling between the read's
       acknowledge toggle and the pclk edge that captures it: every read
       completed without PSLVERR returns the ID, and every other one ends
       with PSLVERR and prdata 0 or is abandoned

A two-state simulation can't show a register caught while it changes,
so ``make repair-tests`` also runs ``apb_ack`` with a checker bound into
the APB unit (``tests/repair/bmrx_apb_ack_check.sv``). It fails when
ack_rdata or ack_error change at a clk_core edge at which the
acknowledge toggle differs from the pclk half's copy and the pclk half
is not in reset, and when no reset met an acknowledge on its way. On the
3.3 sources 30 resets met one and the response did not change. ``make
repair-tests-before`` runs the four tests on a copy of the 3.3 sources
with the scheduler, input stage, detector, front and APB units of 3.2
(REVISION kept at 0x00000103): each fails with its own fault's line, the
checker counts 30 changes in 44 meetings, the bench alone passes
``apb_ack`` there, and a run in which no reset meets an acknowledge
fails the checker. The checker of the cache port beside a held
write-back (section "Checks of release 3.2") runs on the 3.3 sources as
``make repair-hold-port`` with its bad inputs.

The sign-off command's coverage of the 3.3 bench on the 3.3 sources is
99.6% of lines (817 of 820) and 98.4% of branches (315 of 320); the
points left are those of 3.1 and 3.2 (three lines of the gain loop and
the scheduler's default case), so every new line and branch is covered.
Its mutants were caught 30 of 30 and 18 of 20 in control logic
(``build/signoff/tb_repair_3``). Of the two control survivors, BURSTS[15]
is the one of every release, which the long burst-count run catches. The
other removes ``!wake_at[7]`` from the detector's record that START has
passed. It is equivalent: that record decides only which words after
START feed the lead's minimum, and FLOOR is written at START, before any
of them, while the minimum restarts at the next wake. Hand mutants of
the new lines, each run on the bench, were caught: the gap term never
lapsing or lapsing 4 cycles early, the drop at the take disabled or off
by one either way or not counted, the valid flag ignored, stuck at 1 or
a word off, the valid run's threshold one off or never cleared, the last
or the first window taken for the least, the minimum carried across a
wake, the eligibility or floor value a stage off, seven mutants of the
refusal, and the response registers reset by the core half's own reset
(caught by the checker). Five survive, judged equivalent or allowed by
the rule: the minimum's restart term at the wake and the record of
START above, the gap term lapsing one cycle later (that gap word lies
within the take + 6 anyway), and three margins of the APB crossing (the
core half's guard on its acknowledge in reset, the pclk half's reset in
the core half's reset, and the request synchronizer's reset), which
decide only whether an access whose completion falls on the core half's
reset edge finishes normally, as section "Registers" of the interface
specification allows either way. ``apb_ack`` on 3.3 saw every read
complete normally; the PSLVERR ending at a reset is covered by the other
reset runs.
