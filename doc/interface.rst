Kerrera-BMRX interface specification
====================================

Kerrera-BMRX (level and top module ``bmrx``) is the burst-mode receive
front end of one receive port. This document gives what is seen at its
ports and registers, fully enough to verify the block from. The
processing that produces the east-port data is defined in the plan,
sections "Detection", "Gain" and "Replay and output", and the reference
model in ``model/`` follows those sections.

Ports
-----

All ports are on the north edge except the converter and equalizer
buses. Samples are signed two's complement. A data word holds 32
samples packed as ``data[64*c + 8*k +: 8]``, where ``c`` is the
component (0 XI, 1 XQ, 2 YI, 3 YQ) and ``k`` the sample phase (0 is the
oldest sample).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.9 ps); 1.25 GHz (800 ps) at release 3.0
   * - clk_sched
     - in
     - 1
     -
     - scheduler clock, 250 MHz
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_sched_n
     - in
     - 1
     - async
     - scheduler-side reset, active low
   * - rst_apb_n
     - in
     - 1
     - async
     - APB-side reset, active low
   * - conv_data
     - in
     - 256
     - clk_core
     - converter word, 8 samples of each component
   * - conv_valid
     - in
     - 1
     - clk_core
     - converter word valid; a word with conv_valid low is taken as 32 zero samples
   * - eq_data
     - out
     - 256
     - clk_core
     - gain-corrected word, 0 when eq_valid is low
   * - eq_valid
     - out
     - 1
     - clk_core
     - high for every word of a burst, from the onset word to the end word
   * - eq_onset_phase
     - out
     - 5
     - clk_core
     - onset position in the onset word, in quarter samples (4 * phase + quarter); held for every word of the burst, 0 otherwise
   * - eq_burst_start
     - out
     - 1
     - clk_core
     - high on the onset word only
   * - eq_burst_end
     - out
     - 1
     - clk_core
     - high on the end word only
   * - eq_source_id
     - out
     - 8
     - clk_core
     - source ID of the slot; held for every word of the burst, 0 otherwise
   * - sd_data
     - in
     - 32
     - clk_sched
     - slot descriptor
   * - sd_valid
     - in
     - 1
     - clk_sched
     - descriptor valid
   * - sd_ready
     - out
     - 1
     - clk_sched
     - descriptor FIFO can take a descriptor
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - byte strobes
   * - apb_pprot
     - in
     - 3
     - pclk
     - protection type, not used by the block
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, 0 for a write or an error
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer error, valid with apb_pready
   * - scan_mode
     - in
     - 1
     -
     - test mode: scan_clk replaces every functional clock
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs, tied low in the RTL and driven by the chains after stitching

Every output is driven by a register, so no output depends combinationally
on an input.

Slot timer and input words
--------------------------

The slot timer is a 16-bit counter in the clk_core domain that counts
every cycle and wraps. rst_core_n passes through a two-flop synchronizer.
Let ``k`` be the first rising edge of clk_core at which rst_core_n is
sampled high. The timer is cleared at edge ``k+1`` and reads 0 in the
cycle between edges ``k+1`` and ``k+2``.

The input word of timer cycle ``t`` is the value on conv_data and
conv_valid in the cycle in which the timer holds ``t``, that is, the
value sampled at the rising edge that ends that cycle. Word indices in
this document and in the plan are timer cycles (taken without wrap in
the reference model).

For 256 cycles after the core leaves reset, the block clears the source
cache. Descriptors wait in the FIFO during that time, and an APB access
to the cache waits.

Slot descriptors
----------------

A descriptor is taken from sd_data in every clk_sched cycle in which
sd_valid and sd_ready are both high at the rising edge. The FIFO holds
four descriptors. sd_ready is low when the FIFO is full, and while either
the scheduler side or the core is in reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - LEN
     - slot length in units of 16 cycles; 0 means the descriptor is dropped
   * - [23:8]
     - START
     - timer value of the first word of the slot
   * - [7:0]
     - SRC
     - source ID

The slot holds the words of timer cycles ``START`` to
``END - 1``, with ``END = START + 16 * LEN``. The core keeps one current
slot and one next slot. It takes the head of the FIFO into the next slot
whenever that holder is empty and the cache clear is done. A descriptor
passes a two-flop synchronizer into the clk_core domain, so with the
holder empty and the clear done it is taken in the clk_core cycle that
begins at the second rising edge of clk_core after the clk_sched edge
that accepted it, or at the third where the two edges fall within the
synchronizer's setup window. A descriptor that waits behind a next slot
is taken in cycle ``W + 1`` of that slot, the cycle after its wake. One
that waits for the cache clear is taken in timer cycle 256, the first
cycle after the clear (a descriptor counted in FIFO_LEVEL from timer
cycle 100, with START 270, is taken in cycle 256 and wakes 6 cycles
later, in cycle 262).

The next slot wakes at its wake word

``W = max(START - WAKE_LEAD, END_prev + WAKE_GAP)``

where ``END_prev`` is the END of the last slot that woke before the
descriptor is taken (no term when none has woken since reset) and ``WAKE_GAP`` is 24
cycles. ``W`` is computed from the descriptor and the WAKE_LEAD of the
cycle in which it is taken, on word indices taken without wrap, so it
holds however long the block has been idle. When ``W`` is less than 6
cycles after the take, the slot wakes 6 cycles after the take, and that
cycle is its ``W``. An ``END_prev + WAKE_GAP`` that the timer has passed
at the take is therefore never the later term. At the wake the slot
becomes the current one, its source's cache entry is read as the seed,
and the detection interval of the slot runs from word ``W`` to word
``END - 1``. The wake gap covers the previous slot's onset decision,
its cache write-back and the seed read, so the seed of a slot always
sees the write-back of the slot before it.

A descriptor is dropped and counted in LATE_DROPS when its LEN is 0,
when its START has already been reached at the take (the timer minus
START, modulo 2^16, is below 2^15), or when its ``W`` is not before its
END. The first two are dropped in the cycle of the take, and the next
head can be taken in the cycle after it. A descriptor whose ``W`` is not
before its END is dropped 3 cycles after its take, once ``W`` is known,
and the next head can be taken 4 cycles after that take, so such a
descriptor never holds back the one behind it. START must therefore lie
at most 2^15 cycles ahead of the timer at the take. A START exactly 2^15
cycles ahead is kept, and one 2^15 + 1 cycles ahead is dropped as
already reached. The 2^15 bound,
the drops and the 6-cycle clamp are all judged from the take, so a
scheduler times its descriptors against the take cycles given above.

Registers
---------

Registers are 32 bits wide and are accessed by APB4 at word addresses.
An access outside a reset crosses into the clk_core domain and completes
after the core has performed it, so apb_pready rises at the earliest in
the fourth pclk cycle of the access phase. An access that a reset ends
with apb_pslverr (below) sees apb_pready at the earliest in the second
cycle of its access phase. Unused bits read as 0 and ignore writes.
Writes honour apb_pstrb byte by byte. apb_pprot is ignored.

An access completes with apb_pslverr high, and changes nothing, when:

- the address is not in the table below;
- it writes a read-only register (the ID, REVISION, STATUS, TIMER,
  COUNTERS, COUNTERS_RC and CACHE_RDATA registers);
- it writes REPLAY_DELAY so that D, after the byte strobes, lies
  outside D_MIN to 250 (a write without byte 0 keeps D and is never
  refused for its data);
- it starts while rst_core_n is asserted or before the pclk-side
  synchronizer of rst_core_n has released, or it is in progress when
  rst_core_n falls and has not completed by the moment given below.

An access that is in progress when rst_core_n or rst_apb_n falls
completes normally only if the pclk half of the crossing captures its
acknowledge no later than the rising edge of pclk at which the
pclk-side synchronizer of that reset asserts, the second edge at which
the pin is sampled low. The core half never signals a reset through the
acknowledge. It changes its response only at the acknowledge of an
access that it performed, or after the pclk half is in reset, so an
acknowledge that the pclk half captures always carries the result of
the access it answers, and an access whose request the core has not
performed never completes normally.

From the next pclk edge on the access can no longer complete normally.
With rst_core_n it ends with apb_pslverr at that edge. With rst_apb_n
it is abandoned, and apb_pready stays low until the pclk-side
synchronizer releases (section "Resets"). An access phase that the
master still holds then ends with apb_pslverr at the next edge, since it
has no request of its own. When both resets fall, the one whose pclk-side
synchronizer asserts first decides the outcome, and rst_apb_n decides
when both assert at the same edge. An access that does not complete
normally may or may not have been performed, depending on whether its
request had reached the core before the reset did. Software repeats
such an access after the reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
     - Release
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x424D5258
     - block identifier
     - 1.0
   * - 0x004
     - REPLAY_DELAY
     - RW
     - [7:0] D, [23:16] D_ACTIVE (RO)
     - D = 128
     - replay delay D in cycles, D_MIN to 250; D_ACTIVE is the delay in use
     - 1.0
   * - 0x008
     - WAKE_LEAD
     - RW
     - [7:0]
     - 48
     - cycles between the wake and the slot start
     - 1.0
   * - 0x00C
     - DET_CFG
     - RW
     - [3:0] THR_SHIFT, [6:4] FLOOR_MARGIN, [15:8] QUIET
     - 2, 2, 4
     - threshold shift, floor margin and quiet time in words (0: the burst ends only at the slot end)
     - 1.0
   * - 0x010
     - FLOOR
     - RW
     - [23:0]
     - 0x000400
     - noise floor as the energy of 16 samples; a write sets it, and a read gives the register, which the detector replaces at a slot start or end, while each slot uses the value latched at its wake
     - 1.0
   * - 0x014
     - GAIN_TARGET
     - RW
     - [19:0]
     - 0x20000
     - target power of one corrected output word (sum of its 32 squared samples)
     - 1.0
   * - 0x018
     - LOOP_CFG
     - RW
     - [2:0] SETTLE, [6:4] DEADBAND, [7] CACHE_HOLD, [15:8] DEFAULT_GAIN
     - 2, 2, 0, 0x68
     - steps before the onset code is fixed, deadband shift, 1 keeps slot ends from writing the cache, gain code for an invalid cache entry
     - 1.0, [7] 3.2
   * - 0x01C
     - REVISION
     - RO
     - [15:8] MAJOR, [7:0] MINOR
     - 0x00000104
     - function of the block, 1.4 at release 3.4, 1.3 at 3.3 (0x00000103), 1.2 at 3.2 (0x00000102) and 1.1 at 1.1 to 3.1 (0x00000101); at 1.0 this address is not in the table
     - 1.1
   * - 0x020
     - STATUS
     - RO
     - [0] SLOT_ACTIVE, [1] NEXT_VALID, [2] BURST_IN_FLIGHT, [3] CACHE_CLEARING, [6:4] FIFO_LEVEL
     - 0
     - state of the schedule and data path (table below)
     - 1.0
   * - 0x024
     - TIMER
     - RO
     - [15:0]
     - 0
     - slot timer, sampled when the core performs the read
     - 1.0
   * - 0x028
     - COUNTERS
     - RO
     - [15:0] BURSTS, [23:16] LATE_DROPS, [31:24] MISSED
     - 0
     - bursts detected, descriptors dropped, slots that ended without an onset; each saturates
     - 1.0
   * - 0x02C
     - COUNTERS_RC
     - RO
     - as COUNTERS
     - 0
     - the three counters, cleared by the read (section "Counters")
     - 1.1
   * - 0x030
     - CACHE_ADDR
     - RW
     - [7:0]
     - 0
     - source ID of the cache entry for CACHE_CMD
     - 1.0
   * - 0x034
     - CACHE_WDATA_LO
     - RW
     - [31:0]
     - 0
     - bits [31:0] of the entry to be written
     - 1.0
   * - 0x038
     - CACHE_WDATA_HI
     - RW
     - [31:0]
     - 0
     - bits [63:32] of the entry to be written
     - 1.0
   * - 0x03C
     - CACHE_CMD
     - WO, reads 0
     - [1:0]
     - 0
     - 1 reads the entry at CACHE_ADDR into CACHE_RDATA, 2 writes {CACHE_WDATA_HI, CACHE_WDATA_LO} to it (all 64 bits as written, reserved bits included), 0 and 3 do nothing
     - 1.0
   * - 0x040
     - CACHE_RDATA_LO
     - RO
     - [31:0]
     - 0
     - bits [31:0] of the last entry read
     - 1.0
   * - 0x044
     - CACHE_RDATA_HI
     - RO
     - [31:0]
     - 0
     - bits [63:32] of the last entry read
     - 1.0

D_MIN is 104 with four detector windows (``88 + Lmax / 8``, see the plan,
section "Replay and output"). A new D is accepted at once and read back
from D. The block acts on the onset decision of a burst (plan, section
"Onset decision") in timer cycle ``n_D + 11``, its decision cycle, or in
``n_D + 10`` when ``n_D`` equals END and ``n_D + 9`` when ``n_D`` lies
after END. A burst leaves with the D_ACTIVE of its decision cycle, and
D_ACTIVE keeps that value from the decision cycle to cycle
``n_end + D_ACTIVE + 5``, three cycles after the end word is read in
cycle ``n_end + 2 + D_ACTIVE`` (plan, section "Pipeline"). This is the
hold of the burst. A new D appears in D_ACTIVE two cycles after the core
performs the write, or three when no slot or burst keeps the replay
region clocked. When that cycle lies within a hold, later than the
burst's decision cycle, the new D waits and appears in the cycle after
the hold ends, cycle ``n_end + D_ACTIVE + 6``. A burst whose decision
cycle falls within an earlier burst's hold prolongs the wait to the end
of its own hold, so a waiting D appears only after the last burst of
such a chain.
A write that the core performs at least two cycles before a decision
cycle therefore sets the delay of that burst unless the write meets the
hold of an earlier burst. No word of a burst is skipped or sent
twice.

A STATUS read returns each field as it is in the cycle in which the core
performs the read:

.. list-table::
   :header-rows: 1

   * - Field
     - Value in timer cycle ``t``
   * - SLOT_ACTIVE
     - 1 for ``W <= t <= END - 1`` of a slot
   * - NEXT_VALID
     - 1 from the cycle after a take to the wake ``W`` of that slot; for a
       descriptor dropped for its ``W``, from the cycle after the take to
       3 cycles after it
   * - BURST_IN_FLIGHT
     - 1 from the cycle after a burst's decision cycle to cycle
       ``n_end + D_ACTIVE + 7``, in which its end word is on the east port
   * - CACHE_CLEARING
     - 1 for ``0 <= t <= 255`` after a core reset
   * - FIFO_LEVEL
     - descriptors in the FIFO as the core sees them, each counted from
       the cycle that begins at the second rising edge of clk_core after
       the clk_sched edge that accepted it, or at the third where the two
       edges fall within the synchronizer's setup window, to the cycle of
       its take

An APB write to a configuration register takes effect in the cycle after
the core performs it. A slot latches the values that DET_CFG, FLOOR and
LOOP_CFG hold in cycle ``W - 1``, so a write that the core performs by
cycle ``W - 2`` reaches it, and a later one takes effect at the next
wake. CACHE_HOLD (LOOP_CFG[7]) is not latched. It is read in the cycle
in which the write-back would be served (section "Cache entry"), so a
write of it after the wake still acts on that slot's write-back.
WAKE_LEAD is read when a descriptor is taken. FLOOR is also written by
the detector, in cycle ``START + 7`` of a slot whose lead measured the
floor and in cycle ``END + 11`` of a slot whose interval measured it
(plan, section "Noise floor"). A read from cycle ``START + 8`` or
``END + 12`` on returns the measured value, while the slot still uses
the one latched at its wake. Section "Where requests meet" gives the
order of each update and an APB write. GAIN_TARGET is read by the gain loop for each
interval, in the timer cycle that is 8 cycles after the interval's last
word.

A CACHE_CMD access completes after the cache operation is done, so a
CACHE_CMD read followed by reads of CACHE_RDATA gives the entry.

The Release column gives the release in which a register first appears.
A 1.0 block answers the addresses of the 1.1 registers with PSLVERR, as
it answers any address outside its table, so software tells the two
releases apart by one read of REVISION: PSLVERR at 1.0, 0x00000101 at
1.1. Every other register behaves at 1.1 exactly as at 1.0.
Release 2.0 is the 1.1 function in a smaller outline, with the same
registers, latencies and D_MIN, so it also reads 0x00000101 and software
treats it as 1.1. Release 3.0 is the 1.1 function with clk_core at 1.25
GHz (800 ps). It has the registers, latencies (LAT 7 cycles) and D_MIN
(104) of 1.1, cycle for cycle, and reads 0x00000101 too. Every time that
this document gives in core cycles stays the same number of cycles at
3.0 and is 10% shorter in ns. Release 3.1 is 3.0 with spare cells and
reads 0x00000101. Release 3.2 (function 1.2) adds CACHE_HOLD and reads
0x00000102. With CACHE_HOLD at 0 every port and register of 3.2 behaves
exactly as at 3.1, cycle for cycle, apart from the REVISION read. At
1.0 to 3.1 bit 7 of LOOP_CFG reads 0 and ignores writes. Release 3.3 is
function 1.3 and reads 0x00000103. Release 3.4 is function 1.4 and reads
0x00000104. It measures the floor by the rule of the plan's section
"Noise floor", which adds the measurement at the slot end, and its
marker queue holds 16 bursts. Every other port and register behaves as
at 3.3.

Counters
--------

COUNTERS and COUNTERS_RC give the same three fields. BURSTS counts
onset decisions, LATE_DROPS counts dropped descriptors (section "Slot
descriptors") and MISSED counts slots that ended without an onset.
BURSTS counts in the decision cycle of the burst (section "Registers"),
MISSED in timer cycle ``END + 8`` of the slot, and LATE_DROPS in the
cycle after the take of a descriptor dropped at its take, or 4 cycles
after the take of one dropped for its ``W``. Each
field counts at most one event in a core cycle, stops at its maximum
(0xFFFF, 0xFF and 0xFF) and is cleared by a core reset. A read of either
register returns the fields as they are at the start of the core cycle
that performs the read, so an event in that cycle is not in the returned
value. A COUNTERS read changes nothing.

A COUNTERS_RC read (1.1) clears the three fields in the core cycle that
performs it, and a field whose event falls in that same cycle is left at
1. No event is therefore lost or counted twice. A saturated field
returns its maximum and is cleared like any other. Below saturation,
the values returned by every COUNTERS_RC read that completed without
PSLVERR, plus a final COUNTERS read, add up for each field exactly to the
events since the core reset, provided that no COUNTERS_RC read in
between ended with PSLVERR or was abandoned.

A COUNTERS_RC read is performed, and clears the fields, once its request
has reached the core. A read that a reset then ends has cleared them
although its values are not returned. The outcome with each reset
asserted while a COUNTERS_RC read is in progress is:

.. list-table::
   :header-rows: 1

   * - Reset
     - Fields afterwards
     - How the read ends
     - Counts lost
   * - rst_core_n alone, or with rst_sched_n
     - 0 after the release, as after any core reset
     - normally, with the values it cleared, if the pclk half captured
       the acknowledge by the edge given in section "Registers",
       otherwise with PSLVERR
     - every count since the last clear, by the core reset
   * - rst_apb_n alone
     - cleared in the performing cycle if the request reached the core
       before the reset did, otherwise unchanged; events after that
       cycle are counted
     - normally, with the values it cleared, if the pclk half captured
       the acknowledge by the edge given in section "Registers",
       otherwise abandoned, whether or not the read was performed
     - if it was performed and abandoned, the counts up to the performing
       cycle
   * - rst_core_n and rst_apb_n
     - 0 after the release, as after any core reset
     - as with the reset whose pclk-side synchronizer asserts first, and
       as with rst_apb_n alone when both assert at the same edge
     - every count since the last clear, by the core reset
   * - rst_sched_n alone
     - cleared by the read as without a reset; LATE_DROPS counts no
       drop for the descriptors that the reset removes from the FIFO
     - normally, with the values it cleared
     - none

A read that completes without PSLVERR has always returned what it
cleared. Software that sees PSLVERR or no completion on a COUNTERS_RC
read after a reset of the APB crossing takes that interval's counts as
unknown and reads COUNTERS_RC again to start the next interval.

Cache entry
-----------

The cache holds one 64-bit entry for each of the 256 source IDs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - GAIN
     - gain code of the last burst: exponent [7:4], mantissa [3:0]
   * - [23:8]
     - POWER
     - received power R of the last burst, mean power per sample
   * - [28:24]
     - PHASE
     - onset phase of the last burst
   * - [32]
     - VALID
     - the entry holds a burst's result
   * - others
     - reserved
     - 0 wherever the clear or a slot end writes the entry; CACHE_CMD
       command 2 stores them as written

Every entry reads 0 after the clear that follows a core reset. At the
end of a slot with a burst the block writes the entry with VALID set
(the write-back). At the end of a slot without an onset it writes the
whole entry as 0.

With CACHE_HOLD (LOOP_CFG[7], release 3.2) at 1 no slot end writes the
cache, so every entry keeps what the clear and CACHE_CMD wrote into it.
The bit is read in the cycle in which the write-back would be served, not
at the wake, and a write of it takes effect in the cycle after the core
performs it. The seed read at each wake, MISSED, BURSTS and LATE_DROPS
behave as with the bit at 0, since the slot end still reaches the
counters. Software sets the bit to keep calibrated entries while it
characterizes the link and clears it to let slot ends write again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB cache write and a write-back to the same source
     - The cache port serves the cache clear first, then the write-back or
       clear of a slot, then a seed read, then APB. In the same cycle the
       write-back is done first and the APB write second, so the APB
       entry remains. Otherwise the later write remains.
   * - APB cache read and a write-back to the same source
     - The read returns the entry as it is when the port serves it, after
       a write-back that is requested in the same cycle.
   * - A write-back while CACHE_HOLD is 1
     - Nothing is written, and in that cycle the port serves a seed read
       or an APB cache access as if no write-back were requested.
   * - APB cache access and a seed read of the same source
     - The seed read is served first. An APB write served before the seed
       read is seen by the seed.
   * - Seed read and the previous slot's write-back to the same source
     - The seed sees the write-back, because the wake gap orders them.
   * - Two slots of one source closer than D plus the wake lead
     - The second slot's seed is the first slot's write-back. The bursts
       leave the buffer each with its own codes (plan, section "Gain").
   * - APB write of a configuration register during a slot
     - Taken at the next wake, except GAIN_TARGET, which the next loop
       step uses, and CACHE_HOLD, which the slot's write-back uses.
   * - APB write of FLOOR and the detector's update at a slot start or end
     - The update is made in cycle ``START + 7`` of a slot whose lead
       measured the floor, or in cycle ``END + 11`` of a slot whose
       interval measured it. A write that the core performs before that
       cycle is replaced by the measured value, and a write performed in
       that cycle or later remains.
   * - APB write of D during a burst
     - Accepted and read back at once. D_ACTIVE takes it after the hold
       of the burst (section "Registers").
   * - Descriptor FIFO full
     - sd_ready is low; the scheduler holds the descriptor.
   * - Descriptor FIFO empty at a slot end
     - No next slot; the detect and replay regions close once their
       pipelines have drained and no burst is in the buffer.
   * - A descriptor that arrives late
     - Dropped and counted in LATE_DROPS.

Resets
------

Each reset input is sampled by a two-flop synchronizer in every clock
domain that it reaches, and every register is reset synchronously from
that synchronizer. A reset input is therefore seen in all of its domains
on both edges through registers, and no register changes asynchronously
in a domain that keeps running. The synchronizers are not bypassed in
scan_mode: their flops are on the scan chains like every other flop, so
the test controls every reset through the chains, and a reset input
reaches nothing but the first stage of its synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains reached
     - Effect
     - Minimum length
   * - rst_core_n
     - clk_core, clk_sched, pclk
     - All core logic, with the descriptor FIFO (both halves) and the APB
       crossing (both halves). Queued descriptors, the current and the
       next slot and every burst in flight are dropped. Registers return
       to their reset values, the timer restarts at 0 and the cache is
       cleared after the release. sd_ready is low from the clk_sched edge
       after the one at which the clk_sched-side synchronizer asserts
       until the edge after the one at which it releases, and every
       descriptor accepted from the fall of the pin up to that first edge
       is dropped with the queue. APB accesses end as section "Registers"
       gives.
     - 40 ns
   * - rst_sched_n
     - clk_sched, clk_core
     - The descriptor FIFO (both halves). Queued descriptors are dropped.
       The current and the next slot are kept. sd_ready is low from the
       clk_sched edge after the one at which the clk_sched-side
       synchronizer asserts until the edge after the one at which it
       releases. A descriptor accepted from the fall of the pin up to
       that first edge is dropped with the queue, unless the clk_sched
       edge that accepted it came before the first clk_core edge that
       samples the pin low. Such a descriptor reaches the core in the
       cycle in which the clk_core-side synchronizer asserts, and is
       taken in that cycle if the next slot holder is empty.
     - 16 ns
   * - rst_apb_n
     - pclk, clk_core
     - The APB crossing (both halves). An access in progress is
       abandoned unless the pclk half has captured its acknowledge
       (section "Registers"). apb_pready and apb_pslverr are low from
       the pclk edge after the one at which the pclk-side synchronizer
       asserts until the edge after the one at which it releases. Core
       registers keep their values.
     - 40 ns

A minimum length is three periods of the slowest clock that the reset
reaches, rounded up, so that every synchronizer samples it on at least
two edges and both halves of each crossing are in reset together for at
least two cycles of each clock. Every regional clock gate is held open
while the core is in reset, so every gated register takes the
synchronous reset.

After a release, an APB access is accepted from the first pclk cycle
in which the pclk-side synchronizers have released, and sd_ready rises
one clk_sched cycle after the clk_sched-side synchronizers have
released.
