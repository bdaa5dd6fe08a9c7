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
     - read in the cycle of the last word of each loop interval
   * - Descriptor intake and wake
     - one descriptor taken per cycle once the clear is done; a slot wakes
       no earlier than the cycle after it was taken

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
match in cycle and every field. With eq_valid low every eq_ output must be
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
     - weak bursts at D of 96 with SETTLE of 7 and at D of 250, D written
       during a burst in both directions (taken after it), writes of D of
       0, 95 and 251 that end with PSLVERR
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
