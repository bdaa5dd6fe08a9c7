r12: ECO 1 on the routed 1.0 database
=====================================

ECO 1 adds REVISION and COUNTERS_RC (release 1.1) to the routed layout
of release 1.0 (plan, section "ECO 1 and release 1.1"). The ECO was
built by ``make eco1 eco1-eq`` and ``make eco1-views`` in the working
folder at commit 10b835c, with the model and bench patches of commit
d09c56f, on the 1.0 layout rebuilt from the committed sources (its DEF
and views equal release 1.0's). The sign-off run r12 was::

    signoff run signoff/bmrx_eco1.toml --record -j 8 --out build/signoff/bmrx_eco1

SIGNOFF PASS bmrx_eco1: 30 passed; not applicable: antenna, levels,
faults, record (written, not compared, because of --record). It wrote the
bmrx_eco1 rows of runs/signoff.csv (commit 6298c59). The project's own
checks on the ECO layout ran after it (below). Excerpts of the sign-off
paths are in ``r12_paths.txt`` and the paths through the new cells in
``r12_eco_paths.txt``, both generated (``make eco1-path-excerpts RUN=r12``
and ``make eco1-paths``). The picture is ``r12_eco1.png``.

.. image:: r12_eco1.png
   :alt: the ECO 1 layout; outline, macros and regions as at 1.0

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells added
     - 144 (goal at most 250): decode 11, events 3, zero test of the
       write-back entry 21, clear terms 38, read terms 69, known term of
       access_error 2
     - sign-off goals, cells_added; ECO log
   * - Cells removed, resized, moved
     - 0, 0, 0
     - sign-off figures cells_removed, cells_resized, cells_moved
   * - Start nets with new loads
     - 65, their wires removed and routed again
     - ECO log
   * - Nets rerouted
     - 332
     - sign-off figure nets_rerouted
   * - Fill
     - 238,981 fillers removed, 238,553 laid again after routing
     - ECO log
   * - Start cells locked during placement
     - 47,180 (every placed cell); 0 unlocked or moved afterwards
     - ECO log; frozen placement 0 changes
   * - Router markers after the ECO route, wiring faults
     - 0, 0
     - ECO log (router's check), sign-off routing

Frozen items (ports, pins, pin order, outline, clock tree, placement)
show 0 changes against the 1.0 routed DEF, with no except entry, since
the patch removes no cell. Equivalence of the ECO database with the
resynthesized patched RTL passes (307 outputs, 10,179 register next
states, 1,243 macro inputs), and the resynthesized netlist is proved
equal to the patched RTL (``make eco1-eq``, EQUIVALENT).

Time of each step
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - patched sources (make eco1-src)
     - under 1 s
   * - synthesis of the patched RTL, 1.0 script and settings
     - about 2 minutes
   * - equivalence of that netlist with the patched RTL
     - about 1 minute
   * - ECO edit: read, remove fill, lock, add and place 144 cells, incremental global route
     - 6 s
   * - detailed route of the changed nets
     - 4 s
   * - finish: unlock, fill, checks, extraction, reports
     - 6 s
   * - GDS merge
     - 23 s
   * - hand-off views and the views check
     - about 3 minutes
   * - sign-off run r12 (-j 8)
     - 24 minutes (its longest check, ir, 1,454 s)

Before and after
----------------

1.0 figures are from the release run r11 (the 1.0 layout; the release
run of 1.1 rebuilt it equal byte for byte), 1.1 figures from r12. Clock
figures are from the project's clock report at SS with the 5% OCV
derate, power ratio from the project's power check, the rest from the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r11)
     - 1.1 (r12)
   * - Setup, func, SS / TT / FF
     - +24.7 / +208.5 / +273.2 ps
     - +24.7 / +208.4 / +273.2 ps
   * - Setup, shift, SS / TT / FF
     - +5,176 / +5,646 / +5,916 ps
     - +5,175 / +5,646 / +5,917 ps
   * - Hold, func, SS / TT / FF
     - +36.9 / +19.2 / +9.659 ps
     - +36.9 / +19.2 / +9.659 ps
   * - Hold, shift, SS / TT / FF
     - +37.6 / +21.8 / +9.659 ps
     - +37.6 / +21.8 / +9.659 ps
   * - Hold pins at FF below 10 / 15 / 20 ps, func
     - 1 / 168 / 1,237
     - 1 / 169 / 1,233
   * - clk_core insertion, late
     - 307.5 ps
     - 307.5 ps
   * - clk_core skew, latest late against earliest early
     - 76.4 ps
     - 76.2 ps
   * - Pin to regional gate, spread
     - 67.4 to 67.8 ps, 13.4 ps
     - 67.4 to 67.8 ps, 13.4 ps
   * - Gate enable slack
     - +175.1 ps (u_cg_gain)
     - +175.1 ps (u_cg_gain)
   * - Port skew of clk_core at SS, clock-pin slew
     - 15.7 ps, 28.0 ps
     - 15.7 ps, 28.0 ps
   * - Power, workload at TT (sign-off)
     - 82.45 mW
     - 82.45 mW
   * - Idle against full load, SS (TT)
     - 6.86% (5.86%), 1.79 mW against 26.1 mW
     - 6.91% (5.90%), 1.83 mW against 26.5 mW
   * - Static IR drop, VDD / VSS
     - 1.94% / 1.92%
     - 1.94% / 1.92%
   * - SLVT share of logic cells
     - 9.63%
     - 9.60%
   * - Placed cells, cell area
     - 47,187, 7,053.5 um2
     - 47,331, 7,066.4 um2
   * - Synthesized cells
     - 39,328
     - 39,850 (the patched RTL resynthesized; not placed)
   * - Wire length, vias
     - 364,143 um, 448,627
     - 365,718 um, 450,307
   * - Timed endpoints, excepted endpoints
     - 52,882, 658
     - 52,882, 722
   * - DRC (judged windows), LVS
     - 0 markers, pass
     - 0 markers, pass

The 64 more excepted endpoints are the 32 counter flops, which the
decode of the held APB word now reaches through the clear term, counted
under both exceptions of the pclk to clk_core crossing (its max delay and
its hold false path), the same exceptions that already cover that word's
path to access_rdata.

Paths through the new cells
---------------------------

On the sign-off parasitics at SS, 130 endpoints have a setup path through
a new cell. The worst is a path of the pclk to clk_core crossing,
u_apb/held_word[3] through the new decode to u_regs/access_rdata[2],
+77.7 ps against its max delay of 888.9 ps. The worst within clk_core is
+100.4 ps, from the descriptor FIFO's synchronized pointer through the
1.0 read view (the FIFO level of STATUS) and the new OR2 eco1_rdata_2 to
access_rdata[2]; the OR2 adds 42.8 ps. At FF the worst hold path through
a new cell is +51.3 ps (access_rdata[11] holding its own value). The
worst paths of the block, +24.7 ps setup and +9.659 ps hold, are the 1.0
paths (detector energy sum, detector history scan hop) and touch no new
cell. The layout tool's own extraction, which is pessimistic against the
sign-off one, gave +64.2 ps for the worst setup path through the new
cells and +15.6 ps for its worst path overall (u_back/u_apply/apply_busy,
no new cell); no repair was made.

Own checks on the ECO layout
----------------------------

Run after r12 on the same layout (``make eco1-floorplan eco1-scan
eco1-sim eco1-views eco1-checks eco1-checks-bad``):

- floorplan check: pass; utilization 58.9%; region densities detect 60.4%,
  gain 56.2%, control 46.8%, output 31.3%, replay 20.8%, gates 18.1%
  (on the placement before fill, as at 1.0).
- scan chains on the routed DEF: 8 chains, 10,178 flops, none left out;
  shift simulation on the routed netlist: 13,776 bits on 8 chains pass;
  both fail on a chain broken in the netlist (2,163 bits wrong).
- four-state reset check on the patched RTL: pass; fails on both bad
  inputs.
- long burst-count run on the patched sources: pass (65,544 bursts, the
  last read a clearing read of the saturated count); fails on the
  BURSTS[15] mutant.
- views check: pass; fails on the bad fast model.
- clock report: pass (figures above); fails on the 1 ps insertion limit.
- idle power: 6.91% at SS (limit 15%); fails on the 1% limit.
- SLVT share: 9.60% (limit 28%); fails on the 1% limit.

The first run of the clock report in this working folder was judged with
parasitics estimated from placement, because the ECO's finish stage had
been rerun after r12 (to count the fill it lays; the DEF's content did
not change) and the check takes a SPEF older than the database as stale.
It reported 361.9 ps of insertion and failed. The figures above come from
the same layout with the sign-off parasitics extracted again
(``signoff run --only parasitics``). That extraction gave a gate spread
of 13.3 ps; the release run r13, which builds in order and reads its own
sign-off SPEF, gave 13.4 ps, and every other clock figure above equal.

What stays open
---------------

The weaknesses of 1.0 stay (the memory macros' typical-only views, DRC
on sampled windows, LVS without device extraction, one RC corner). The
ECO was not repaired for timing, since every goal was met without it.
The 1.1 views have the same LEF as 1.0's (but for its note line), the
same pins and the same number of timing groups in every Liberty model,
with arc values moved by the rerouted nets, and another pclk budget
reference register (integration notes, section "Release 1.1").
