Integration notes
=================

bmrx is delivered to the DSP's top-level integration as a hardened,
flat block with the views below. The DSP places eight copies of it, one
for each port. ``make views`` builds the views from the routed layout
(``build/pnr/7_eco``) into ``build/views``, and ``make views-commit``
copies the LEF, Liberty and SDC views into ``views/``, where the
sign-off command's rebuilt check compares them with the ones just built.
The GDS, netlist, SPEF and clock report of 1.0 and 1.1 are built only,
never committed. The figures in these notes are from the release run
r11 (release 1.0, commit e27f2cd, the routed layout of commit 6274a7c
rebuilt from a clean checkout) and the project's own checks on the same
layout, except where a release section names another run.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 (plan, section "ECO 1 and release
1.1"): two read-only registers in the register file, REVISION at 0x01C
(reads 0x00000101) and COUNTERS_RC at 0x02C (the three counters, cleared
by the read), as the interface specification states in its register
table (column Release) and in its section "Counters". A 1.0 block
answers both addresses with PSLVERR, so software tells the releases apart
by one read of REVISION. Every other register behaves as at 1.0.

For the top nothing changes at the pins, in the LEF abstract or in the
outline: the sign-off of 1.1 holds ports, pins, pin order, outline,
clock tree and placement equal to the routed 1.0 database (frozen, 0
changes), the 1.1 LEF equals the 1.0 LEF but for its note line, and no
flop is added, so the scan chains keep their lengths, order and
polarity. Supply feed, orientations, resets and scan are as described
below. The mean clock arrivals move by at most 0.05 ps (run r12 against
r11), so the latencies below stand for 1.1.

The views of 1.1 are built from the ECO database by ``make eco1-views``
into ``build/eco1/views``, with the same files and corners as the table
below (GDS, scan-inserted netlist, SPEF, SDC func and shift, LEF, Liberty
func SS/TT/FF and shift SS/FF, clock report). ``make
eco1-views-commit`` copies the LEF, Liberty and SDC views into
``views/1.1``, which the sign-off configuration of 1.1 (bmrx_eco1)
compares with the ones it rebuilds; ``views/`` keeps the 1.0 views,
which the 1.0 configuration compares. The Liberty models of 1.1 have the
same pins and timing groups as 1.0's, with arc values moved by the
rerouted nets. In the 1.1 SDC the pclk budget's reference register is
``u_apb/held_wdata[29]`` instead of ``u_apb/held_wdata[25]``: the pclk
sinks lie within 0.5 ps of their mean, and the choice of the nearest
moved with the new loads.

The block's own hold margin at FF is +9.659 ps (+9.7 ps) in both modes
at 1.1, the same path as at 1.0 (the detector history's scan hop),
from the sign-off run r12 of the ECO layout and the release run of 1.1
(run record r13); it is the figure that covers faster wires at the top
(see below). Setup at SS is +24.7 ps in func, as at 1.0.

Release 3.0
-----------

Release 3.0 is the 1.1 function at clk_core 1.25 GHz (800 ps), for a
derivative of the DSP with 10 GSa/s converters (plan, section "Faster
grade and release 3.0"). It is a third hard macro with 1.0's outline,
LEF, pins and pin order, so a top floorplanned for 1.0 or 1.1 places it
in the same spot and needs only the new timing views. The figures below
are from the sign-off of bmrx_fast in run r21 and the release run r22.

What 3.0 keeps
~~~~~~~~~~~~~~

The die (169.776 x 108.000 um), the LEF abstract (``views/3.0/bmrx.lef``
equals ``views/bmrx.lef`` but for its note line), the pin positions and
order, the supply pins and feed of section Supply, the orientations and
placement grid of section Outline and pins, the resets, and the eight
scan chains with their ports, clock domains, lengths and polarity are
those of 1.0. The sign-off of 3.0 holds ports, pins, pin order and
outline equal to the routed 1.0 database (frozen, 0 changes). The
function, the register map, every latency (LAT 7 cycles), D_MIN and
REVISION (reads 0x00000101) are those of 1.1, as the interface
specification states, so software treats a 3.0 block as a 1.1 block.
The netlist, the placement, the clock trees and the order of the flops
along each scan chain are new, so test patterns come from the 3.0
scan-inserted netlist.

What the top must do again
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top runs clk_core at 800 ps and times 3.0 with its own Liberty
models (``views/3.0``, func at SS, TT and FF, shift at SS and FF) and
SDC. The block's setup margin at SS is the specification's clk_core
uncertainty of 26.7 ps, which is 3.3% of 800 ps (2.7 ps more than 3%),
plus the slack of +17.4 ps that sign-off measured inside the block.
clk_sched, pclk and scan_clk keep their periods.

.. list-table:: Mean clock arrival at the registers of 3.0 (ps), run r21
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - SS at 1.0
   * - clk_core
     - func
     - 261.5
     - 191.7
     - 152.9
     - 265.3
   * - clk_sched
     - func
     - 256.9
     - 185.3
     - 144.1
     - 255.6
   * - pclk
     - func
     - 286.7
     - 209.1
     - 163.4
     - 287.4
   * - scan_clk
     - shift
     - 290.7
     - 213.0
     - 169.6
     - 294.8

The clock report of 3.0 (``views/3.0/bmrx_clock_report.txt``) gives the
latencies at SS with the 5% OCV derate. clk_core reaches the tap point
of its trunk at 67.0 ps late and 54.1 ps early, and the four regional
gates at 67.6 to 68.0 ps late.

.. list-table:: Latency by clock and region of 3.0 at SS with OCV (ps)
   :header-rows: 1

   * - Clock
     - Region
     - Sinks
     - Earliest early
     - Earliest late
     - Latest late
     - Latest late at 1.0
   * - clk_core
     - detect
     - 6,901
     - 229.7
     - 279.9
     - 286.8
     - 290.7
   * - clk_core
     - replay (with the eight replay macros)
     - 575
     - 233.6
     - 279.6
     - 296.2
     - 299.1
   * - clk_core
     - gain
     - 1,554
     - 249.1
     - 296.5
     - 300.8
     - 307.5
   * - clk_core
     - output
     - 272
     - 244.7
     - 288.2
     - 289.9
     - 297.2
   * - clk_core
     - ungated (with the cache macro)
     - 658
     - 242.1
     - 285.2
     - 293.5
     - 296.6
   * - clk_sched
     - all
     - 145
     - 238.3
     - 274.2
     - 275.7
     - 274.2
   * - pclk
     - all
     - 90
     - 266.7
     - 305.6
     - 306.9
     - 307.5

Over the whole clk_core domain the insertion delay is at most 300.8 ps
(limit 350) and the skew 71.0 ps (limit 80), and the worst gate enable
keeps +106.7 ps (u_cg_replay).

The port budgets keep their values in ns (section Port timing), so the
block's part of each clk_core port path shrinks by the 88.9 ps that the
period loses: the converter's 320 ps input delay leaves about 453 ps
after the uncertainty, and the equalizer's 400 ps output delay about
373 ps. The reference registers were chosen again on the new tree:

.. list-table:: Reference registers of the port budgets of 3.0
   :header-rows: 1

   * - Clock
     - Budget
     - Reference register
   * - clk_core
     - 320 ps in, 400 ps out
     - ``u_back/u_replay/read_data[109]``
   * - clk_sched
     - 1.8 ns each way
     - ``u_fifo/entries[2][1]``
   * - pclk
     - 4.5 ns each way
     - ``u_apb/held_word[2]``
   * - scan_clk (shift)
     - 3.0 ns each way
     - ``u_back/u_replay/read_data[163]``

The resets and the crossings between clk_core and the other clocks are
bounded to one core period, now 800 ps.

.. list-table:: Worst slack of 3.0 against 1.1
   :header-rows: 1

   * - Check
     - 1.1 at 888.9 ps (run r12)
     - 3.0 at 800 ps (run r21)
   * - setup at SS, func
     - +24.7 ps
     - +17.4 ps
   * - setup at SS, shift
     - +5,175 ps
     - +5,247.8 ps
   * - hold at FF, func and shift
     - +9.659 ps
     - +11.003 ps

Hold at FF is +11.0 ps in both modes, above the +9 ps that the top was
told at 1.1. The kit has one RC corner, so as before this margin is
what covers faster wires at the top (section Views).

Power and supply of 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The block draws 91.5 mW on the sign-off workload at 800 ps (1.0: 82.5
mW at 888.9 ps), with the macros' power scaled by 1.25/1.125 in the
grade's own limits (3.34 mW for each register file, 1.12 mW for the
cache). Fed at the bumps of section Supply, the static drop is 1.63% on
VDD and 2.82% on VSS, under the specification's 3% per rail but with
less room than at 1.0 (1.94% and 1.92%). The worst VSS spot is in the
replay read registers at (88.7, 36.7) um. A top that feeds 3.0 with
fewer bumps than section Supply gives is not covered by this figure.

Views of 3.0
~~~~~~~~~~~~

``make fast-views`` builds the views of 3.0 from the grade's layout
(``build/fast/pnr/7_eco``) into ``build/fast/views``, with the files and
corners of section Views. ``make fast-views-commit`` copies the LEF,
Liberty and SDC views and the clock report into ``views/3.0``, which
bmrx_fast compares with the ones it rebuilds. The GDS, scan-inserted
netlist and SPEF are built there and never committed. The SDC views time
clk_core at 800 ps.

Release 3.1
-----------

Release 3.1 is the production base of the 1.25 GHz grade: the 3.0 layout
with 69 clusters of spare cells and eight balanced scan chains, made by
an ECO on the routed 3.0 database (plan, section "Production base of the
grade: release 3.1"). A top that takes 3.0 takes 3.1 in the same spot
with the timing views of ``views/3.1``. The figures below are from the
sign-off of bmrx_spare and the project's own checks in run r23.

What 3.1 keeps
~~~~~~~~~~~~~~

Function, register map, latencies, D_MIN and REVISION (reads
0x00000101) are 3.0's, and so are the sources and the netlist's logic.
The die, the LEF abstract (``views/3.1/bmrx.lef`` equals
``views/3.0/bmrx.lef`` but for its note line), the pins, their order, the
supply pins and feed, the clock trees and every 3.0 cell's place are
3.0's: the sign-off of 3.1 holds ports, pins, pin order, outline,
placement and clock tree equal to the routed 3.0 database, with only the
spare flops' tied clock pins excepted. clk_core runs at 800 ps with the
port budgets of 3.0 in ns. The reference registers of the budgets were
chosen again, since the mean arrivals moved by fractions of a
picosecond: ``u_back/u_replay/read_data[175]`` for clk_core,
``u_rst_core_sched/stage1`` for clk_sched, ``u_apb/held_wdata[1]`` for
pclk and ``u_back/u_replay/read_data[224]`` for scan_clk, so the top
uses the 3.1 SDC.

Scan chains of 3.1
~~~~~~~~~~~~~~~~~~

Each clk_core chain gave one middle segment to the clk_sched chain
(chains 0, 1 and 3) or to the pclk chain (chains 2, 4 and 5). Every
chain keeps its ports and its first and last flop, so each scan_in and
scan_out keeps its clock and its budget in func. A pattern now takes
1,279 shift cycles instead of 1,658.

.. list-table:: Chains of 3.1
   :header-rows: 1

   * - Chain
     - Clock domains
     - Flops
     - Pattern
     - At 3.0
   * - 0, 1, 3
     - clk_core
     - 1,279
     - inverted
     - 1,657, inverted
   * - 2
     - clk_core
     - 1,266
     - true
     - 1,658, true
   * - 4, 5
     - clk_core
     - 1,266
     - true
     - 1,657, inverted
   * - 6
     - clk_sched, with segments of chains 0, 1 and 3 (clk_core)
     - 1,279
     - inverted
     - 145, inverted
   * - 7
     - pclk, with segments of chains 2, 4 and 5 (clk_core)
     - 1,264
     - true
     - 90, true

Chains 6 and 7 pass between clock trees four times. In shift every tree
runs on scan_clk through its clock mux, so each crossing is a hold-timed
path. No lock-up latch was needed: each link is a buffered wire of 67 to
108 um, and the sign-off SPEF gives each crossing its hold at FF in shift:

.. list-table:: Crossings between clock trees, hold at FF in shift (run r23)
   :header-rows: 1

   * - Chain
     - From
     - To
     - Hold
   * - 6
     - ``u_fifo/write_gray[0]`` (clk_sched)
     - ``u_front/u_detector/u_energy/history[1173]`` (clk_core)
     - +35.9 ps
   * - 6
     - ``u_front/u_detector/u_energy/history[2575]`` (clk_core)
     - ``u_fifo/write_gray[1]`` (clk_sched)
     - +81.1 ps
   * - 7
     - ``u_apb/held_word[9]`` (pclk)
     - ``u_front/u_detector/u_energy/prefix[162]`` (clk_core)
     - +72.1 ps
   * - 7
     - ``u_back/u_codeq/keys[28][5]`` (clk_core)
     - ``u_apb/held_strb[3]`` (pclk)
     - +102.3 ps

The order of the flops along every chain is that of the 3.1 routed
netlist (``build/spare/views/bmrx.v``), from which test patterns must be
generated; the chain report of ``make spare-scan``
(``build/spare/dft/scan_chains.rpt``) lists the crossings, and its JSON
the order.

Figures of 3.1
~~~~~~~~~~~~~~

.. list-table:: Sign-off of 3.1 (run r23) against 3.0 (run r22)
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - setup at SS / TT / FF, func
     - +17.4 / +155.3 / +212.4 ps
     - +17.4 / +150.0 / +208.5 ps
   * - setup at SS, shift
     - +5,247.8 ps
     - +5,247.4 ps
   * - hold at FF, func and shift
     - +11.003 ps
     - +11.103 ps
   * - mean clk_core arrival at SS / TT / FF
     - 261.5 / 191.7 / 152.9 ps
     - 261.6 / 191.8 / 153.0 ps
   * - static drop, VDD / VSS
     - 1.63% / 2.82%
     - 1.63% / 2.56%
   * - power on the workload
     - 91.5 mW
     - 91.5 mW

The latencies by clock and region of section Release 3.0 hold for 3.1
within 0.1 ps (``views/3.1/bmrx_clock_report.txt``), and the worst gate
enable keeps +106.2 ps. The top's setup margin at SS is the
specification's clk_core uncertainty with the block's +17.4 ps, and its
hold margin at FF +11.1 ps in both modes, as at 3.0.

Spare cells
~~~~~~~~~~~

``views/3.1/bmrx_spares.csv`` lists the 1,056 spares with cell, place,
orientation, region and cluster; it is generated from the routed DEF by
``scripts/spare_list.py``. Each cluster ``cNN`` also has a tie-high and
a tie-low cell driving the nets ``spare_cNN_hi`` and ``spare_cNN_lo``.
The inputs of the NAND2 and AND2 spares are on the high net and every
other spare input on the low net, including the clock, scan enable,
scan input and D of the spare flops. Outputs are open. The spares are
locked in place.

A metal-only ECO uses a spare by lifting its inputs from the tie nets
onto the nets of the fix and connecting its output. A spare flop's
clock goes to the nearest leaf net of its region's tree in the domain
that the fix needs (clk_core in the detect, gain, replay and output
regions, any of the three in the control band), its scan enable to
``scan_en``, and the flop joins a chain: its SI takes the scan path
of the flop before it and its QN drives the old successor's SI. The
project's scan and floorplan checks exempt a spare flop only while its
clock, scan enable and scan input pins are tied, so a used spare that
is left off every chain fails both.

Release 3.2
-----------

Release 3.2 is function 1.2 of the 1.25 GHz grade: release 3.1 with
LOOP_CFG[7] CACHE_HOLD, which keeps slot ends from writing the source
cache, and REVISION reading 0x00000102 (interface specification,
sections "Registers" and "Cache entry"). It was made by a metal-only ECO
on the routed 3.1 database from eight of its spares (plan, section
"Metal-only ECO 2 and release 3.2"). A top that takes 3.1 takes 3.2 in
the same spot with the timing views of ``views/3.2``. The figures below
are from the sign-off of bmrx_eco2 and the project's own checks in run
r25. The release run r28 (commit 675f1be) rebuilt the 3.2 routed DEF
equal to r25's byte for byte, gave SIGNOFF PASS with ``--release`` for
bmrx_eco2 with the same figures (setup SS +17.4 ps, hold FF +11.103 ps
in func and shift, IR 1.63% VDD / 2.56% VSS, 91.5 mW, goals 9 of 9)
and for the five earlier configurations, and passed every own check of
3.2 with its bad input.

What 3.2 keeps
~~~~~~~~~~~~~~

With CACHE_HOLD at 0, every port and register behaves exactly as at
3.1, cycle for cycle, apart from the REVISION read, so software written
for 3.1 runs unchanged. Pins, their order, the LEF abstract
(``views/3.2/bmrx.lef`` equals ``views/3.1/bmrx.lef`` but for its note
line), the outline, the supply pins and feed, every cell with its place
and the fill, and the clock trees are 3.1's. The sign-off of 3.2 holds
ports, pins, pin order, outline, base layers and clock tree equal to the
routed 3.1 database, with the used spare flop as the clock tree's one
new sink. No cell was added, removed, resized or moved.

Masks
~~~~~

``make eco2-masks`` compares the 3.1 and 3.2 GDS layer by layer (run
r25). The ECO makes 12 masks again: M2 to M7 and the vias V1 to V6. Every
base layer (well, fin, gate, gate cut, active, the local interconnects,
V0, the selects and the threshold-voltage layers), M1, M8, M9 and V7,
V8 are unchanged.

.. list-table:: Layers of the 3.2 GDS that differ from 3.1's (run r25)
   :header-rows: 1

   * - Layer
     - Differing shapes
     - Layer
     - Differing shapes
   * - M2
     - 561
     - V1
     - 85
   * - M3
     - 584
     - V2
     - 226
   * - M4
     - 230
     - V3
     - 100
   * - M5
     - 97
     - V4
     - 41
   * - M6
     - 21
     - V5
     - 12
   * - M7
     - 3
     - V6
     - 2

Scan chains of 3.2
~~~~~~~~~~~~~~~~~~

The CACHE_HOLD register (``spare_c57_flop0``) joins chain 1 between
``u_regs/bursts[3]`` and ``u_regs/bursts[4]``. Its output is QN, so
chain 1 grows by one flop and one inversion. A pattern of 3.2 takes
1,280 shift cycles instead of 1,279, and a flush test built from the 3.1
chain table fails on chain 1. Test patterns must be generated from the
3.2 routed netlist (``build/eco2/views/bmrx.v``), whose chain order the
JSON of ``make eco2-scan`` gives.

.. list-table:: Chains of 3.2 (run r25)
   :header-rows: 1

   * - Chain
     - Flops
     - Pattern
     - At 3.1
   * - 0, 3, 6
     - 1,279
     - inverted
     - the same
   * - 1
     - 1,280
     - true
     - 1,279, inverted
   * - 2, 4, 5
     - 1,266
     - true
     - the same
   * - 7
     - 1,264
     - true
     - the same

The four crossings between clock trees keep their hold at FF in shift
(+35.9 ps least), and the new flop's scan path into ``bursts[4]`` has
+29.1 ps of hold at FF in shift.

Spares left
~~~~~~~~~~~

``views/3.2/bmrx_spares.csv`` lists the 1,056 spares as at 3.1 with a
column that gives the role of each of the eight used ones. The spares
of cluster c57 left unused are its AOI21, the RVT NOR2 and NAND2, the
second flop, both buffers and both hold cells. Cluster c57 holds one cell of
the AND2, AO22 and OAI21 classes and two inverters, all now used, so
the reach of those classes grew around it. The next ECO must plan with
the reach of the spares left, which the spare check reports without a
bar:

.. list-table:: Largest distance from a logic cell to the nearest unused spare (run r25)
   :header-rows: 1

   * - Class
     - 3.1
     - 3.2
   * - inverter
     - 10.72 um
     - 13.93 um
   * - AND2
     - 11.50 um
     - 13.91 um
   * - OAI
     - 11.45 um
     - 14.29 um
   * - select (AO22)
     - 11.35 um
     - 14.12 um
   * - NAND2, NOR2, AOI, register, buffer, hold cell
     - 10.90 to 11.22 um
     - the same

Figures of 3.2
~~~~~~~~~~~~~~

.. list-table:: Sign-off of 3.2 (run r25) against 3.1 (run r23)
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
   * - setup at SS / TT / FF, func
     - +17.4 / +150.0 / +208.5 ps
     - +17.4 / +150.0 / +208.5 ps
   * - setup at SS, shift
     - +5,247.4 ps
     - +5,247.4 ps
   * - hold at FF, func and shift
     - +11.103 ps
     - +11.103 ps
   * - mean clk_core arrival at SS / TT / FF
     - 261.6 / 191.8 / 153.0 ps
     - 261.6 / 191.8 / 153.0 ps
   * - static drop, VDD / VSS
     - 1.63% / 2.56%
     - 1.63% / 2.56%
   * - power on the workload
     - 91.5 mW
     - 91.5 mW
   * - cells added, removed, resized, moved
     - 1,214 added
     - 0, 0, 0, 0
   * - nets rerouted
     - 448
     - 23

The worst paths through the used spares keep +72.5 ps of setup at SS,
from the held APB word into the CACHE_HOLD register, and +29.1 ps of hold
at FF, on its scan path (``runs/r25_used_paths.txt``). The top's
setup margin at SS is the specification's clk_core uncertainty with the
block's +17.4 ps and its hold margin at FF +11.1 ps in both modes, as at
3.0 and 3.1. The 3.1 record traces the VSS figure of 2.56% to the fill
that 3.1 placed, which 3.2 keeps.

Release 3.4
-----------

Release 3.4 is function 1.4 of the 1.25 GHz grade and reads REVISION
0x00000104. It keeps every port and register of 3.3 and mends two
faults (plan, section "Release 3.4"). It is a new layout of its own
netlist in 1.0's outline, pins and pin order, with spare clusters and
balanced scan chains. A top that takes 1.0 to 3.3 takes 3.4 in the same
spot: the LEF abstract (``views/3.4/bmrx.lef``) equals 3.3's but for its
note line (``make mend-pins``), and the timing views, spare list and
clock report are in ``views/3.4``. Every layer of the GDS is new, so 3.4
needs a full mask set. Release 3.4 is signed off by run r33, ``make
signoff`` from a clean checkout of commit d34912b (README). The figures
below are from that run, the sign-off command's and the project's own
checks on its layout, whose routed DEF equals r31's and r32's.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Behaviour
     - 3.3
     - 3.4
   * - The floor after a lead with an active word
     - kept, unless the last lead with a full window was also not
       measured, so a burst in two leads in a row becomes FLOOR
     - kept at the slot start; at the slot end the least flat window of
       the interval is taken when the interval also holds a window above
       its threshold (plan, section "Noise floor")
   * - FLOOR written by the detector
     - in cycle ``START + 7``
     - in cycle ``START + 7`` after a quiet lead, or ``END + 11`` after
       the interval's judgement
   * - Slots of LEN 1 whose W is END - 1, at D of 211 or more
     - a burst's end marker is overwritten and the burst runs on
     - every burst leaves with its markers; at most 10 bursts are held at
       D of 250

A FLOOR written by software that lies far below the noise is replaced
at the end of the first slot whose interval holds 18 consecutive words
of noise and a burst above them by the floor margin, or at the first
lead without an active word. Until then each slot's interval leaves the
east port as a burst from its wake.

Scan and spares of 3.4
~~~~~~~~~~~~~~~~~~~~~~

The 10,844 scan flops are on eight chains of 1,348 to 1,363
flops, in the 3.1 grouping by clock tree; test patterns take
1,363 shift cycles and must be generated from the 3.4 routed
netlist (``build/mend/views/bmrx.v``), whose chain order the JSON of
``make mend-scan`` gives. ``views/3.4/bmrx_spares.csv`` lists the
1,212 spares of the 78 clusters, each class within 11.20 um of
every logic cell (class select, run r33).

Figures of 3.4
~~~~~~~~~~~~~~

.. list-table:: Sign-off of 3.4 (run r33) against 3.3 (run r30)
   :header-rows: 1

   * - Figure
     - 3.3
     - 3.4
   * - setup at SS / TT / FF, func
     - +16.0 / +166.7 / +214.2 ps
     - +16.4 / +139.8 / +197.6 ps
   * - setup at SS, shift
     - +5,163.1 ps
     - +5,019.0 ps
   * - hold at FF, func and shift
     - +11.043 ps
     - +13.085 ps
   * - static drop, VDD / VSS
     - 1.65% / 1.89%
     - 1.74% / 1.79%
   * - power on the workload
     - 91.9 mW
     - 92.6 mW
   * - standard-cell area
     - 7,257.1 um2
     - 7,658.2 um2

The top's setup margin at SS is the specification's clk_core uncertainty
with the block's +16.4 ps, and its hold margin at FF +13.1 ps in both
modes.

Release 3.3
-----------

Release 3.3 is function 1.3 of the 1.25 GHz grade and reads REVISION
0x00000103. It keeps every port and register of 3.2 and mends four
faults that 1.0 to 3.2 carry (plan, section "Release 3.3"). It is a new
layout of its own netlist in 1.0's outline, pins and pin order, with
spare clusters and balanced scan chains as at 3.1. A top that takes 1.0
to 3.2 takes 3.3 in the same spot: the LEF abstract
(``views/3.3/bmrx.lef``) equals 3.2's but for its note line (``make
repair-pins``), and the timing views, spare list and clock report are in
``views/3.3``. Every layer of the GDS is new, so 3.3 needs a full mask
set. The figures below are from the sign-off of bmrx_repair and the
project's own checks in run r30.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Behaviour
     - 1.0 to 3.2
     - 3.3
   * - Wake after an idle of 2^15 cycles or more since the last slot's END
     - at the take, late, or the slot is dropped
     - at ``W`` as the rule gives
   * - A descriptor whose ``W`` is not before its END
     - held in the next slot until its ``W``, then dropped; the one
       behind it is taken then
     - dropped 3 cycles after its take, LATE_DROPS counting 4 cycles
       after it, and the next head taken 4 cycles after the take
   * - A lead without converter data
     - measures FLOOR as 0
     - keeps FLOOR
   * - The floor after a lead with an active word
     - kept, also when every later lead is active
     - kept, unless the last lead with a full window was also not
       measured
   * - A reset while an APB acknowledge is on its way
     - the read can complete without PSLVERR with wrong data
     - completes normally with its own result, or ends as the
       interface specification, section "Registers", gives

A FLOOR written by software that lies far below the noise is replaced
by the noise at the second lead with a full window of converter data at
the latest. The interface specification gives the take cycles, the
counters' cycles and the span of each STATUS field for checks from the
ports.

Scan and spares of 3.3
~~~~~~~~~~~~~~~~~~~~~~

The 10,245 scan flops are on eight chains of 1,274 to 1,288 flops, in the
3.1 grouping by clock tree, with 14 links between segments; test
patterns take 1,288 shift cycles and must be generated from the 3.3
routed netlist (``build/repair/views/bmrx.v``), whose chain order the
JSON of ``make repair-scan`` gives. ``views/3.3/bmrx_spares.csv`` lists
the 1,094 spares of the 71 clusters (135 flops), each class within
11.65 um of every logic cell (class drive, run r30).

Figures of 3.3
~~~~~~~~~~~~~~

.. list-table:: Sign-off of 3.3 (run r30) against 3.2 (run r25)
   :header-rows: 1

   * - Figure
     - 3.2
     - 3.3
   * - setup at SS / TT / FF, func
     - +17.4 / +150.0 / +208.5 ps
     - +16.0 / +166.7 / +214.2 ps
   * - setup at SS, shift
     - +5,247.4 ps
     - +5,163.1 ps
   * - hold at FF, func and shift
     - +11.103 ps
     - +11.043 ps
   * - mean clk_core arrival at SS / TT / FF
     - 261.6 / 191.8 / 153.0 ps
     - 263.7 / 193.8 / 154.9 ps
   * - static drop, VDD / VSS
     - 1.63% / 2.56%
     - 1.65% / 1.89%
   * - power on the workload
     - 91.5 mW
     - 91.9 mW
   * - standard-cell area
     - 7,250.1 um2
     - 7,257.1 um2

The top's setup margin at SS is the specification's clk_core uncertainty
with the block's +16.0 ps, and its hold margin at FF +11.0 ps in both
modes.

Release 2.0
-----------

Release 2.0 is a second hard macro of the 1.1 function, laid out again
in a smaller outline (plan, section "Compact outline and release 2.0").
Its netlist is that of 1.1, the same patched RTL synthesized the same
way. The function, the ports, the register map, REVISION (reads
0x00000101, as at 1.1), the resets and the eight scan chains are those
of 1.1, and the pins keep their order along each edge. The sign-off of
2.0 (configuration bmrx_compact) holds ports and pin order equal to the
routed 1.1 database (0 changes). The outline, the LEF, the pin
positions, the placement and the clock tree are new. The top must
therefore treat 2.0 as a new macro and floorplan it again from the 2.0
LEF (``views/2.0/bmrx.lef``), which gives the size. A place planned for
a 1.0 or 1.1 copy does not take a 2.0 copy.

The die is 162.000 x 101.520 um (16,446 um2, against 18,336 um2 at 1.0
and 1.1) and the core 157.68 x 97.2 um, with the same 2.16 um margin.
Data flow and regions are those of 1.0: detect in the west, then the
replay macros, gain and the output strip in the east, with the control
band and the clock gates under the clock pins at the centre of the north
edge. The cache macro stands on the north edge with its pins facing
west, and a routing gap of 8.68 um is left between the last replay
column and the cache's pin edge. The floorplan document, section Compact
floorplan, derives these sizes. The figures below are from the sign-off
run r15 of bmrx_compact unless another run is named.

Pins of 2.0
~~~~~~~~~~~

Signal pins stay on M4 and M5 and the supply pins on M9, and the LEF
still blocks every layer from M1 to M9 over the whole block. Positions
are pin centres in the block's own frame (orientation R0), in um, as the
views check reports them for the 2.0 views:

.. list-table:: Pins of release 2.0
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position
     - Pitch (um)
   * - west (x = 0)
     - M4
     - conv_data[255:0], conv_valid
     - 257
     - y = 1.596 to 99.900
     - 0.384
   * - east (x = 162.000)
     - M4
     - eq_data[255:0], eq_source_id[7:0], eq_onset_phase[4:0],
       eq_burst_end, eq_burst_start, eq_valid
     - 272
     - y = 5.244 to 96.300
     - 0.336
   * - north (y = 101.520)
     - M5
     - apb_paddr, apb_penable, apb_pprot, apb_prdata, apb_pready,
       apb_psel, apb_pslverr, apb_pstrb, apb_pwdata, apb_pwrite
     - 88
     - x = 41.820 to 75.228
     - 0.384
   * - north
     - M5
     - pclk, clk_sched, clk_core, scan_clk
     - 4
     - x = 77.148, 79.068, 80.988, 82.908
     - 1.920
   * - north
     - M5
     - sd_data[31:0], sd_ready, sd_valid, rst_apb_n, rst_core_n,
       rst_sched_n, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 55
     - x = 84.828 to 105.564
     - 0.384

At 1.0 and 1.1 every edge has a pitch of 0.384 um. The east edge of 2.0
holds 272 pins, which at that pitch would need 104.1 um, more than the
97.2 um core height, so they stand 0.336 um (seven tracks) apart. Every
pin centre lies on a track of its layer with the same 12 nm offset and
48 nm pitch as at 1.0.

The orientations and the placement grid of section Outline and pins hold
for 2.0 unchanged, including the table "Placement of a copy". The die's
width and height are whole multiples of 0.432 um and 2.160 um, as at
1.0, and the tracks and cell rows stand at the same offsets in the
block's frame.

Supply feed of 2.0
~~~~~~~~~~~~~~~~~~

The M9 straps keep their width, pitch and x positions in the block's
frame, and the pads of section Supply keep theirs: VDD at x = 33.21,
87.21 and 141.21 um, VSS at x = 3.51, 57.51 and 111.51 um. The VSS pad
at x = 165.51 um lies beyond the 162.0 um die and lands on no strap, so
it is not counted. It is the west VSS pad of the next copy to the east.
A copy therefore needs six VDD and six VSS bumps (six and eight at 1.0),
which the sign-off configuration feeds at 54 VDD and 48 VSS points. The
west VSS pad overhangs the die by 4.5 um, as at 1.0.

The width is three bump pitches of 54 um, so copies placed side by side
at the die pitch all see the bump grid at the same offset. The height is
not a multiple of 54 um. A row of copies stacked at the die pitch of
101.52 um sees the bump rows at other heights, row k at
y = 27 + 54j - 101.52(k - 1) um taken modulo 54, in its own frame. The
first three rows were analysed, each with its own feed
(``signoff/bmrx_compact_row2.toml`` and ``_row3.toml``, written by
``make feed-points``, for the second and third row):

.. list-table:: Static IR drop of 2.0 by row of copies
   :header-rows: 1

   * - Row
     - Bump rows, y (um)
     - Feed points, VDD and VSS
     - Drop on VDD
     - Drop on VSS
     - Run
   * - 1
     - 27.00, 81.00
     - 54 and 48
     - 1.40% (9.8 mV)
     - 1.86% (13.0 mV)
     - r15, bmrx_compact
   * - 2
     - 33.48, 87.48
     - 54 and 48
     - 1.50% (10.5 mV)
     - 1.93% (13.5 mV)
     - r15, bmrx_compact_row2
   * - 3
     - 39.96, 93.96
     - 54 and 48
     - 1.66% (11.6 mV)
     - 2.09% (14.7 mV)
     - r15, bmrx_compact_row3

Every row is under the specification's 3% per rail, so copies of 2.0 may
be stacked at the die pitch of 101.52 um for up to three rows. Further
rows see further offsets, which were not analysed. A fourth row needs its
own analysis with its own feed points, or else the rows must be placed at
a pitch of 108 um (two bump pitches), at which every row sees the first
row's offsets. As at 1.0, the feed is given in the block's frame and
turns with the copy, and the block takes the whole 3%.

Clocks and port timing of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees were built again on the new placement. The top uses the
figures below in place of those of section Clocks, in the same way:

.. list-table:: Mean clock arrival at the registers of 2.0 (ps), run r15
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - clk_core
     - func
     - 265.9
     - 195.1
     - 155.7
   * - clk_sched
     - func
     - 260.0
     - 187.3
     - 145.3
   * - pclk
     - func
     - 265.7
     - 193.3
     - 150.9
   * - scan_clk
     - shift
     - 294.4
     - 216.0
     - 172.0

pclk now arrives 21.7 ps earlier at SS than at 1.0, and the other clocks
move by at most 4.4 ps. In the 2.0 clock report (``views/2.0``) clk_core
reaches the tap point of its trunk at 66.8 ps late and 54.0 ps early, as
at 1.0, and the four regional gates at 67.3 to 67.8 ps late.

.. list-table:: Latency by clock and region of 2.0 at SS with OCV (ps)
   :header-rows: 1

   * - Clock
     - Region
     - Sinks
     - Earliest early
     - Earliest late
     - Latest late
     - Latest late at 1.0
   * - clk_core
     - detect
     - 6,901
     - 236.3
     - 287.1
     - 294.0
     - 290.7
   * - clk_core
     - replay (with the eight replay macros)
     - 575
     - 229.2
     - 271.5
     - 300.0
     - 299.1
   * - clk_core
     - gain
     - 1,554
     - 244.1
     - 291.0
     - 295.4
     - 307.5
   * - clk_core
     - output
     - 272
     - 248.1
     - 292.3
     - 293.8
     - 297.2
   * - clk_core
     - ungated (with the cache macro)
     - 658
     - 246.0
     - 289.2
     - 299.2
     - 296.6
   * - clk_sched
     - all
     - 145
     - 241.3
     - 277.4
     - 278.8
     - 274.2
   * - pclk
     - all
     - 90
     - 246.9
     - 283.4
     - 284.9
     - 307.5

Over the whole clk_core domain the insertion delay is at most 300.0 ps
(limit 350) and the skew 70.8 ps (limit 80), against 307.5 and 76.4 ps
at 1.0.

The port budgets keep their values and their meaning (section Port
timing). Their reference registers were chosen again on the new tree,
and every one of them changed. The rest of both SDCs is as at 1.1 but for
the note line.

.. list-table:: Reference registers of the port budgets
   :header-rows: 1

   * - Clock
     - Budget
     - Reference register at 1.1
     - Reference register at 2.0
   * - clk_core
     - 320 ps in, 400 ps out
     - ``u_front/u_detector/u_energy/g_window[0].energy[16]``
     - ``u_front/u_detector/u_energy/history[1432]``
   * - clk_sched
     - 1.8 ns each way
     - ``u_fifo/entries[1][4]``
     - ``u_fifo/entries[1][11]``
   * - pclk
     - 4.5 ns each way
     - ``u_apb/held_wdata[29]``
     - ``u_apb/held_wdata[3]``
   * - scan_clk (shift)
     - 3.0 ns each way
     - ``u_front/u_detector/u_energy/g_window[0].energy[16]``
     - ``u_front/u_detector/u_onset/later_sum[167]``

.. list-table:: Worst slack of 2.0 against 1.1
   :header-rows: 1

   * - Check
     - 1.1 (run r12)
     - 2.0 (run r15)
   * - setup at SS, func
     - +24.7 ps
     - +21.5 ps
   * - setup at SS, shift
     - +5,175 ps
     - +5,431 ps
   * - hold at FF, func and shift
     - +9.659 ps
     - +10.544 ps

The worst hold path is again a scan hop of the detector history. The kit
has one RC corner, so as at 1.1 the block's own hold margin at FF
(+10.5 ps at 2.0) is what covers faster wires at the top (section
Views).

Scan of 2.0
~~~~~~~~~~~

The eight chains of section Scan are stitched again after placement, so
the order of the flops along each chain is new and test patterns must be
generated from the 2.0 scan-inserted netlist. Each chain keeps its ports,
clock domain, length and pattern polarity:

.. list-table:: Scan chain lengths
   :header-rows: 1

   * - Chains
     - Clock domain in func
     - Flops each at 1.0
     - Flops each at 2.0
     - Pattern
   * - 0, 1, 3, 4, 5
     - clk_core
     - 1,657
     - 1,657
     - inverted
   * - 2
     - clk_core
     - 1,658
     - 1,658
     - true
   * - 6
     - clk_sched
     - 145
     - 145
     - inverted
   * - 7
     - pclk
     - 90
     - 90
     - true

Views of 2.0
~~~~~~~~~~~~

``make compact-views`` builds the views of 2.0 from the compact layout
(``build/compact/pnr/7_eco``) into ``build/compact/views``, with the
same files and corners as the table of section Views. ``make
compact-views-commit`` copies the LEF, Liberty and SDC views into
``views/2.0`` together with the clock report
(``bmrx_clock_report.txt``). The sign-off configuration bmrx_compact
compares the committed LEF, Liberty and SDC views with the ones it
rebuilds.

The GDS, the scan-inserted netlist and the SPEF of 2.0 are built by
make from the committed sources, as for 1.0 and 1.1, and are not
committed: the specification's Out of scope paragraph keeps netlists,
GDS and SPEF out of the repository. They lie in ``build/compact/views``
after ``make compact-views``. Release 2.0 first committed them
compressed in ``views/2.0`` (commit 9cf732c); they were removed again
in the commit that added ``views/2.0/bmrx_built_views.sha256``, which
holds their digests. The files committed at 9cf732c were written from
the build of run r15, whose routed DEF the release run r16 rebuilt byte
for byte; the build folder of r16 itself was not kept, so the digests
are those of the committed files.

.. list-table:: Built views of 2.0 (files of 9cf732c, build of run r15)
   :header-rows: 1

   * - File
     - sha256 of the file
     - sha256 with the write time set aside
   * - ``bmrx.gds``
     - ``ca19e0d1ef14309356749632c47a44be37fb18c17dae6d853739be0aa229ad3c``
     - ``29dae825bc58c55b3f18b270c6f123fcfd057d4897e85e6f315c9c5e8aba5b8e``
   * - ``bmrx.v``
     - ``4a1b8196975fe2fc3c67ab59fc4236f4509531a55eeb926dc710914df7aa19d1``
     - the same (the netlist holds no date)
   * - ``bmrx.spef``
     - ``10309e0e87bc1fc9ac1e77385cb7aff33fb4e876f3d54abac5e92d5f6608b723``
     - ``9a8c764411c00d8bbb07ab0c157e0c8de24472255dc47ca2b835cff25a1872c2``

The GDS and the SPEF carry the time at which they were written (the GDS
library and structure dates, the SPEF's ``*DATE`` line), so a rebuild
differs from the release in those bytes alone. ``make
compact-views-digest`` compares a rebuild with the table by the second
digest (``scripts/view_digest.py``), and ``make
compact-views-digest-bad`` shows the comparison failing on a netlist
with one cell changed; ``make signoff`` runs both. The views check passes on the 2.0
views. The Liberty models have the same 676 pins, setup and hold arcs
and clocked outputs as 1.0's, their ``area`` attribute is
9,942 um2, and the footprint is the LEF's 162.000 x 101.520 um.

Views
-----

The views answer the Delivery section of the specification (GDS,
scan-inserted netlist, SPEF, SDC for both modes, LEF abstract and a clock
report with the trunk and per-region latencies). The Liberty models are
added so that the top can time the block without its netlist.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Contents
   * - GDS
     - ``bmrx.gds``
     - none
     - the routed block merged with the ASAP7 cell layouts; the nine
       memory macros have no layout in the kit and stand as empty cells
       of their names
   * - Scan-inserted netlist
     - ``bmrx.v``
     - none
     - the routed netlist with the eight scan chains, clock trees, hold
       and port buffers and the tap cells, without fill
   * - SPEF
     - ``bmrx.spef``
     - the kit's one RC corner
     - the routed layout extracted with the platform's rules, equal to
       the sign-off extraction; its divider is ``|`` because the flat
       netlist's names hold ``/`` as a character
   * - SDC
     - ``bmrx_func.sdc``, ``bmrx_shift.sdc``
     - any; reference pins chosen at SS
     - the two modes' constraints as timed on this layout, with every
       port budget's reference register written out
   * - LEF abstract
     - ``bmrx.lef``
     - none
     - outline, signal pins on M4 and M5, supply pins on M9, and every
       layer from M1 to M9 blocked over the whole block
   * - Liberty
     - ``bmrx_func_ss.lib``, ``bmrx_func_tt.lib``, ``bmrx_func_ff.lib``,
       ``bmrx_shift_ss.lib``, ``bmrx_shift_ff.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), each
       with the one RC corner
     - extracted timing models, one per mode and corner
   * - Clock report
     - ``bmrx_clock_report.txt``
     - SS with 5% OCV
     - trunk, regional gate and per-region latencies of clk_core, early
       and late, the latencies of clk_sched and pclk, and the worst gate
       enable path

The extraction rules of the kit hold a single RC corner, so there is no
minimum or maximum RC extraction. The one SPEF is used at SS, TT and FF
alike, by sign-off and by every timing model, and the fast models are
written with it. Hold at the top is therefore judged with nominal wire
delays inside the block. Faster wires at the fast corner are covered
only by the block's own hold margin (+9.7 ps at FF in both modes) and by
the 5% early derate.

Each timing model is written in a session with only its own corner's
libraries loaded. With several corners loaded, the fast model would take
the slow clock-to-output and hide hold misses at the top. The models are
written from the mode's constraints without their driving cell, because
the model would otherwise add that cell's delay to every arc. The
models' ``area`` attribute is the area of the block's cells and macros
(9,943 um2), and the footprint of 1.0 and 1.1 is the LEF's
169.776 x 108.000 um.

The views check (``make check-views``) holds every view to the routed
netlist: LEF and Liberty pins equal the netlist's 676 ports in name and
direction, the LEF size equals the die, the supply pins have shapes,
each model's nominal voltage and temperature are those of its corner,
every clocked output is faster at FF than at TT and at TT than at SS,
and each SDC declares its mode's clocks and holds scan_mode. It fails on
a fast model that carries the slow corner's delays
(``make check-views-bad``).

Outline and pins
----------------

The die of 1.0 and 1.1 is 169.776 x 108.000 um (18,336 um2), with its
origin at the lower left corner. Signals inside the block use M2 to M7,
and M8 and M9 carry only its power grid. The LEF blocks every layer from
M1 to M9 over the whole block, so the top routes nothing over it and
reaches it only at its pins. Pin positions below are the centres of the
pin shapes in the block's own frame (orientation R0), in um.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west (x = 0)
     - M4
     - conv_data[255:0], conv_valid
     - y = 4.860 to 103.164
   * - east (x = 169.776)
     - M4
     - eq_data[255:0], eq_source_id[7:0], eq_onset_phase[4:0],
       eq_burst_end, eq_burst_start, eq_valid
     - y = 1.980 to 106.044
   * - north (y = 108.000)
     - M5
     - apb_paddr, apb_penable, apb_pprot, apb_prdata, apb_pready,
       apb_psel, apb_pslverr, apb_pstrb, apb_pwdata, apb_pwrite
     - x = 45.708 to 79.116
   * - north
     - M5
     - pclk, clk_sched, clk_core, scan_clk
     - x = 81.036, 82.956, 84.876, 86.796
   * - north
     - M5
     - sd_data[31:0], sd_ready, sd_valid, rst_apb_n, rst_core_n,
       rst_sched_n, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - x = 88.716 to 109.452
   * - over the block
     - M9
     - VDD, VSS
     - straps across the whole height (section Supply)

Pins stand on a 0.384 um pitch, eight routing tracks. The order of the
pins along each edge is given in the floorplan document, section Pins.
Every pin centre lies on a track of its layer with the platform's track
offset of 12 nm and pitch of 48 nm (M4 tracks run east to west, M5 tracks
north to south).

A copy may be placed in any of the orientations R0, MX, MY and R180
(DEF N, FS, FN and S). The turned orientations (R90 and its mirrors) are
not allowed, because they would turn the gate and metal directions of
the kit's cells. Mirroring moves the pins to the opposite edge (MX puts
the control pins on the south edge, MY puts the converter bus on the
east edge) and shifts them by half a track against the top's grid, since
the die's width and height are whole multiples of the 48 nm pitch. For
every pin to land on a track and every cell row on the top's placement
grid (0.054 um sites, 0.270 um rows), the lower left corner of a placed
copy must stand at:

.. list-table:: Placement of a copy
   :header-rows: 1

   * - Orientation
     - x of the placed outline's lower left corner
     - y of the placed outline's lower left corner
   * - R0 (N)
     - a multiple of 0.432 um
     - a multiple of 2.160 um
   * - MX (FS)
     - a multiple of 0.432 um
     - 1.080 um plus a multiple of 2.160 um
   * - MY (FN)
     - 0.216 um plus a multiple of 0.432 um
     - a multiple of 2.160 um
   * - R180 (S)
     - 0.216 um plus a multiple of 0.432 um
     - 1.080 um plus a multiple of 2.160 um

The supply feed of section Supply is given in the block's frame and
turns with the copy.

Supply
------

VDD and VSS are M9 straps 1.6 um wide across the whole height of the
block, one strap of each rail every 5.4 um and the two rails 2.7 um
apart. They are the LEF's supply pins. Below them an M8 mesh and the
rails of every row carry the current, and the block has no other supply
pin. It runs from one supply at 0.63 to 0.77 V over the corners.

The specification gives no bump plan, so the feed is the block's
requirement on the top. The static IR drop of the release run r11, 1.94% on
VDD and 1.92% on VSS against the 3% per rail of the specification, holds
only for a top that feeds the block from the DSP's bumps as follows:

.. list-table:: Bumps required over each copy, in the block's frame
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

Each pad is 16 um square and lands on every strap of its rail whose
centre line lies under it. The west and east VSS pads overhang the die
by 4.5 and 3.7 um. The block takes the whole 3% and leaves none for a
level above it. A top that feeds a copy any other way (other positions,
a pitch that drifts across the copies, smaller pads or a feed through a
grid of its own) is not covered by that figure, and the drop must be
analysed again with the copy's own feed points, which the sign-off
configuration takes as its power sources. Because the die of 1.0 and 1.1
is not a whole multiple of the 54 um bump pitch wide, copies placed side
by side at the die pitch see the bump grid at different offsets. The
macros' power is estimated from their typical views and a stated figure
(3.0 mW for each replay macro, 1.0 mW for the cache), so the drop is an
estimate too. The plan gives the derivation (section Supply feed
points).

Clocks
------

clk_core, clk_sched and pclk each drive only their own clock mux, and
scan_clk drives the three muxes through one buffer, so each clock pin
has a small load. The block's clock trees start at those muxes. The
Liberty models carry the latencies in every arc, so the top balances its
own tree against the models and sets no latency for the block in its
SDC. Where the top instead builds its tree to the block's clock pins as
sinks with an insertion delay, it takes the mean arrival at the
registers, as the sign-off command measures it (midway between early and
late):

.. list-table:: Mean clock arrival at the registers (ps), release run r11
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - clk_core
     - func
     - 265.3
     - 194.8
     - 155.5
   * - clk_sched
     - func
     - 255.6
     - 184.5
     - 143.4
   * - pclk
     - func
     - 287.4
     - 209.5
     - 163.7
   * - scan_clk
     - shift
     - 294.8
     - 216.2
     - 172.2

The clock report gives the latencies at SS with the 5% OCV derate
(late 1.05, early 0.95 on cells and nets). clk_core reaches the tap
point of its trunk, the root buffer beside the clock mux, at 66.8 ps late
and 54.0 ps early, and the four regional gates at 67.4 to 67.8 ps late.

.. list-table:: Latency by clock and region at SS with OCV (ps), release run r11
   :header-rows: 1

   * - Clock
     - Region
     - Sinks
     - Earliest early
     - Earliest late
     - Latest late
   * - clk_core
     - detect
     - 6,901
     - 233.5
     - 283.9
     - 290.7
   * - clk_core
     - replay (with the eight replay macros)
     - 575
     - 231.0
     - 273.5
     - 299.1
   * - clk_core
     - gain
     - 1,554
     - 255.3
     - 303.4
     - 307.5
   * - clk_core
     - output
     - 272
     - 250.2
     - 294.5
     - 297.2
   * - clk_core
     - ungated (with the cache macro)
     - 658
     - 245.4
     - 288.8
     - 296.6
   * - clk_sched
     - all
     - 145
     - 237.2
     - 272.8
     - 274.2
   * - pclk
     - all
     - 90
     - 267.4
     - 306.3
     - 307.5

Over the whole clk_core domain the insertion delay is at most 307.5 ps
(limit 350) and the skew, latest late against earliest early with no
credit for the common path, 76.4 ps (limit 80).

Port timing
-----------

The port budgets of the specification count from the mean clock arrival
at the port's registers. The constraints state them through a reference
register whose clock pin the port's clock reaches near that mean
(``-reference_pin`` in the hand-off SDC). A budget of 320 ps on a
converter input therefore means that the data is stable 320 ps after the
clock edge reaches the block's registers, not after it reaches the
clk_core pin, so the block's insertion delay is already inside the
budget. The reference pins are chosen at SS and stand for every corner.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Reference register
   * - conv_data, conv_valid, scan_in[5:0] (inputs)
     - clk_core
     - 320 ps input delay
     - ``u_front/u_detector/u_energy/g_window[0].energy[16]``
   * - eq_*, scan_out[5:0] (outputs)
     - clk_core
     - 400 ps output delay
     - same
   * - sd_data, sd_valid, scan_in[6]; sd_ready, scan_out[6]
     - clk_sched
     - 1.8 ns each way
     - ``u_fifo/entries[1][4]``
   * - apb_* inputs, scan_in[7]; apb_prdata, apb_pready, apb_pslverr,
       scan_out[7]
     - pclk
     - 4.5 ns each way
     - ``u_apb/held_wdata[25]``
   * - every input and output in shift mode
     - scan_clk
     - 3.0 ns each way
     - ``u_front/u_detector/u_energy/g_window[0].energy[16]``

The minimum input and output delays are 0, so hold at the ports is
judged for data that changes at the clock edge. Every port has a buffer
next to its pin. The models' setup, hold and clock-to-output arcs are
what the top must meet. The block's own hold slack is +9.7 ps at FF in
both modes, which leaves the few picoseconds that hold inside a block
can lose in a flat timing run at the top.

The resets have no clock. Each is bounded to one core period (888.9 ps)
from its pin to the first stage of its synchronizers.

Resets
------

Each reset input is low-active and enters a two-flop synchronizer in
every domain that it reaches, so it can be asserted and released at any
time, in any order and independently of the others. The interface
specification gives the effect of each (section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum length
     - First access after the release
   * - rst_core_n
     - clk_core, clk_sched, pclk
     - 40 ns
     - The cache is cleared for 256 clk_core cycles after the core leaves
       reset. Descriptors are accepted into the FIFO once sd_ready rises
       and wait there until the clear is done, and an APB access to the
       cache waits for it. Other APB accesses are served from the first
       pclk cycle after the pclk-side synchronizers release.
   * - rst_sched_n
     - clk_sched, clk_core
     - 16 ns
     - sd_ready rises one clk_sched cycle after the clk_sched-side
       synchronizers release.
   * - rst_apb_n
     - pclk, clk_core
     - 40 ns
     - An APB access is accepted from the first pclk cycle in which the
       pclk-side synchronizers have released.

At power-up, all three resets are held low together for at least 40 ns
with every clock running, and may then be released in any order. Each
minimum length is three periods of the slowest clock that the reset
reaches, so that every synchronizer samples it on at least two edges.
A reset shorter than that is not seen in every domain.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain in func
     - Flops each
     - Pattern
   * - 0, 1, 3, 4, 5
     - clk_core
     - 1,657 or 1,658
     - inverted
   * - 2
     - clk_core
     - 1,657 or 1,658
     - true
   * - 6
     - clk_sched
     - 145
     - inverted
   * - 7
     - pclk
     - 90
     - true

That is 10,178 flops, every flop of the block. The chains are built from
SDFH flops, which have only an inverted output, so a chain passes the
pattern true or inverted by the parity of its length. In test,
scan_mode is held high: every clock mux then passes scan_clk in place of
its functional clock, so scan_clk clocks every flop and every memory
macro. scan_en selects shift and is also the test enable of the four
regional clock gates, which it holds open during shift. In functional
mode scan_mode and scan_en are held low.

The shift SDC times the block at 100 MHz (scan_clk period 10 ns, 300 ps
of setup uncertainty and 8 ps of hold). It holds scan_mode at 1 by case
analysis and times scan_en as a data input, so shift and capture cycles
are both covered. It assumes of the tester that every input, scan_en,
scan_in and the functional inputs and resets alike, changes 0 to 3.0 ns
after the scan_clk edge reaches the block's registers, and that every
output is strobed no earlier than 3.0 ns before the next one. The
worst setup slack in shift is +5.18 ns at SS (scan_en to an SE pin) and
the worst hold slack +9.7 ps at FF, so scan_clk can run faster than
100 MHz, but only 100 MHz is signed off.

Estimates and what is not delivered
-----------------------------------

The memory macros have typical views only. Every arc that passes through
one of them is therefore an estimate, timed with a 10% derate in place
of 5%, and so are the macros' power and the IR drop that rests on it.
The Liberty models have no power or noise data. They leave out the
exceptions with ``-through`` or ``-to``, which bound only the paths
between the block's own asynchronous clocks, so they are tighter than
the block there. There is no minimum-RC SPEF, because the kit has one RC
corner. The GDS holds no layout of the memory macros. DRC was judged on
38 of the die's 187 windows, as the sign-off command draws them, and LVS
traced the GDS's metal and vias to the cells' pins without extracting
devices, since the kit has no LVS deck.
