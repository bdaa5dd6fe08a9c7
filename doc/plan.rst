Kerrera-BMRX plan
=================

Kerrera-BMRX is the burst-mode receive front end of one port of a
coherent optical-switching DSP. Every clk_core cycle it takes one word of
32 samples (8 sample phases of XI, XQ, YI and YQ, 8 bits each) from the
converter interface on the west edge, finds the onset of each burst,
corrects its gain, and hands the samples to the equalizer on the east
edge at the same rate, without stall. Eight copies of the block sit on
the die. It is built in ASAP7 at 1.125 GHz as one flat level, ``bmrx``.

Ports, registers, the slot descriptor, the cache entry and the resets are
given in the interface specification. This document defines the
processing, the microarchitecture, the clocks and the floorplan.

Notation
--------

Word ``n`` is the input word of timer cycle ``n``. Sample ``s = 8n + k``
is phase ``k`` of word ``n``. All arithmetic below is on unbounded
integers unless a width is given, and ``>>`` on a negative number rounds
toward minus infinity.

.. list-table:: Main parameters
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - NUM_WINDOWS
     - 4 (2 to 4)
     - number of detector window lengths, set from the first synthesis
   * - L
     - 16, 32, 64, 128
     - window lengths in samples, the first NUM_WINDOWS of them
   * - Lmax
     - 128
     - the longest window in use
   * - WAKE_GAP
     - 24 cycles
     - least time from a slot end to the next wake
   * - LOOP_OFFSET
     - 4 words
     - from the onset decision word to the first loop word
   * - D_MIN
     - ``88 + Lmax/8`` = 104
     - least replay delay
   * - LAT
     - 7 cycles
     - fixed latency of the path from west port to east port, beside D

Power estimator
---------------

The power of sample ``s`` is

``p[s] = XI[s]^2 + XQ[s]^2 + YI[s]^2 + YQ[s]^2``

(17 bits, at most 65,536), and the power of word ``n`` is
``P[n] = p[8n] + ... + p[8n+7]`` (20 bits). A word with conv_valid low
has zero samples.

Detection
---------

Detection runs over the detection interval of the current slot, from its
wake word ``W`` to its last word ``END - 1``. The window history is
cleared at each wake, so samples before ``8W`` count as zero power.
For each window length ``L`` and sample ``s`` of the interval the window
energy is

``E_L[s] = p[s-L+1] + ... + p[s]`` (24 bits)

with ``p`` taken as 0 before sample ``8W``.

Thresholds are fixed at the wake from the registers and the seed (section
"Gain"): the floor ``F`` (FLOOR register), the floor margin ``M``
(FLOOR_MARGIN), the threshold shift ``H`` (THR_SHIFT) and the source's
cached power ``R`` (0 when the entry is not valid). With ``i`` the index
of the window (``L = 16 * 2^i``), sample ``s`` is above threshold in
window ``L`` when

``E_L[s] > F * 2^i + F * 2^M``  and  ``E_L[s] > (16 * R) >> H``

The floor term is the floor scaled to the window plus a margin of fixed
energy, and the source term is a fixed energy, the cached power of a
16-sample window shifted by ``H``. A longer window therefore detects a
weaker burst, whose energy per sample is below the shorter windows'
thresholds, which is the reason for having several windows.
``det[s]`` is true when sample ``s`` is above threshold in any window,
and a word is active when ``det`` is true for at least one of its
samples. A word ``n`` is present when sample ``8n + 7`` is above
threshold in the shortest window, so a present word lies inside the
burst or at most one word past its end.

Onset decision
~~~~~~~~~~~~~~

The detection sample ``s_d`` is the first sample of the interval with
``det[s_d]`` true. A slot has at most one burst, so no detection follows
in the same slot once ``s_d`` is found.

The onset is placed by constant fraction on the shortest window. With
``e[s] = E_16[s] - F`` (signed), the half-value test of sample ``s`` is

``h[s] = (2 * e[s] >= e[s+16])``

The crossing sample ``c`` is the last sample of the search range
``max(s_d - Lmax, 8W + 1) <= c <= min(s_d + 16, 8*END - 17)`` at which
``h[c]`` is true and ``h[c-1]`` is false. When there is none, ``c = s_d``
and ``q = 0``. Otherwise the quarter count ``q`` is the number of ``i`` in {1, 2, 3} with

``4 * (2*e[c] - e[c+16]) >= i * (2*e[c] - 2*e[c-1])``

and the onset position in quarter samples is

``O = 4 * (c - 7) - q``

so a step in power at sample ``s0`` gives ``O = 4 * s0``. When ``O`` is
below ``32 * W`` it is set to ``32 * W``. The onset word is
``n_on = O >> 5`` and the onset phase is ``O & 31``. The decision word is
``n_D = (s_d >> 3) + 4``, the last word whose samples the placement can
use. Note that the search range starts one longest window before the
detection, so a weak burst that only the longest window finds is still
placed at its rising edge, not at the detection.

Burst end
~~~~~~~~~

A word after the word of ``s_d`` is quiet when it is not active. With
QUIET ``Q`` above 0, the end word ``n_end`` is the word in which ``Q``
consecutive quiet words are first complete. When that does not happen
before the slot ends, or ``Q`` is 0, ``n_end = END - 1``. Quiet words
before ``n_end`` stay part of the burst. When ``n_end`` comes before
``n_on`` (a QUIET of 1 or 2 with a late placement), ``n_end = n_on``.

Noise floor
~~~~~~~~~~~

The floor is measured from the detection interval of a slot, words
``W`` to ``END - 1``, by one of two rules, and only from words whose
windows hold converter data.

At the slot start the wake lead, words ``W`` to ``START - 1``, is
measured when none of its words is active and it holds an eligible
word. A lead word ``n`` is eligible when ``n >= W + Lmax/8 - 1`` and the
``Lmax/8`` words ``n - Lmax/8 + 1`` to ``n`` all had conv_valid high, so
that its longest window lies in the lead and holds converter data only.
The least ``E_Lmax[8n + 7] >> log2(Lmax/16)`` over the eligible lead
words then replaces FLOOR, written by the detector in cycle
``START + 7``.

When the lead is not measured, the interval is judged at the slot end.
Its 16-sample windows ``E_16[8m + 7]``, for the words ``m >= W + 1``
whose words ``m - 1`` and ``m`` had conv_valid high, are grouped into
bands of consecutive words. A window joins the band of the word before
it when the band's largest window, this one included, is at most
``1 + 2^M`` times its least, this one included, with ``M`` the floor
margin latched at the wake. Otherwise, and after a word without a
window, the window starts a new band. A word ``n`` is a floor word when
the band that holds word ``n + 1`` started at word ``n - Lmax/8 + 1`` or
earlier, so that every 16-sample window sharing a word with its longest
window, one word to either side included, lies within the margin of the
least of them. Its floor is ``F_n = E_Lmax[8n + 7] >> log2(Lmax/16)``.
With ``F_new`` the least ``F_n`` over the floor words and ``E_top`` the
largest of the interval's 16-sample windows, ``F_new`` replaces FLOOR
when

``E_top > F_new + F_new * 2^M``

that is, when the interval holds a 16-sample window that ``F_new`` as
floor would find. FLOOR is then written in cycle ``END + 11``. In every
other case FLOOR is kept. The current slot uses the floor latched at
its wake in every case.

A lead with a burst in it is never measured. A floor word's longest
window lies in a band of windows within the margin of each other, so a
window across or beside the edge of a burst that stands more than the
margin above the noise is never a floor word, and a window inside one
burst gives a floor that the same burst cannot exceed by the margin. A
burst is therefore not taken as the floor, alone or over any number of
slots in a row, and a level that fills the interval is never taken. The
noise before a burst that starts inside the interval, or after one that
ends inside it, gives the floor when it fills ``Lmax/8 + 2`` words.

A floor far below the noise makes every lead word active. It is
measured again at the end of the first slot whose interval holds
``Lmax/8 + 2`` consecutive words of noise and a burst above the noise by
the margin in the shortest window, or at the first lead without an
active word. While no slot holds both, a floor below the noise stays,
and each slot's interval is taken as a burst from its wake, because an
interval filled with noise cannot be told from one filled with a burst.
Two burst levels more than the margin apart in one interval without such
a run of noise, the lower one filling ``Lmax/8 + 2`` words, give the
lower level as the floor until a lead without an active word measures
the noise again. With a floor margin of 0 a band spans a factor of 2
only, and a long burst whose power varies like Gaussian noise can hold a
window twice its least flat one, so a measured floor needs a margin of 1
or more. Words without converter data never give a floor. The first
value of FLOOR comes from APB.

Gain
----

A gain code ``g`` has exponent ``x = g[7:4]`` and mantissa
``m = g[3:0]``, and stands for the gain ``m * 2^x / 2^9``.

Seed
~~~~

At the wake the source's cache entry is read. When VALID is set the seed
code is its GAIN and ``R`` is its POWER. Otherwise the seed code is
DEFAULT_GAIN and ``R`` is 0.

Loop
~~~~

The loop runs on the live stream, so the onset samples can leave with the
converged gain. Its code ``c_0`` is the seed. Interval ``j``
(``j >= 0``) holds the words ``n_D + 4 + 8j`` to ``n_D + 4 + 8j + 7``. An
interval is evaluated when all eight of its words are present and none
lies after ``n_end``. Then, with ``S`` the sum of ``P`` over its words,
``T8 = GAIN_TARGET * 8``, ``B = T8 >> DEADBAND`` and

``V = S * m^2 * 2^(2x)``

the next code ``c_{j+1}`` is ``c_j`` stepped down when
``V > (T8 + B) * 2^18``, stepped up when ``V < (T8 - B) * 2^18``, and
``c_j`` otherwise. An interval that is not evaluated gives
``c_{j+1} = c_j``. This is the power that the apply units will give those
samples, compared with the target, because the corrected power equals
``P`` times the square of the gain.

.. list-table:: Code steps
   :header-rows: 1

   * - Step
     - Condition
     - New code
   * - up
     - ``m < 15``
     - ``(x, m + 1)``
   * - up
     - ``m = 15``, ``x < 15``
     - ``(x + 1, 8)``
   * - up
     - ``m = 15``, ``x = 15``
     - unchanged
   * - down
     - ``m > 8``
     - ``(x, m - 1)``
   * - down
     - ``m <= 8``, ``x > 0``
     - ``(x - 1, 15)``
   * - down
     - ``m <= 8``, ``x = 0``, ``m > 0``
     - ``(0, m - 1)``
   * - down
     - ``m = 0``, ``x = 0``
     - unchanged

The loop evaluates one interval every eight cycles and reaches its new
code within eight cycles of the interval's last word. It evaluates no
interval after the burst end, so quiet words and dark guards never move
it.

Apply code
~~~~~~~~~~

With ``K`` = SETTLE, word ``n`` of the burst (``n_on <= n <= n_end``)
leaves with the code ``c_{max(K, j(n))}``, where
``j(n) = (n - n_D - 4) >> 3`` for ``n >= n_D + 4``, and -1 before.
The words from the onset to the end of interval ``K - 1`` therefore all
leave with the code reached after ``K`` steps. The codes travel beside
the samples in a queue keyed by the buffer's write address, so each burst
leaves with its own codes even when the loop already serves the next.

Write-back
~~~~~~~~~~

At the end of a slot with a burst, the cache entry of its source is
written with VALID set, GAIN ``c_{j(n_end) + 1}`` (the seed when
``n_end < n_D + 4``), PHASE the onset phase, and POWER
``min(S_last >> 6, 65535)``, where ``S_last`` is the ``S`` of the last
evaluated interval. When no interval was evaluated, POWER is the seed's
``R``. At the end of a slot without an onset the entry is written as 0,
so a source whose power has dropped falls back to the floor-only test
and DEFAULT_GAIN.

Apply units
~~~~~~~~~~~

Each of the 32 apply units scales one sample ``a`` by its code:

``y = clamp((a * m * 2^x + 2^8) >> 9, -128, 127)``

computed as a shift-and-add of ``a`` by the mantissa bits, a shift by
the exponent, rounding and saturation.

Replay and output
-----------------

The replay buffer is a circular delay line of 256 entries of 256 bits.
While the replay region runs, the word on the transport stage is written
every cycle at the write address, which then increments, and the word at
write address minus D_ACTIVE is read. Word ``n`` leaves the east port
``D + LAT`` cycles after its timer cycle, that is, eq_data shows it in
the cycle in which the timer holds ``n + D + LAT``.

The east port shows words ``n_on`` to ``n_end`` of each burst with
eq_valid high, the onset word with eq_burst_start and the onset phase,
the end word with eq_burst_end, and the slot's source ID on every word.
All other cycles show eq_valid low and every other east output at 0.

D_MIN follows from the latest time at which everything about a word is
known. The onset is decided at the end of word ``n_D``, at most
``Lmax/8 + 5`` words after the onset word. The apply code of the onset
word is known after ``K`` loop steps, at most 8 words each, from word
``n_D + 4``: at most ``4 + 8 * 7 + 8`` words after ``n_D`` with the
largest SETTLE. Twelve more cycles cover the detector and loop pipelines,
the marker and code queues and the wake of the gain and output regions.
That gives ``Lmax/8 + 5 + 68 + 12 = 88 + Lmax/8 - 3``, rounded up to
``88 + Lmax/8`` (104 for four windows).

Microarchitecture
-----------------

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Region
     - Contents
   * - bmrx
     - all
     - top: clock muxes, reset synchronizers, regional clock gates, units
   * - bmrx_input_stage
     - detect
     - ``conv_`` registers, word tags, transport register
   * - bmrx_power
     - detect
     - 32 squarers and 8 adder trees, ``p`` and ``P``
   * - bmrx_detector
     - detect
     - prefix sums, window energies, threshold compares, half-value and quarter tests, onset search, quiet count, floor measurement, marker pushes
   * - bmrx_gain_loop
     - gain
     - seed load, interval sums, corrected-power compare, code steps, code queue pushes, write-back request
   * - bmrx_replay
     - replay
     - write and read addresses, D_ACTIVE, marker queue, eight bmrx_regfile_128x64
   * - bmrx_code_queue
     - gain
     - apply codes keyed by write address
   * - bmrx_apply, bmrx_apply_unit
     - gain
     - 32 apply units, two pipeline stages
   * - bmrx_output
     - output
     - ``eq_`` registers
   * - bmrx_sched
     - ungated
     - slot timer, current and next slot, wake, word tags, gate enables
   * - bmrx_desc_fifo
     - sched / ungated
     - descriptor FIFO, Gray pointers
   * - bmrx_apb
     - pclk / ungated
     - APB4 slave and the request and acknowledge toggles
   * - bmrx_regs
     - ungated
     - register file
   * - bmrx_cache
     - ungated
     - cache port, arbiter, clear walk, bmrx_sram_256x64
   * - bmrx_sync, bmrx_reset_sync, bmrx_clock_mux, bmrx_clock_gate, bmrx_sram_256x64, bmrx_regfile_128x64
     -
     - wrappers of synchronizers, clock cells and memories

Pipeline
~~~~~~~~

Word ``n`` is on the west port in cycle ``n``, in the ``conv_`` registers in
cycle ``n+1`` and on the transport register in cycle ``n+2``, where it is
written into the buffer at the end of the cycle. It is read in cycle
``n+2+D``, lands in the read-data registers beside the macros in cycle
``n+4+D``, passes the two apply stages and is in the ``eq_`` registers in
cycle ``n+7+D``, so LAT is 7.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Each signal is driven by a register of the unit that drives it, unless
the table says otherwise.

.. list-table:: Schedule to input stage and detector
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - tag_wake, tag_start, tag_last, tag_in
     - 1 each
     - in timer cycle ``t`` (beside the word of that cycle): ``t = W``, ``t = START``, ``t = END - 1``, ``W <= t <= END - 1``
   * - slot_src, slot_seed_code, slot_seed_power, slot_seed_valid
     - 8, 8, 16, 1
     - the current slot's source and seed, stable from the cycle of tag_wake to the next wake
   * - cfg_floor, cfg_floor_margin, cfg_thr_shift, cfg_quiet
     - 24, 3, 4, 8
     - register values latched at the wake, stable like the seed
   * - cfg_settle, cfg_deadband, cfg_target
     - 3, 3, 20
     - SETTLE and DEADBAND latched at the wake; GAIN_TARGET live

.. list-table:: Detector and gain loop to schedule and cache
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - onset_q
     - 1
     - the onset register: high for one cycle after the onset decision; drives the gain and output gate enables
   * - front_busy
     - 1
     - a decision, loop interval or write-back of a slot is still pending
   * - floor_update, floor_value
     - 1, 24
     - a measured floor for FLOOR
   * - wb_req, wb_src, wb_entry
     - 1, 8, 64
     - one-cycle request to write a cache entry at a slot end, at most 16 cycles after timer cycle ``END - 1``
   * - burst_detected
     - 1
     - one-cycle pulse per onset, for BURSTS

.. list-table:: Detector and gain loop to replay and apply
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - tr_data
     - 256
     - transport register, written every replay cycle at wr_addr
   * - mk_start_push, mk_start_key, mk_phase, mk_src
     - 1, 8, 5, 8
     - a burst's onset word address, onset phase and source
   * - mk_end_push, mk_end_key
     - 1, 8
     - the burst's end word address; never before its start push
   * - cq_push, cq_key, cq_code
     - 1, 8, 8
     - an apply code and the address of the first word it applies to, in address order

.. list-table:: Replay and apply to the rest
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - wr_addr
     - 8
     - the address at which the transport register's word is written at the end of the cycle
   * - replay_busy
     - 1
     - a burst is between its start push and the read of its end word
   * - apply_busy, out_busy
     - 1, 1
     - a burst word is still in the code queue, apply stages or ``eq_`` registers

The marker queue holds 16 bursts. A burst's entry is pushed in its
decision cycle, at least 13 cycles after its wake ``W`` (``n_D`` is at
least ``W + 4``, and the decision cycle at least ``n_D + 9``, interface
specification, section "Registers"), and leaves when its end word is
read, in cycle ``n_end + 2 + D_ACTIVE`` with ``n_end`` at most
``END - 1``. Successive slots end at least 25 cycles apart, because
``W >= END_prev + 24`` and ``W < END``, so a push finds at most
``1 + floor((D - 36) / 25)`` earlier bursts still held, and the queue
holds at most ``2 + floor((D - 36) / 25)`` bursts, 10 at D of 250.

The code queue holds 40 codes. A code leaves when the first word that it
applies to is read, ``D_ACTIVE + 2`` cycles after that word, and the
loop pushes one code for each burst and at most one more for each later
interval of 8 words. The detection intervals of two slots are at least
24 words apart, so the words of the codes held at once lie within
``D + 3`` consecutive words and number at most ``(D + 3) / 8 + 2``
codes, 34 at D of 250.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Relation
   * - clk_core
     - 888.9 ps
     - 26.7 ps
     - main
   * - clk_sched
     - 4.0 ns
     - 120 ps
     - asynchronous
   * - pclk
     - 10.0 ns
     - 300 ps
     - asynchronous
   * - scan_clk
     - 10.0 ns
     - 300 ps
     - shift mode only

Hold uncertainty is 8 ps on every clock. Each functional clock passes a
clock mux at its root, which selects scan_clk when scan_mode is high.
clk_core then feeds four regional clock gates and an ungated branch:

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable
   * - u_cg_detect
     - input stage, estimator, detector
     - from the cycle of word ``W`` until 24 cycles after the slot end, and while front_busy
   * - u_cg_replay
     - replay buffer and its macros
     - while u_cg_detect's enable is high, while replay_busy, and while a
       new D waits to be taken into D_ACTIVE (delay_pending)
   * - u_cg_gain
     - gain loop, code queue, apply units
     - onset_q or front_busy or apply_busy
   * - u_cg_output
     - ``eq_`` registers
     - onset_q or out_busy

Every enable is ORed with the synchronized core reset in the same gate.
The enable of u_cg_gain and u_cg_output is the onset register through at
most three gates. The test enable of every gate is scan_en.

Clock budget
~~~~~~~~~~~~

clk_core's tree has 350 ps of insertion delay and 80 ps of skew to
spend. The skew is split into 20 ps of spread among the four regional
gates, 40 ps within a gated subtree and 20 ps between the subtrees and
the ungated branch. Each gate sits high in the tree, about 70 ps from the
pin, so its enable is due about 220 ps before a leaf register's clock,
and the enable logic is therefore one register and at most three gates
deep. The replay macros' clock pins are balanced with their channel
registers; hold at their inputs (about 50 ps at the fast corner) is met
with HB delay cells. In shift mode scan_clk reaches all three functional
trees through their muxes, so the clk_sched and pclk trees are padded at
their roots to clk_core's insertion, and shift hold between the former
domains is repaired like any other capture path.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers. Of
the 888.9 ps period, the converter's 320 ps input delay leaves about
540 ps for the input pad buffer, wire and setup of the ``conv_`` registers
after 26.7 ps of uncertainty, so the ``conv_`` registers take the word with
no logic in front. The equalizer's 400 ps output delay leaves about
460 ps from the ``eq_`` registers, which drive the pins through a buffer.
The slot descriptor port (1.8 ns of 4 ns) and APB (4.5 ns of 10 ns)
leave half a period or more inside the block.

Supply feed points
~~~~~~~~~~~~~~~~~~

The specification gives no bump plan, so the supply feed is a
requirement that the block places on the top level, not a given. The
static IR-drop limit of 3% per rail is judged with the supply fed at the
DSP's bumps as listed below. The on-die path from a bump to a cell is
then all inside the block, so the block takes the whole 3% and no share
is left for a level above it. A top that feeds the block any other way
(other bump positions or pitch, smaller pads, pads off the M9 straps, or
a feed through a grid above the block) is not covered by the IR figure
of the release run, and the drop must be analysed again with that top's
feed points.

The bumps stand 54 um apart for each rail in both directions, in two
rows, with VDD and VSS columns alternating. Each bump has a pad 16 um
square that lands on every M9 strap of its rail whose centre line lies
under the pad. The straps of one rail run every 5.4 um and the two rails
2.7 um apart, so a pad lands on three straps, and on two where it
overhangs the west or east edge of the die. Positions are pad centres
in the block's own frame, from the lower left corner of the die with the
block in orientation R0, and a mirrored copy takes them mirrored.

.. list-table:: Bumps required over the block
   :header-rows: 1

   * - Rail
     - Pad centres, x (um)
     - Pad centres, y (um)
     - M9 straps under each pad, x of the strap centre (um)
   * - VDD
     - 33.21, 87.21, 141.21
     - 27.0, 81.0
     - 27.81, 33.21, 38.61 / 81.81, 87.21, 92.61 / 135.81, 141.21, 146.61
   * - VSS
     - 3.51, 57.51, 111.51, 165.51
     - 27.0, 81.0
     - 3.51, 8.91 / 52.11, 57.51, 62.91 / 106.11, 111.51, 116.91 /
       160.11, 165.51

That is six VDD and eight VSS bumps. The sign-off configuration feeds
each pad at nine points, on each strap under it at the pad's centre and
6 um north and south of it. The die is 169.776 um wide, which is not a
multiple of the 54 um bump pitch, so copies placed side by side at the
die pitch see the bump grid at different offsets, and the west and east
VSS pads overhang the die by 4.5 and 3.7 um. A top that places copies
that way must give each copy's own feed points to the analysis. Feeding
the grid at every M9 strap instead, as an abutted top-level grid would,
reads 0.60% (whole sign-off run r04) and shows little.

ECO 1 and release 1.1
---------------------

Release 1.1 adds two read-only registers to the clk_core register file,
REVISION and COUNTERS_RC (Kerrera-BMRX interface specification, sections
"Registers" and "Counters"). Statistics software can then read each
port's three counters once per interval and clear them without a core
reset, and it can tell 1.1 from 1.0 by one read of REVISION. No flop,
port or pin is added: the change is the address decode, the read view of
words 0x007 and 0x00B and the next state of the 32 counter flops. The
top sees no change at the pins, in the LEF abstract or in the outline.
Software sees two new addresses, which a 1.0 block answers with PSLVERR.

The 1.0 RTL, testbench, constraints and layout scripts stay as released,
so make still rebuilds the 1.0 routed database byte for byte. The change
is made as an all-layer ECO on that database, because no spare cells
exist:

- eco/ holds the RTL, reference model and testbench changes as patches,
  which make applies to a copy of the sources under build/eco1/src.
- The patched RTL is synthesized with the 1.0 script and settings. That
  netlist is the reference against which sign-off proves the ECO
  database equal, and it is not placed.
- The ECO script reads the 1.0 routed database with its sign-off
  parasitics, removes the fillers, locks every start cell and adds the
  logic difference, finding each object from the RTL's register names.
- Each new cell is placed at the register whose D pin it feeds, or else
  at the centre of the pins it joins, and legalized with every start
  cell locked. The nets whose pins changed lose their wires and are
  routed again with the new nets, and fill is laid again.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Function
     - Cells
   * - Decode of words 0x007 and 0x00B, qualified by a read, and the clear
     - 11
   * - Events in the clearing cycle (burst, late drop, write-back)
     - 3
   * - Zero test of the write-back entry
     - 21
   * - Clear term before each counter D pin, with a buffer for each counter
     - 38
   * - Read term before each access_rdata D pin, with REVISION on bits 0 and 8
     - 69
   * - Known term of access_error
     - 2
   * - Total
     - 144

A clearing read sets bits 1 and up of each counter to 0 and bit 0 to the
event of that cycle, ahead of the 1.0 next state, which still carries the
increment, saturation and reset. The read term of each access_rdata bit
is ORed after the 1.0 read view, which returns 0 at both new words, so
the view itself is untouched. The 1.0 netlist computes the miss
increment as one gate of the saturation test and the write-back's zero
test, so no net carries the miss event alone, and the zero test of the
64 entry bits is built again (21 cells). Copying the fan-in cones of the
changed registers instead would bring in the read view of about 290
register bits, the address decode, the three incrementers, the zero test
and the hold multiplexers, 350 to 450 cells under new names (design
review, row E-1).

The ECO keeps its own targets: at most 250 cells added, no start cell
moved, setup at SS at least +20 ps and hold at FF at least +9 ps in both
modes. The 1.0 integration notes gave the top +9.7 ps of hold inside the
block, so the 1.1 notes give it the 1.1 figure (design review, row E-4).

Compact outline and release 2.0
-------------------------------

Eight copies of the block sit on the DSP, so its die area sets their
cost. Release 2.0 is a second hard macro of the 1.1 function in a die of
at most 16,500 um2, 10% under the 18,336 um2 of releases 1.0 and 1.1,
for a top that wants the smaller copy. Releases 1.0 and 1.1 stay as they
are and keep rebuilding byte for byte.

The netlist is 1.1's: the patched sources of ECO 1, synthesized with the
1.0 script and settings (39,850 cells). No RTL change was made, so
REVISION still reads 0x00000101, and the ports, pin order, register map
and every latency are those of 1.1. A change that only the RTL could
make would be a further patch for 2.0 alone, and one that changed a
latency, D_MIN or an outcome would set REVISION to 0x00000200. The
layout needed none (design review, row C-5).

The compact layout runs the 1.0 layout stages on that netlist in a
build folder of its own, with the settings that differ from 1.0's in a
file of their own (``flow/compact_settings.tcl``). The floorplan
document, section Compact floorplan, gives the outline, regions, pins and
grid. In short:

.. list-table:: Compact outline against 1.0
   :header-rows: 1

   * - Quantity
     - 1.0 and 1.1
     - 2.0
   * - die, width x height
     - 169.776 x 108.000 um (18,336 um2)
     - 162.000 x 101.520 um (16,446 um2)
   * - core, width x height
     - 165.456 x 103.680 um (17,154 um2)
     - 157.680 x 97.200 um (15,326 um2)
   * - cells and macros over the core at the first placement
     - 56%
     - 62.5%
   * - placed (floorplan check)
     - 57.3%
     - 64.2%
   * - utilization band and region cap of the floorplan check
     - 53 to 63%, 65%
     - 60 to 68%, 72%
   * - routing gap at the cache's pin edge
     - 1.0 um (the two keep-outs)
     - 8.68 um

The width is three bump pitches of 54 um, so copies side by side at the
die pitch see the bump grid at one offset. The height is 180 row pairs
(97.2 um) and the same 2.16 um margin as at 1.0. It is not a multiple of
54 um, so rows of copies stacked at the die pitch see the bump rows at
other heights (section Supply feed of release 2.0 below).

The area comes from the logic regions at a higher equal density (detect
and gain at 68% at the floorplan, against 57%), from the control band and
from a narrower detect region. The replay channels were already at the
least width that keeps rows for taps, and the output strip at its least
width, so neither changed. The macro arrangement is 1.0's, with the cache
moved 7.7 um further east: at 101.52 um the cache's foot stands 12.5 um
below the control band, so about 40 of its west pins would face the last
replay column across 1 um of keep-outs. The gap opens the control band
down to the cache's foot and was chosen from the trial placements and
global routes of run r14 (design review, rows C-1 and C-3).

Supply feed of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump plan of section Supply feed points holds, in the same frame:
VDD pads at x = 33.21, 87.21 and 141.21 um, VSS pads at x = 3.51, 57.51
and 111.51 um, and a copy in the first row sees the bump rows at
y = 27.0 and 81.0 um. The VSS pad at x = 165.51 um lies outside the
162.0 um die over the VSS ring only, and it is the west VSS pad of the
next copy to the east, so the feed leaves it out. That gives 54 VDD and
48 VSS feed points (``scripts/feed_points.py``, which reproduces the 1.0
and 1.1 feed exactly from their grid).

A second row of copies stacked at the die pitch sees the bump rows at
y = 33.48 and 87.48 um, and a third row at 39.96 and 93.96 um, with the
south core edge 37.8 um from a bump row against 25 um in the first row.
The sign-off IR check was run with each of these feeds
(``signoff/bmrx_compact_row2.toml`` and ``row3``, written by
``make feed-points``). The integration notes, section Release 2.0, give
the figures and the placement rule that follows from them.

The layout targets of 2.0 are goals of its own sign-off configuration,
bmrx_compact: die area at most 16,500 um2, setup at SS at least +20 ps
and hold at FF at least +9 ps in both modes, as the top was told at 1.1
(design review, row C-4). Every target of the specification holds
unchanged.

Faster grade and release 3.0
----------------------------

A derivative of the DSP samples each component at 10 GSa/s, so with 8
samples per cycle bmrx runs clk_core at 1.25 GHz (800 ps). Release 3.0
is that grade: the 1.1 function, cycle for cycle, in 1.0's die, pins and
pin order, so that a top floorplanned for 1.0 or 1.1 takes it with new
timing views and no new floorplan. Releases 1.0, 1.1 and 2.0 stay as
they are and keep rebuilding byte for byte.

Function and sources
~~~~~~~~~~~~~~~~~~~~

The sources of 3.0 are the 1.1 sources (``make eco1-src``) with the
grade's patches in ``fast/`` applied after them, in a copy
(``build/fast/src``). rtl/, tb/ and the patches of ECO 1 stay as
released, and the 1.1 testbench judges 3.0 unchanged. Each patch begins
with the report that calls for it.

.. list-table:: Patches of the grade
   :header-rows: 1

   * - Patch
     - Change
     - Called for by
   * - ``fast/design.patch``
     - clk_core 0.80001 ns in the design file
     - the 1.1 bench's timed clearing reads (design review, row F-1)
   * - ``fast/det_energy.patch``
     - window energies of the detector through a parallel-prefix
       subtractor (``bmrx_subtract``), with the history select after it
     - run r18, synthesis at 800 ps

No register was added or moved, and every register keeps its
next-state function, which ``make fast-rtl-eq`` proves register by
register against the 1.1 RTL. ``make fast-compare`` runs the two RTL
trees side by side on random traffic and compares every output in every
cycle. REVISION reads 0x00000101, because REVISION names the function
and the top's part number names the grade. Latencies, D_MIN and every
outcome are those of 1.1.

Budget at 800 ps
~~~~~~~~~~~~~~~~

The constraints of the grade (``constraints/bmrx_fast_func.sdc``) set
clk_core's period to 800 ps and read the shared constraints, whose
period comes from one variable, so the constraints and views of 1.0 are
unchanged. The setup uncertainty stays at the specification's 26.7 ps,
2.7 ps more than 3% of 800 ps, and hold uncertainty (8 ps), the 5% OCV
derates and the port budgets in ns are unchanged. The crossings' bounds
of one core period become 800 ps.

On the routed 1.1 layout the worst path of clk_core (run r17) has

.. list-table:: Budget of the worst 1.1 path at 800 ps (SS)
   :header-rows: 1

   * - Term
     - ps
   * - period
     - 800.0
   * - capture clock arrival, late
     - +239.1
   * - launch clock arrival, late
     - -289.2
   * - pessimism removal of the common clock path
     - +31.3
   * - setup of the capturing flop
     - -30.6
   * - setup uncertainty
     - -26.7
   * - left for the data path
     - 724.0

against 788.0 ps of data path, a ripple chain whose cells are SLVT
already. Every endpoint with less than 89 ps of slack at 888.9 ps fails
at 800 ps: 749 endpoints in six units and the APB crossing's bound,
by up to 64.2 ps. The east output keeps 3.3 ps and the west input 9.4
ps, the gate enables 86.2 ps and the macro paths at least 20.2 ps.

Order of fixes
~~~~~~~~~~~~~~

Fixes were taken in the order that costs the release least, each read
from its report:

#. Synthesis with the grade's own target (``tools/synth_fast.tcl``,
   the 1.0 script at 800 ps). At 800 ps it built no faster adder for the
   window energies, because their select entered the carry chain at its
   foot (run r18).
#. RTL that keeps every register and its next-state function: the
   window energies through a prefix-tree subtractor with the select
   after it. The estimate then met the window energies and missed only
   at the east output registers.
#. Layout, with 1.0's stages and settings. The first placement and
   global route (run r19) were within reach of 1.0's own figures at the
   same stage, so the grade kept 1.0's settings. The one setting of its
   own (``flow/fast_settings.tcl``) is the hold margin of the ECO on the
   routed database, 12 ps, since the first full pass (run r20) left the
   slot descriptor inputs 7.2 ps of hold at FF against the 9 ps goal.

Registers were not added or moved, so no latency had to be taken back.

Floorplan, clock and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline (169.776 x 108.000 um), pins, regions, macro arrangement,
power grid and supply feed are 1.0's, and the clock tree is built again
with 1.0's structure and targets. The grade's netlist places at 58%
(1.0: 57.3%), inside 1.0's band of 53 to 63% and under its 65% region
cap, so the band and cap of 1.0 apply.

Power rises with the clock. The macros' power in the specification's
limits was set for 1.125 GHz, so the grade has locked limits of its own
(``signoff/bmrx_fast.limits.toml``) with the macro power scaled by
1.25/1.125 (3.34 and 1.12 mW) and nothing else changed. IR is judged
with that power at 1.0's feed, against 3% per rail.

Sign-off of 3.0
~~~~~~~~~~~~~~~

The sign-off configuration bmrx_fast includes those limits and judges
the 3.0 sources with the 1.1 bench, the grade's netlist and layout, both
modes at SS, TT and FF, IR, DRC, LVS and the views in ``views/3.0``.
[frozen] against the 1.0 routed DEF keeps the ports, pins, pin order and
outline. The goals are the design file's period (at most 0.80001 ns) and
hold at FF of at least +9 ps in both modes, as the top was told at 1.1.
Setup must be met at every corner in both modes and has no goal beyond
that: 2.0's +20 ps goal kept the compact copy no worse than 1.0 for the
same top, while the grade's margin is the specification's uncertainty
held at 1.0's 26.7 ps, and the integration notes give the top its
figure (design review, row F-4).

Production base of the grade: release 3.1
-----------------------------------------

Release 3.0 holds no spare cells, so a fix found after it needs a new
layout, and its scan chains are out of balance: six clk_core chains of
1,657 or 1,658 flops beside a clk_sched chain of 145 and a pclk chain of
90, so every pattern shifts 1,658 cycles. Release 3.1 is the production
base of the 1.25 GHz grade: the 3.0 layout with spare cells and eight
chains of at most 1,280 flops, made as a scripted all-layer ECO on the
routed 3.0 database, so that its placement, clock tree and timing
closure carry over. Function, netlist logic, REVISION (0x00000101),
pins, LEF and outline are 3.0's, and the sources are 3.0's. Releases
1.0, 1.1, 2.0 and 3.0 keep rebuilding their routed DEFs byte for byte.
The next change after 3.1 is a metal-only ECO on its routed database,
which may use only these spares, so their mix and spread are chosen for
fixes that are not yet known.

Spare mix
~~~~~~~~~

A metal-only fix inverts a signal, adds a term to a decode or an enable,
selects between two values, adds a register bit, or drives a long net or
delays a short one. The 3.0 netlist (49,890 instances with taps) shows
which cells such fixes meet: registers 20.4% (all SDFHx1 to SDFHx3),
AND-OR and OR-AND gates 20.3%, inverters 20.3%, hold delay cells 5.2%,
buffers 4.8%, AND2 4.4%, NOR2 2.4%, OAI 2.3%, NAND2 0.9%, AOI 0.6%.
The 3.0 netlist uses no multiplexer cell, so a select is an AO22 with
an inverter on the select. Each class has one cell in a light
cluster and, where a second threshold voltage or size serves another
kind of fix, two in a full cluster.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Class
     - Full cluster
     - Light cluster
     - Reason for the threshold voltage
   * - Invert
     - INVx1 RVT, INVx2 SLVT
     - INVx1 RVT
     - SLVT for a fix on a path with the grade's +17.4 ps
   * - NAND2
     - NAND2xp5 RVT, NAND2xp5 SLVT
     - NAND2xp5 RVT
     - as above
   * - NOR2
     - NOR2xp33 RVT, NOR2xp67 SLVT
     - NOR2xp33 RVT
     - as above
   * - AND2
     - AND2x2 RVT
     - AND2x2 RVT
     - enables and decodes, off the critical paths
   * - AOI
     - AOI21xp5 RVT
     - AOI21xp5 RVT
     - as above
   * - OAI
     - OAI21xp5 RVT
     - OAI21xp5 RVT
     - as above
   * - Select
     - AO22x1 RVT
     - AO22x1 RVT
     - as above
   * - Register
     - SDFHx1 RVT, two
     - SDFHx1 RVT
     - the block's own flop type and Vt, so a used spare joins a chain
       and the tree like any flop
   * - Drive
     - BUFx2 RVT, BUFx4 SLVT
     - BUFx4 SLVT
     - SLVT to drive a long or loaded net on a critical path
   * - Hold delay
     - HB1xp67, HB2xp67, RVT
     - HB1xp67 RVT
     - delay is their job, so never SLVT
   * - Ties
     - TIEHIx1, TIELOx1, RVT
     - TIEHIx1, TIELOx1, RVT
     - one of each for every cluster

A full cluster holds 18 cells (16 spares and two ties) and a light one
12. AOI and OAI gates are a few per cent of the netlist, so a cluster
holds the two-input-and-one form of each. The inputs of NAND2 and AND2 spares are tied high, because a NAND2
or AND2 with one input high passes the other, so lifting one input makes
it an inverter or buffer. Every other spare input, and the clock, scan
enable, scan input and D of the spare flops, is tied low. Outputs stay
open, so no spare loads the clock tree or switches. 252 of the spares
are SLVT, against the 28% cap on the SLVT share.

Spare grid
~~~~~~~~~~

Every logic cell must have each class within about 11 um, so that a
fix's new wires stay short next to the logic that they mend. Each
placed region's rectangles (detect, replay channels, control band,
gain, output strip) are covered by the fewest columns and rows of equal
cells whose half diagonal stays within 11 um, with one cluster in the
middle of each cell. On that grid the farthest logic cell lies 11.38 um
from a cluster's point (a cell of the gate region, which the grid leaves
out). Each point then moves, in 200 shrinking steps, toward the
farthest logic cell that it serves, inside its rectangle with 1 um to
spare, which brings the farthest cell to 10.17 um. Half of a
cluster's cells end within 1.5 um of its point when they are legalized,
so the spread that the spare check holds is 11.7 um (10.17 um and
1.5 um) from every logic cell to the nearest spare of each class. A
cluster is full where the logic around it (7.5 um radius) holds at least
one cell per um2, and light elsewhere, so the spares are densest where
the logic is.
``scripts/spare_plan.py`` makes the plan from the routed 3.0 DEF.

.. list-table:: Spare clusters by region
   :header-rows: 1

   * - Region
     - Grid (columns x rows, pitch in um)
     - Clusters
     - Full
   * - detect
     - 4 x 7 at 15.9 x 14.8, and 1 x 3 at 14.7 x 12.0
     - 31
     - 31
   * - replay channels
     - 1 x 5 at 14.3 x 13.4 in each
     - 10
     - 3
   * - control band
     - 1 x 2 at 8.6 x 16.4, and 4 x 2 at 10.4 x 18.0
     - 10
     - 9
   * - gain
     - 2 x 5 at 16.1 x 12.2, and 1 x 3 at 14.6 x 14.2
     - 13
     - 13
   * - output strip
     - 1 x 5 at 4.4 x 20.7
     - 5
     - 5
   * - Total
     -
     - 69
     - 61

That gives 1,194 cells (130 spare flops) and 122.0 um2, 1.69% of the
7,221 um2 of standard cells and taps. The gate region holds only the
clock gates and muxes and takes its spares from the control band's
clusters. The first plan, a grid with a half diagonal of 11.75 um and
62 clusters, left logic cells up to 12.5 um from some class, because
its planner had skipped the 8,189 cells that repair had inserted; the
spare check found it on the first ECO layout.

Placement
~~~~~~~~~

The ECO reads the routed 3.0 database with its hand-off SPEF, removes
the fillers and locks every start cell. Each cluster's cells start in a
block of five columns around its point, kept inside its region's
rectangle, because a cell whose middle lies outside a fence joins no
region and is legalized elsewhere. The spares and the scan link cells
are legalized into free sites with the start cells locked, the tie nets
and changed nets are routed incrementally, fill is laid again, and the
spares stay locked. ``scripts/spare_list.py`` writes the hand-off list
(name, cell, place, region, cluster) from the routed DEF.

Scan balance
~~~~~~~~~~~~

The chains are balanced on the same database. Each clk_core chain gives
one contiguous segment from its middle, and chain 6 (clk_sched) takes
the segments of chains 0, 1 and 3, chain 7 (pclk) those of chains 2, 4
and 5. Every chain keeps its first and last flop, so scan_in and
scan_out keep their clocks and their budgets in func (0.32 and 0.4 ns
on clk_core, 1.8 ns on clk_sched, 4.5 ns on pclk). Chain 6 and the
three chains that feed it hold 5,116 flops, so 1,279 each is the least
that the longest can have, and chain 7 and its three get 1,264 to
1,266.
``scripts/scan_balance.py`` takes each segment where the link that
closes the gap is shortest, never after a synchronizer's first stage,
and puts the three segments between the two receiving flops and in the
order that give the shortest links.

Each new link continues the scan path that reached the old successor's
SI, so the cells of that path keep their load, and drives the new SI
through a BUFx4 next to the path's last driver, with a repeater every
60 um of straight distance. No functional Q pin carries a new wire. Four
links cross between clock trees: clk_sched to clk_core and back in chain
6, pclk to clk_core and back in chain 7. In shift mode every tree runs
on scan_clk through its clock mux, so each crossing is a hold-timed path
between two trees. The ECO adds delay cells in front of a crossing's SI
until its hold at the fast shift corner reaches 30 ps on its own
estimate, and none was needed: the long links carry more delay than the
trees' skew. The measured hold of each crossing on the sign-off SPEF is
the figure that the scan check reads, and no lock-up latch is used.

Sign-off of 3.1
~~~~~~~~~~~~~~~

Its own configuration, ``signoff/bmrx_spare.toml``, includes the grade's
locked limits and judges the 3.0 sources with the 1.1 testbench, the
grade's netlist, the 3.1 routed DEF and GDS, both modes at SS, TT and
FF, IR, DRC and LVS, and the views in ``views/3.1``. [frozen] against
the routed 3.0 DEF keeps ports, pins, pin order, outline, placement and
clock tree. The 130 spare flops are listed under except, because
the frozen check counts every cell with a clock pin as a tree sink, tied
or not (design review, row S-1). The structure check flags nothing of the
spares, since their outputs are open, and needs no [[allow]] entry.
Goals: period at most 0.80001 ns, no start cell moved, hold at FF of at
least +9 ps in both modes, and setup met at every corner as at 3.0.

Metal-only ECO 2 and release 3.2
--------------------------------

Every slot end writes its source's cache entry back, and a slot that ends
without an onset writes an invalid entry, so the next slot of that source
starts from DEFAULT_GAIN. System software calibrates entries at bring-up
and during characterization and must be able to keep them. Release 3.2
(function 1.2) adds LOOP_CFG[7] CACHE_HOLD for that, and REVISION reads
0x00000102 (interface specification, sections "Registers" and "Cache
entry"). The change is made in metal alone on the routed 3.1 database,
from its spares, as on a block whose base layers are already on masks.
Pins, LEF, outline, base layers and clock structure are 3.1's, and
releases 1.0 to 3.1 keep rebuilding their routed DEFs byte for byte.

Sources
~~~~~~~

The RTL, bench, model and design-file changes are patches in eco/eco2/,
applied after ECO 1's patches and the grade's (``make eco2-src``). In the
RTL the register file holds the new bit with the other LOOP_CFG fields,
its read view gives it at bit 7 (so the byte merge of a LOOP_CFG write
keeps it under a clear strobe 0), and the cache gates the write-back
request with it at the port arbiter only: ``wb_write = wb_req &&
!wb_hold`` replaces ``wb_req`` in the seed and APB grants and in the port
select, while the counters keep the ungated request. The 3.2 sources are
synthesized with the grade's script and settings (``make eco2-synth``,
39,355 cells, one register more than 3.0), and that netlist is the
sign-off's files.synth, to which the equivalence check compares the ECO
database. ``make eco2-compare`` runs the 3.2 RTL against the 3.1 RTL in
lockstep with CACHE_HOLD at 0 and compares every output in every cycle,
with REVISION's read data the one difference, checked exactly.

Counting the change
~~~~~~~~~~~~~~~~~~~

The change was counted on the routed 3.1 netlist before the ECO was
scripted. The nets it needs exist:

.. list-table:: Nets of the 3.1 netlist that the change uses
   :header-rows: 1

   * - Net
     - Function
     - Where it comes from
   * - ``u_regs/_0564_``
     - a LOOP_CFG write is performed, core reset low
     - enable of the settle, deadband and default_gain registers
   * - ``u_regs/_0562_``
     - no LOOP_CFG write, core reset low
     - hold term of the same registers
   * - ``u_regs/_0441_``
     - merged write data bit 7 (strobe 0 ? write data : read view)
     - OAI22 of the byte merge
   * - ``u_regs/_0196_``
     - inverted read view bit 7
     - feeds access_rdata[7] and the merge of bit 7
   * - ``u_regs/_0117_``
     - the access word is not LOOP_CFG
     - word decode
   * - ``u_regs/_0111_``
     - the access word is not REVISION
     - word decode, an input of the read view of bits 0 and 8
   * - ``u_regs/_0136_``, ``u_regs/_0143_``
     - inverted read view bits 0 and 1
     - AND5 of the read terms
   * - ``_1191_`` (QN of ``wb_req``), ``_1310_``
     - write-back request inverted and true
     - the detector's wb_req register and an inverter that serves both
       the cache and the MISSED counter

The request's loads at the arbiter (``_1756_`` of the seed grant,
``remap7975`` of the port select, ``u_cache/_043_`` of the APB grant and
the macro enables, ``u_cache/u_sram/_091_`` of the data select) are
moved to the gated request. Its load at the counters (``u_regs/_1506_``
behind the shared inverter) stays on the ungated one. Setup slack through
these points was +113 ps or more at SS on the 3.1 sign-off parasitics,
so one or two gates in series fit. Every spare class that the change
needs stands in cluster c57 of the control band, within 8 um of the
nets, which the change takes whole:

.. list-table:: Spares used (change table eco/eco2/gate_change.tsv)
   :header-rows: 1

   * - Spare
     - Cell
     - Role
   * - spare_c57_flop0
     - SDFHx1 RVT
     - CACHE_HOLD register, output QN
   * - spare_c57_inv0
     - INVx1 RVT
     - CACHE_HOLD true
   * - spare_c57_sel0
     - AO22x1 RVT
     - next state, merged bit 7 on a LOOP_CFG write, otherwise hold, 0 in
       reset
   * - spare_c57_oai0, spare_c57_inv1
     - OAI21xp5 RVT, INVx2 SLVT
     - read view bit 7 with CACHE_HOLD at LOOP_CFG
   * - spare_c57_and0
     - AND2x2 RVT
     - read view bit 1 with the REVISION term
   * - spare_c57_nand1
     - NAND2xp5 SLVT
     - gated request, inverted, for the grants and the port select
   * - spare_c57_nor1
     - NOR2xp67 SLVT
     - gated request, true, for the data select

REVISION loses its term in bit 0 by tying input E of the read view's
AND5 (``u_regs/_0861_``) to the cluster's tie-high net, and gains it in
bit 1 through spare_c57_and0. Eight spares, one of them a flop, change
37 pins. The plan's estimate of about a dozen cells held.

The spare flop
~~~~~~~~~~~~~~

The flop is a clk_core register of the ungated schedule, cache and APB
logic, so its clock pin goes to the ungated leaf net
``clknet_leaf_4_clk_core_ungated5909`` of the control band, which also
clocks the BURSTS counter beside it. Its scan enable goes to that
counter's scan enable net. It joins chain 1 between ``bursts[3]`` and
``bursts[4]``, 0.8 um of wire from both, so chain 1 grows from 1,279 to
1,280 flops and, since the flop's output is QN, from inverting to
non-inverting. The frozen check's clock_tree item lists the flop under
except, as the tree's one new sink.

The ECO stage
~~~~~~~~~~~~~

``make eco2`` reads the routed 3.1 database with its hand-off SPEF,
moves each pin of the change table after checking that it holds the net
the table gives before, destroys the wires of the 22 changed nets,
routes them again incrementally and finishes with the router's check and
an extraction (flow/eco2_edit.tcl, eco2_route.tcl, eco2_finish.tcl). No
cell is added, removed, resized or moved, and the fill stays. A timing
repair on a path through a used spare would use further spares of the
cluster (buffers, hold cells); none was needed.

Goals
~~~~~

bmrx_eco2 holds the period at 0.80001 ns, cells added, removed, resized
and moved at 0, and hold at FF at +9 ps or more in func and shift, with
setup met at every corner in both modes. Its frozen check keeps ports,
pins, pin order, outline, base layers and clock tree, with the used
spare flop as the one exception.

Release
~~~~~~~

Release 3.2 was made by the release run r28 from a fresh clone of
commit 675f1be: SIGNOFF PASS with ``--release`` for bmrx_eco2 with
goals 9 of 9 (cells added, removed, resized and moved 0, period 0.8 ns,
hold at FF +11.103 ps in func and shift; setup at SS +17.4 ps) and for
bmrx, bmrx_eco1, bmrx_compact, bmrx_fast and bmrx_spare; the 3.2 routed
DEF rebuilt equal to that of run r25, and the routed DEFs of 1.0 to 3.1
equal to their digests. The release runs in four lanes, since six
sign-off runs side by side ran out of the machine's memory (run r26)
and three lanes of two releases needed about six hours (run r27).

Release 3.3
-----------

Release 3.3 is function 1.3 of the grade and reads REVISION 0x00000103.
It keeps every register and port of 3.2 and mends four cases in which
1.0 to 3.2 break the interface specification: a wake after an idle of
2^15 cycles or more, a descriptor whose ``W`` is not before its END
ahead of another, a lead without converter data, and a reset while an
APB acknowledge is on its way (interface specification, sections "Slot
descriptors" and "Registers"). Release 3.4 replaces its floor rule.

Sources
~~~~~~~

The RTL, bench, model and design-file changes are patches in repair/,
applied after ECO 1's, the grade's and ECO 2's (``make repair-src``).

.. list-table:: RTL changes of release 3.3
   :header-rows: 1

   * - Unit
     - Change
   * - scheduler
     - The gap term ``END_prev + WAKE_GAP`` lapses when the timer reaches
       it, since a take after that cycle wakes at the take + 6 at the
       earliest, so the 16-bit comparison of the two terms never sees a
       gap word from before an idle of 2^15 cycles. A next slot whose wake
       word is not before its END is dropped in the cycle in which that
       word is known, 3 cycles after the take.
   * - input stage, detector
     - A valid flag follows the word tags. The detector counts the valid
       words before each word, registers the longest-window energy of
       every lead word whose window is full and valid, and keeps the
       least of them from the wake to START. A flag records a lead that
       held such a window but was not measured, and the minimum is
       written as the floor at the slot start when the lead had no active
       word or that flag is set.
   * - APB crossing
     - The pclk half's reset is registered and passes a two-flop
       synchronizer into clk_core. The core half changes ack, ack_rdata
       and ack_error only at an acknowledge or while that synchronizer
       shows the pclk half in reset, and treats that state as a reset of
       its request side, so an access that starts as the pclk half leaves
       reset waits until the core half has left it too.
   * - register file
     - REVISION reads 0x00000103.

The repairs add 66 registers, 63 of them in the input stage and the
detector, and a 24-bit comparison there. The detect region of 3.2 holds
62 spare flops and about ten logic gates a cluster, so 3.3 is not a
metal-only change but a new layout.

Layout
~~~~~~

The 3.3 sources are synthesized with the grade's script and laid out by
the grade's stages and settings in 1.0's outline, pins and pin order
(``make repair-layout``), and the spare stage of 3.1 then adds the spare
clusters and balances the scan chains on the routed database, moving no
cell. The LEF equals 3.2's below its generated first line (``make
repair-pins``), so a top floorplanned for 1.0 to 3.2 takes 3.3 with new
timing views.

The 3.3 netlist has 10,245 scan flops. With the grouping of section
"Scan balance", chain 6 and the three chains that feed it hold 5,149
flops, so the longest chain has 1,288 (chains of 1,274 to 1,288). On 3.1's 11 um grid the farthest
logic cell of the first 3.3 placement (run r29) ends 10.36 um from its cluster's point
after the points move, and the spare stage places a cluster's outer
cells up to 1.8 um from the point, so one OAI spare lay 11.84 um from a
logic cell, past the spare check's 11.7 um. A grid with a half diagonal
of 10.8 um (11.41 um on the grid, 10.09 um after the points move) holds
every class within 11.7 um (11.65 um at most, class drive, run r30). It
has 71 clusters (64 full), 1,236 cells
(135 spare flops) and 126.5 um2, 1.75% of the 7,223 um2 of standard
cells and taps.

The goals are 3.0's: clk_core at 800 ps and hold at FF of at least
+9 ps in both modes, with setup met at every corner.

Release 3.4
-----------

Release 3.4 is function 1.4 of the grade and reads REVISION 0x00000104.
It keeps every register and port of 3.3 and mends two faults that
releases 1.0 to 3.3 carry: the floor of 3.3 could be set by a burst that
was on through two leads in a row, and slots of LEN 1 whose ``W`` is
``END - 1`` overflowed the marker queue of 8 bursts at D of 211 or more.
Its floor rule is the one of section "Noise floor", and its queues are
sized in section "Internal interfaces".

Sources
~~~~~~~

The RTL, bench, model and design-file changes are patches in mend/,
applied after the patches of 3.3 (``make mend-src``).

.. list-table:: RTL changes of release 3.4
   :header-rows: 1

   * - Unit
     - Change
   * - detector
     - A lead is measured only when none of its words is active. For the
       slot end the detector keeps a band of consecutive 16-sample
       windows within the margin of the band's least, the least
       longest-window energy of the words whose windows lie in a band of
       17 windows, and the largest 16-sample window of the interval. Two
       cycles after the interval's last word at the word stage it
       compares that largest window with the threshold of the least
       floor and writes the floor.
   * - replay unit
     - The marker queue holds 16 bursts, with 4-bit pointers and a
       5-bit count.
   * - register file
     - REVISION reads 0x00000104.

Layout
~~~~~~

The 3.4 sources are synthesized with the grade's script and laid out by
the grade's stages in 1.0's outline, pins and pin order (``make
mend-layout``), and the spare stage of 3.1 then adds the spare clusters
and balances the scan chains on the routed database. The LEF equals
3.3's below its generated first line (``make mend-pins``). The ECO stage
of 3.4 reads the constraints again after extraction, because the port
delays follow a reference clock pin whose arrival it otherwise keeps
from before extraction, and repairs hold up to 14 ps
(``flow/mend_settings.tcl``).

The 3.4 netlist has 10,844 scan flops. With the grouping of section
"Scan balance", chain 6 and the three chains that feed it hold 5,449
flops, so the longest chain has 1,363. On 3.3's grid of 10.8 um a hold
buffer of the replay region lay 10.08 um from its cluster's point, on
the side away from the cluster's AND and drive cells, which then
reached 12.11 and 11.94 um (run r31). A grid with a half diagonal of
10.4 um brings every logic cell within 9.50 um of a point and every
class within 11.7 um (11.20 um at most, class select, run r31), with 78
clusters and 1,368 cells.

The goals are 3.0's: clk_core at 800 ps and hold at FF of at least
+9 ps in both modes, with setup met at every corner.
