r23: the ECO of release 3.1
===========================

Release 3.1 adds spare cells and balances the scan chains on the routed
3.0 database (plan, section "Production base of the grade: release
3.1"). The run built the ECO with ``make spare`` from commit be3f97f,
its views, the sign-off of bmrx_spare and the project's own checks in
the working build, on eight cores beside other runs.

The ECO
-------

``scripts/spare_plan.py`` and ``scripts/scan_balance.py`` plan the
change from the routed 3.0 DEF and its chain report (40 s). The ECO
then reads the routed 3.0 database with its hand-off SPEF, removes the
fillers, locks all 46,639 placed start cells, adds the spares and the
scan links, legalizes them, routes the changed nets incrementally and
fills again. No start cell moved or was removed or resized.

.. list-table:: Cells added
   :header-rows: 1

   * - Cells
     - Count
   * - INVx1 RVT, INVx2 SLVT
     - 69, 61
   * - NAND2xp5 RVT, NAND2xp5 SLVT
     - 69, 61
   * - NOR2xp33 RVT, NOR2xp67 SLVT
     - 69, 61
   * - AND2x2, AOI21xp5, OAI21xp5, AO22x1 (RVT)
     - 69 each
   * - SDFHx1 RVT (spare flops)
     - 130
   * - BUFx2 RVT, BUFx4 SLVT
     - 61, 69
   * - HB1xp67, HB2xp67 (RVT)
     - 69, 61
   * - TIEHIx1, TIELOx1 (RVT)
     - 69 each
   * - BUFx4 RVT (scan link buffers and repeaters)
     - 20
   * - Total
     - 1,214 (the frozen check's cells_added)

.. list-table:: Stage times on eight cores
   :header-rows: 1

   * - Stage
     - Time
   * - plans of the clusters and the segments
     - 40 s
   * - edit: spares, links, legalization, global route
     - 16 s
   * - detailed route of the new and unrouted nets
     - 26 s
   * - fill, checks, the ECO's own extraction
     - 17 s
   * - GDS
     - 86 s

The router left no marker. The sign-off counts 448 nets rerouted, of
which the ECO made or unrouted 172 (138 tie nets, 20 link nets and the
14 start nets that gained a link buffer); the other 276 are nets whose
wires the incremental route moved, two of which the last section traces.
The scan plan took six segments of 378 to 392 flops; chains 0, 1, 3 and
6 hold 1,279 flops and chains 2, 4, 5 and 7 1,264 to 1,266. The four
links between clock trees had 47.6 to 99.9 ps of hold at the fast shift
corner on the ECO's placement estimate, above the 30 ps at which the
ECO would add delay cells, so it added none.

The spare check found the first plan short. It was a grid with a half
diagonal of 11.75 um (62 clusters) whose planner had read only the
cells that a DEF line names as PLACED straight after the master, and so
missed the 8,189 cells that repair had inserted (``+ SOURCE TIMING``).
Logic cells then lay up to 12.5 um from some spare class, 253 cells
beyond 11 um for the flops. The planner now reads every placed cell,
starts from a grid with a half diagonal of 11 um (69 clusters) and moves
the points toward their farthest cells, which brought the farthest
logic cell from 11.38 to 10.17 um of a cluster point. The largest
distance from a logic cell to each class is now 10.72 um (inverter) to
11.50 um (AND2), against the plan's 11.7 um.

Before and after
----------------

.. list-table:: Sign-off of bmrx_spare (r23) against bmrx_fast (r22)
   :header-rows: 1

   * - Figure
     - 3.0 (r22)
     - 3.1 (r23)
   * - setup, func, SS / TT / FF
     - +17.4 / +155.3 / +212.4 ps
     - +17.4 / +150.0 / +208.5 ps
   * - setup, shift, SS / TT / FF
     - +5,247.8 / +5,712.2 / +5,977.7 ps
     - +5,247.4 / +5,711.9 / +5,975.8 ps
   * - hold, func, SS / TT / FF
     - +41.6 / +22.4 / +11.003 ps
     - +41.6 / +22.7 / +11.103 ps
   * - hold, shift, SS / TT / FF
     - +39.6 / +22.9 / +11.003 ps
     - +40.1 / +23.2 / +11.103 ps
   * - IR drop, VDD / VSS
     - 1.63% / 2.82%
     - 1.63% / 2.56%
   * - power, workload at TT
     - 91.51 mW
     - 91.53 mW
   * - cell area (sign-off)
     - 7,126.0 um2
     - 7,250.1 um2
   * - wire length
     - 362,794 um
     - 364,700 um
   * - utilization, placement before fill
     - 59.3%
     - 60.0%
   * - density detect / replay / control / gain / output
     - 60.6 / 20.6 / 45.8 / 58.9 / 30.8%
     - 61.4 / 21.3 / 46.8 / 59.8 / 32.9%
   * - SLVT share of logic cells
     - 9.81%
     - 10.09%
   * - idle power, SS (TT)
     - 6.86% (5.87%)
     - 6.97% (5.91%)
   * - longest scan chain
     - 1,658 flops
     - 1,279 flops

The worst setup path at SS is the same detector path at +17.38 ps. At TT
and FF the worst is an east output port path, which lost 5.2 and 3.9 ps
(``eq_data[221]``, +150.0 ps at TT, against ``eq_data[110]`` at +155.3
ps at 3.0). Its flop's output net was rerouted around a new scan link,
as traced in the last section. Hold at FF moved by +0.1 ps. The VSS drop
fell from 2.82% to 2.56% at the same register
(``u_back/u_replay/read_data[17]``) with the same supply nets and an
unchanged VDD drop, because the solver meshes the rail under the new
fill differently (last section). The densities are from the floorplan
check on the ECO's own database without fill and on its first stage, the
3.0 database with the fillers removed.

Scan links
----------

The worst paths through the 20 link cells on the sign-off parasitics
(``runs/r23_scan_paths.txt``, ``make spare-paths``) keep +369.0 ps of
setup at SS in func (into ``u_back/u_codeq/keys[28][4]``, the longest
link, 154 um with two repeaters) and +32.9 ps of hold at FF in both
modes (into ``u_front/u_detector/u_energy/history[2194]``). The four
crossings between clock trees keep +35.9, +81.1, +72.1 and +102.3 ps of
hold at FF in shift (``make spare-crossings``), the figures that the
scan check reads.

Sign-off and own checks
-----------------------

Before the layout was finished, the logic checks of bmrx_spare ran on
the first ECO database, the 62-cluster plan (``--only
frozen,structure,crossings,size`` and ``--only equiv``): all passed,
with the 116 spare flops of that plan under [frozen] except and no
[[allow]] entry for the spares, so the configuration was kept.

The first full sign-off of bmrx_spare passed 30 checks and failed the
record check only, because ``runs/signoff.csv`` had no row for it, as
at every first pass. The record run then wrote the rows (commit
c0f136d). Frozen: ports, pins, pin order, outline, placement and clock
tree 0 changes, 130 allowed by except (the spare flops). Goals 6 of 6:
period 0.8 ns, cells moved 0, hold at FF +11.103 ps in func and shift.
DRC 0 judged markers, LVS pass, structure with no new [[allow]] entry.

::

    PASS  frozen       7 of 7 items passed, 409 s
            note: clock_tree: frozen.except allows 130 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3027 s
    PASS  ir           2 of 2 items passed, 3049 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bmrx_spare: run once with --record, and commit it
    SIGNOFF FAIL bmrx_spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The project's own checks on the 3.1 layout passed, and each failed on
its bad input: floorplan (60.0%, 130 tied spare flops exempt), scan
chains with the crossing list and 1,280 flops a chain, and the shift
through every chain on the routed netlist (10,744 bits on 8 chains),
with the three bad inputs of ``make spare-scan-bad``; spare check
(69 clusters, 1,056 spares) and its bad input without cluster c04
(an inverter 21.2 um from the nearest); spare list equal to ``views/3.1``; reset check and long
run on the 3.0 sources; views check; clock report (insertion 300.8 ps,
skew 71.0 ps, pin to gate 67.6 to 68.0 ps, spread 13.5 ps, enable
+106.2 ps at ``u_cg_replay``); idle power 6.97% at SS; SLVT 10.09%.

CI time
-------

CI with the rules of 3.0 took 2,154 s on four cores of this machine
(fresh clone of 4b84fae, empty HOME, beside layout runs on other cores).
The function checks took 1,340 s of it: the bench of 1.0 and its
coverage and mutant runs, with the 1.1 bench on the 3.0 sources beside
them, built four Verilator models whose testbench file each compiled on
one core for 6 to 19 minutes under that load, and the sign-off run with four threads
built the mutant model only after the coverage model. The flow, its
checks and the long runs took 800 s after that, 100 s of it because the
placed-design check's bad input laid the design out again with the bad
constraints, and ``make scan`` then again with the good ones.

The fix: the sign-off runs of CI take eight threads, so the three models
of 1.0 build at once; the flow and its checks run beside them at a lower
priority; the placed-design check's bad input reads the placed database
as it is; the long burst-count runs, which ``make signoff`` runs for
every release, leave CI. A fresh clone of 5405daa, alone on four cores
with an empty HOME:

.. list-table:: CI alone on four cores, commit 5405daa
   :header-rows: 1

   * - Step
     - Done after
   * - early sign-off on the placed DEF, the last of the flow's steps
     - 567 s
   * - bench and coverage of 1.0
     - 397 s
   * - 1.1 bench on the 3.0 sources
     - 677 s
   * - mutants of 1.0
     - 843 s
   * - all
     - 847 s

.. image:: r23_spare.png
   :alt: the 3.1 layout with each spare cluster ringed and the new scan links drawn

Causes of the VSS drop and east output changes
----------------------------------------------

The worst VSS point of both sign-offs is the pin of
``u_back/u_replay/read_data[17]`` at (88.75, 36.72) um. It lies on a
segment of rows 127 and 128 that ends at x = 89.48 um, and the M1 and M2
follow-pin rail of that segment reaches M8 only through the stacks at
x = 79.11 and 84.51 um. The register is 4.2 um past the last stack, and
on the same stub three clock buffers (``clk_macro_buffer_0``,
``clk_macro_buffer_1``, ``clkbuf_leaf_4__1292_``) draw 88 of its 94 uA.
Nothing in this supply path differs between r21 and r23. The SPECIALNETS
sections of the two routed DEFs are equal line for line, the sources and
layer resistances of the VSS script are equal, no logic cell on the stub
moved, and each of its cells is given the same power (66.0 uW together).

The fill differs. The ECO filled row 128 again from the end of
``spare_c21_and0`` (x = 84.456 um), so the fillers from there to
x = 85.75 um stand one site (0.054 um) east of their 3.0 places. In the
solver's output its M1 nodes on the rail stand at the cell pins, fillers
included (read from the node positions, not from its source), and east
of the stack they moved with the fill (84.546, 84.762 um and on
in r21, 84.510, 84.726 um and on in r23), which changes the modelled M1
to M2 vias along the stub. The sign-off's VSS script was run again by
openroad on both sign-off databases with the fillers deleted after
reading, and on the 3.1 database with the cells of cluster c21 deleted.

.. list-table:: VSS drop at ``read_data[17]``
   :header-rows: 1

   * - Database
     - Fillers
     - Drop
   * - 3.0 (r21)
     - kept
     - 19.7 mV (2.82%)
   * - 3.0 (r21)
     - deleted
     - 19.8 mV (2.83%)
   * - 3.1 (r23)
     - kept
     - 17.9 mV (2.56%)
   * - 3.1 (r23)
     - deleted
     - 19.8 mV (2.83%)
   * - 3.1 (r23), cluster c21 deleted
     - kept
     - 17.9 mV (2.56%)

Without fillers both layouts give the same drop at the same register,
and deleting the spare cluster beside it does not move the figure. The
fall to 2.56% is therefore a change in how the solver meshes the rail
under the new fill, not in the grid or the currents, and 3.1 gained no
real margin. The VSS drop of both layouts is 2.83% with the fillers left
out.

Two of the 315 output ports, ``eq_data[221]`` and ``eq_data[16]``, lost
more than 1 ps of setup at TT in func. The others moved by -0.8 to +1.8
ps, most by about +1.1 ps, because the capture reference of clk_core
changed from ``u_back/u_replay/read_data[49]`` to
``u_front/u_input/word_data[165]``, which arrives 1.1 ps later. The
launch clocks of both paths are unchanged (214.1 and 214.2 ps at the
flops). The loss lies in the net from the flop's QN to the output
inverter, and both of these nets are among the 276 moved nets. The port
nets kept their length (64.9 and 88.6 um) and their capacitance to
within 0.05 fF.

.. list-table:: East output paths, setup at TT in func, r21 against r23
   :header-rows: 1

   * - Figure
     - ``eq_data[221]``, 3.0
     - ``eq_data[221]``, 3.1
     - ``eq_data[16]``, 3.0
     - ``eq_data[16]``, 3.1
   * - slack
     - +190.1 ps
     - +150.0 ps
     - +186.8 ps
     - +177.1 ps
   * - QN net (``_0795_``, ``_0590_``)
     - 53.7 um, 31 vias
     - 89.2 um, 55 vias
     - 44.8 um, 18 vias
     - 54.0 um, 38 vias
   * - QN net capacitance (SPEF, TT)
     - 9.30 fF
     - 16.60 fF
     - 9.41 fF
     - 11.35 fF
   * - clock to QN
     - 95.4 ps
     - 115.1 ps
     - 95.9 ps
     - 102.2 ps
   * - QN wire to the inverter
     - 5.7 ps
     - 19.1 ps
     - 5.5 ps
     - 8.2 ps
   * - arrival at the port
     - 391.5 ps
     - 432.7 ps
     - 394.8 ps
     - 405.6 ps

The flop of ``eq_data[221]`` sits at the east edge (163.4, 55.1) um, and
its inverter ``_2202_`` and buffer ``output514`` 34 um west at (129.9,
72.6) um, beside those of ``eq_data[16]`` at x = 124.6 um. The new link
net ``scanbal_12_2_y`` (from ``scanbal_12_2`` at (104.4, 69.9) um to the
SI of ``u_back/u_codeq/keys[28][4]`` at x = 149.2 um) runs east along
y = 70.1 to 71.7 um on M2, M4 and M6 through the rows of these output
cells. It is the only new net with wires in the box x = 122 to 138 um,
y = 68 to 76 um around them, which also holds the start nets of two
links (``u_back/_0798_``, ``u_back/_0801_``) and 165 of the 276 moved
nets. The tracks of the last legs of ``_0795_`` into ``_2202_`` are now
held by other moved nets (``_0590_``, ``_0598_``, ``_0775_``,
``eq_data[26]``, ``net1556``, ``u_back/_0851_``), and its new route
climbs on M7 and M5 to y = 89.4 um and comes back down on M3 to M5. The
timer counts the net's coupling (3.9 fF in r21, 9.4 fF in r23) as load,
so the loss is the longer wire and not crosstalk. At SS the same path
fell from +104.7 to +47.4 ps, still above the detector path at +17.4 ps.

The timing figures come from the sign-off's TT timing script run again
by openroad on both databases with a report of these paths added, and
equal those of ``sta.tsv``. The step of the detailed route that first
moved ``_0795_`` was not traced, because its log gives only the marker
counts (294 after the first pass and 0 at the end). Shift mode was not
compared. The hold of these port paths rose (by 38.7 ps at TT for
``eq_data[221]``) and was not examined further. That the solver places
its M1 nodes at the cell pins is read from the node positions in its
current report, not from its source.
