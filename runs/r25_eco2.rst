r25: the metal-only ECO 2 of release 3.2
========================================

Release 3.2 adds LOOP_CFG[7] CACHE_HOLD and REVISION 0x00000102 in metal
alone on the routed 3.1 database (plan, section "Metal-only ECO 2 and
release 3.2"). The run built the 3.2 sources and their netlist, the ECO
with ``make eco2`` from the change table of commit ceedd35, its views,
the sign-off of bmrx_eco2 and the project's own checks in the working
build, on four to eight cores beside other runs.

The change
----------

Eight spares of cluster c57 in the control band carry the change, all
within 8 um of the nets they join. 37 pins moved, those of the spares
and ten pins of existing cells, one of which (input E of the read view's
AND5 ``u_regs/_0861_``) went onto the cluster's tie-high net to take
REVISION's term out of bit 0. No cell was added, removed, resized or
moved, and the fill stayed.

.. list-table:: Spares used, all of cluster c57
   :header-rows: 1

   * - Class
     - Spares
     - Role
   * - register
     - spare_c57_flop0 (SDFHx1 RVT)
     - CACHE_HOLD, on chain 1 and the ungated clk_core leaf of the
       control band
   * - inverter
     - spare_c57_inv0 (INVx1 RVT), spare_c57_inv1 (INVx2 SLVT)
     - CACHE_HOLD true, read view bit 7
   * - select
     - spare_c57_sel0 (AO22x1 RVT)
     - next state of CACHE_HOLD
   * - OAI
     - spare_c57_oai0 (OAI21xp5 RVT)
     - read view bit 7
   * - AND2
     - spare_c57_and0 (AND2x2 RVT)
     - read view bit 1 with REVISION
   * - NAND2, NOR2
     - spare_c57_nand1 (NAND2xp5 SLVT), spare_c57_nor1 (NOR2xp67 SLVT)
     - the gated write-back request, inverted and true

The edit changed the pins of 22 nets, 8 of them new (``eco2_*``) and 14
existing ones, among them the clock leaf
``clknet_leaf_4_clk_core_ungated5909``, the scan enable net ``net6334``
and both tie nets of c57 (``build/eco2/pnr/eco2_nets.txt``). The frozen
check counts 23 nets rerouted. The 23rd, ``u_regs/_0480_``, kept its
pins and was rerouted by the detailed router to make room, as a
comparison of the two routed DEFs' nets shows.

.. list-table:: Stage times on four cores
   :header-rows: 1

   * - Stage
     - Time
   * - edit from the table, incremental global route
     - 22 s
   * - detailed route of the changed nets
     - 19 s (10 markers after the first pass, 0 after the second)
   * - router's check, the ECO's own extraction
     - 26 s
   * - GDS
     - 74 s

The logic checks of bmrx_eco2 on the first ECO database, before the
detailed route (``make eco2-early``), passed: structure (104 s), equiv
(248 s, the ECO netlist against the resynthesized 3.2 netlist),
crossings (263 s), frozen (313 s) and rtl. The crossing check read the
new flop's select, built from spares, as qualified by the APB request's
synchronizer (design review, row M-4).

Timing through the used spares
------------------------------

``make eco2-paths`` gives the worst path through each used spare at SS,
TT and FF in both modes on the sign-off SPEFs
(``runs/r25_used_paths.txt``). Setup is least at SS in func, +72.5 ps,
from the held APB word ``u_apb/held_word[0]`` through the read view of
bit 7 and the select into the CACHE_HOLD register. Hold is least at FF,
+29.1 ps, on the new flop's scan path into ``u_regs/bursts[4]``. No
repair was needed, so no further spare was used.

Sign-off
--------

The sign-off of bmrx_eco2 ran in two parts in this run. The layout,
timing and logic checks (24 passed) ended with goals failed only because
the bench's figure was not measured in that part, all seven goals of the
release having passed:

::

    PASS  frozen       7 of 7 items passed, 408 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  crossings    7 of 7 items passed, 538 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  ir           2 of 2 items passed, 1731 s
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0),
           period_ns 0.8 (at most 0.80001), hold_slack_func_FF_ns and hold_slack_shift_FF_ns 0.011103 (at least 0.009)

The function checks ran apart, with design, bench, coverage, mutants and
gatesim of bmrx_eco2 on eight cores. Design passed (14 items), the bench
passed all 18 items (1,834 s, most of it the model's build), coverage
passed, and the mutants passed: of the 32 drawn over all modules 30 were
caught, one was equivalent and one set aside by the command, and 19 of
the 20 control mutants were caught. The one survivor is the top bit of BURSTS, as at
every release since 1.0, which the long run catches (``make eco2-sim``,
bad input ``make bench-long-bad``). The coverage check's list of
uncovered points holds five, in the gain loop and the scheduler, and
none on a new line: the gated write-back's branch was taken 920 times
and the read view of LOOP_CFG 38,677 times. The gatesim check had not
ended when the release run was started and was stopped; it runs in the
release. make record then wrote the bmrx_eco2 row of
``runs/signoff.csv`` from this build (bench 18 of 18, 1,622 s).

.. list-table:: Release 3.2 (run r25) against 3.1 (run r23)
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
   * - static drop, VDD / VSS
     - 1.63% / 2.56%
     - 1.63% / 2.56%
   * - power on the workload
     - 91.53 mW
     - 91.53 mW
   * - cells added / removed / resized / moved
     - 1,214 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - 448
     - 23
   * - utilization (floorplan check, fill left out)
     - 60.0%
     - 60.0%
   * - clk_core insertion, skew, worst gate enable (clock report)
     - 300.8, 71.0, +106.2 ps
     - 300.8, 71.0, +105.5 ps
   * - idle power at SS (TT)
     - 6.97% (5.91%)
     - 6.97% (5.89%)
   * - SLVT share of logic cells
     - 10.09%
     - 10.09%
   * - longest chain, chain 1
     - 1,279, 1,279 inverting
     - 1,280, 1,280 non-inverting

The figures equal 3.1's because every path that sets them is away from
cluster c57, and the used spares were in the 3.1 cell count already.

Masks
-----

``make eco2-masks`` compared the 3.1 and 3.2 GDS layer by layer.
12 of the 44 layers differ, M2 to M7 and V1 to V6, so the ECO makes
twelve masks again. Every base layer, M1 (whose shapes were cut up
differently with an empty XOR), V7, V8, M8 and M9 are unchanged:

::

    layer       layer/datatype  shapes old  shapes new  differing shapes  differing texts  xor polygons
    M2 drawing  20/0                629047      629100               561                0           145
    V1 drawing  21/0               1766307     1766316                85                0            85
    V2 drawing  25/0                209815      209839               226                0           226
    M3 drawing  30/0                413561      413625               584                0           142
    V3 drawing  35/0                 73795       73819               100                0           100
    M4 drawing  40/0                155131      155199               230                0            63
    V4 drawing  45/0                 51540       51557                41                0            41
    M5 drawing  50/0                115627      115676                97                0            21
    V5 drawing  55/0                 28764       28772                12                0            12
    M6 drawing  60/0                 85432       85447                21                0             7
    V6 drawing  65/0                 41741       41743                 2                0             2
    M7 drawing  70/0                 50196       50199                 3                0             3
    gds masks: 12 of 44 layers differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing, ...

The bad inputs fail: a truncated GDS ("is not a readable GDS file
(Unexpected end-of-file ...)") and a box on 19/1 ("has no name in the
kit's layer map").

Own checks
----------

Every check passed on the 3.2 layout and failed on its bad input:
floorplan (used spare flop on chain 1, 129 tied spare flops exempt),
scan chains with the crossing list (four crossings, +35.9 ps least) and
at most 1,280 flops, the shift through every chain on the routed netlist
(10,752 bits on 8 chains, chain 1 with 1,280 flops and not inverting),
the bad input of ``make eco2-scan-bad`` (chain, floorplan and shift
checks fail), the spare check with the change table and its bad input
(``spare_c57_sel0`` A2 and B2 swapped: "2 pins differ from the change
table"), the spare list, the views check with its two bad inputs, clock
report (insertion 300.8 ps, skew 71.0 ps, pin to gate spread 13.5 ps),
power ratio, SLVT share and their stale-SPEF inputs, and the lockstep
run against 3.1 (three seeds, 61 to 83 REVISION reads each) with its
bad input. The reset check and the long burst-count run passed on the 3.2
sources, and each failed on its bad input.

The reach of the spares left grew around c57 for the four classes that
it held once or twice and the change used up: inverter 10.72 to 13.93
um, AND2 11.50 to 13.91 um, OAI 11.45 to 14.29 um, select 11.35 to
14.12 um. The other classes keep 3.1's reach.

The layout picture ``runs/r25_eco2.png`` marks the used spares green and
the existing cells whose pins moved magenta, joined to the spares by
lines. ``runs/r25_eco2_c57.png`` is a window of 35 x 22 um around the
cluster.

Not checked or open
-------------------

- The hand mutant in which the seed and APB grants take the ungated
  request was not tried and is expected to survive the bench
  (verification document, section "Checks of release 3.2").
- The time at which CACHE_HOLD takes effect is bracketed by the bench
  within 18 core cycles, not to the cycle; the lockstep run and the
  equivalence check hold the RTL's cycle.
