r10: closure by class
=====================

The routed layout of commit 6274a7c (the layout of r09, unchanged) was
judged by a whole run of the sign-off command with the outline taken
into the limits as a goal (die area at most 18,336 um2), ``signoff run
signoff/bmrx.toml --record -j 8`` at commit 9ba552e, in 20 minutes. The
verdict was SIGNOFF PASS, 29 checks passed, with frozen, antenna, levels
and faults not applicable and the record written to runs/signoff.csv
rather than compared (its figures equal the committed ones). A run with
``--release`` on the same layout and limits, just before the long bench
run was added to the testbench, passed 30 checks with the record
compared (20 of 20 within 2%). The project's own checks ran on the same
layout with the SPEF of the sign-off run (``make checks checks-bad
hold-endpoints``), and the long bench run and its bad input with ``make
bench-long bench-long-bad``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 178 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every class below is closed. The worst item of each is given with its
start and end point, where it sits in the design, what limits it and the
fix that closed it in an earlier run. The reports of the worst paths are
excerpted in runs/r10_paths.txt.

Timing
------

.. list-table::
   :header-rows: 1

   * - Class
     - Final figure (r10)
     - Worst item and where it sits
     - What limits it
     - Fix at its cause (earlier record)
   * - Setup, func, SS
     - +24.7 ps, TNS 0
     - ``u_front/u_detector/wake_at[4]`` to
       ``u_front/u_detector/u_energy/prefix[22]``, the running energy sum
       of the detector's windows, in the detect region
     - a ripple carry of 20 majority and full-adder cells through the
       prefix adder, 788 ps of data path in one cycle
     - reset inputs taken off the timed paths of synthesis and high
       effort (synthesis runs document, section Reset bound in synthesis:
       -99 to -2 ps); detect region at the block's mean density (r02);
       repair after the tree and at global route with both corners (r03,
       -6.0 ps at global route to +20.5 ps extracted); unloaded repair
       cells removed (r09, +22.6 to +24.7 ps)
   * - Setup, func, TT and FF
     - +208.5 ps and +273.2 ps
     - ``u_back/u_output/eq_data[90]`` to the port eq_data[90], the east
       edge
     - the 400 ps output budget against the clock's mean arrival
     - one register and a port buffer between the gain apply units and
       the pin (plan, section Port budgets)
   * - Setup, shift, SS / TT / FF
     - +5,176 / +5,646 / +5,916 ps
     - scan_en to the SE pin of ``u_front/u_power/square[187]``
     - the tester's 3.0 ns input budget and a buffer tree of about 20
       stages to the 10,178 SE pins (1.37 ns)
     - scan_en left free in the flow's constraints, so that repair
       buffers it (r03, 124 SE pins over the slew limit before)
   * - Hold, func, SS / FF
     - +36.9 / +9.7 ps
     - at SS sd_data[24] to ``u_fifo/entries[2][24]``, the descriptor
       port; at FF the scan hop ``u_front/u_detector/u_energy/history[487]``
       to the SI pin of ``history[703]``, in the detector's sample history
     - at FF a hop with only clock-to-output (37.6 ps) between two leaves
       of the detect tree whose capture edge comes 27.6 ps later
     - hold repair at the tree and global-route stages at the fast corner
       with a 5 ps margin (r03: from -30.5 ps, 441 endpoints, to 0)
   * - Hold, shift, SS / FF
     - +37.6 / +9.7 ps
     - at SS sd_data[24] to ``u_fifo/entries[2][24]``; at FF the same scan
       hop as in func
     - as in func
     - the clk_sched and pclk trees padded at their roots to clk_core's
       insertion, so that scan_clk reaches all three trees alike (r03:
       -111.8 ps at SS and -80.2 ps at FF before, r04 +4.3 ps, r05
       +9.7 ps)
   * - Recovery and removal
     - none to judge
     - no register has an asynchronous reset or set
     - every register resets synchronously from a two-flop synchronizer
       (interface specification, section Resets)
     - the reset synchronizers' scan bypass removed (design review,
       R3-1)
   * - Clock gating
     - +175.1 ps (setup at SS)
     - ``u_front/u_detector/u_onset/onset_q`` to the clock gating check of
       ``u_cg_gain/u_cell``, the onset-to-wake path of the gain region
     - the gate sits beside the trunk, so its enable is due a trunk delay
       earlier than a leaf's
     - the gates placed as a cluster under clk_core with the trunk ending
       there (floorplan document, section Regions), so the gate's clock
       arrives at 67.8 ps
   * - Pulse width, minimum period
     - +358.9 ps, +731.9 ps (func, SS)
     - the clock pin of ``u_sched/next_lead[4]``; the read clock of the
       first replay macro
     - the flops' and macros' minimum pulse width and period at SS
     - none needed
   * - Port budgets
     - output setup +92.3 ps at SS; port skew 15.7 ps (clk_core, limit
       44.4 ps), 0.6 ps (clk_sched), 0.5 ps (pclk)
     - eq_data[90]; the clock of ``u_back/u_apply/g_unit[15].u_unit/product[6]``
       against the mean arrival at the 540 clk_core port registers
     - the east port budget of 400 ps
     - a buffer on every port (r03: 314 ports without one, then none)
   * - Slew, capacitance, fanout
     - slew 295 ps (limit 320), capacitance 15.8 fF (limit 23.0), no
       pin over; no fanout limit is set
     - slew at pin C1 of ``u_back/_1316_``; capacitance at
       ``u_back/u_replay/g_slice[2].g_half[1].u_bank/hold8844``
     - the replay macros' input nets, which carry hold cells
     - repair after the hold cells on the long nets into the macros
       (route stage); scan_en buffered (r03)
   * - Clock-pin slew
     - 28.0 ps at TT (limit 60)
     - the clock pin of ``u_back/u_apply/g_unit[1].u_unit/result[4]``
     - the leaf buffers' load
     - BUFx12f and BUFx16f tree cells with the tree's wires on M5 (flow
       settings, clock tree)

Layout
------

.. list-table::
   :header-rows: 1

   * - Class
     - Final figure (r10)
     - Worst item and where it sits
     - What limits it
     - Fix at its cause (earlier record)
   * - Global-route overflow
     - 0
     - none
     - the M6 tracks over the fourth regfile column to the cache's pins
     - only every eighth mesh strap keeps its via stacks over the macros
       (floorplan document, section Power grid)
   * - Routing
     - 0 violations, 0 opens, 0 shorts of 50,342 nets, none above M7;
       router markers 0
     - none
     - the regfile pins' ends beside the macros' M4 supply stripes
     - an M5 blockage along each pin edge during detailed routing (r03:
       about 1,100 markers before)
   * - DRC
     - 0 judged markers; 22,989 markers in 15 rules that stock blocks
       break too; 38 of 187 windows
     - none judged
     - the M6 pads of the macro grid's via stacks
     - the stacks cut to small arrays (r04: 34 markers of M6.W.2, r05: 0)
   * - LVS
     - pass (7 items), no device extraction on ASAP7
     - none
     - not applicable
     - not applicable
   * - Static IR, VDD / VSS
     - 1.94% (13.6 mV) / 1.92% (13.5 mV), limit 3%
     - VDD at ``clk_macro_buffer_5`` (119.0, 32.7 um), midway between
       two VDD bumps; VSS at ``clk_macro_buffer_1`` (87.1, 36.7 um)
     - the lateral spread of current from bumps 54 um apart
     - the M8 mesh over every rail (r05: 20.7% / 13.6% before)

Clock, power, Vt and scan
-------------------------

The clock targets are judged at SS with the 5% OCV derate of the SDC
(late 1.05, early 0.95 on cells and nets), which the clock report now
states. Insertion delay and pin to gate are late arrivals. Skew and the
spread among the four gates are the latest late arrival less the
earliest early one, with no credit for the common part of the paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Final figure (r10)
     - Limit
     - Fix at its cause (earlier record)
   * - Trunk, pin to tap point
     - 66.8 ps late, 54.0 ps early
     -
     - the root buffer beside the clock mux at the pin
   * - Pin to gate, four gates
     - 67.4 to 67.8 ps late
     - 160 ps
     - gate cluster under the pin (r03)
   * - Spread among the gates
     - 13.4 ps (0.4 ps late against late)
     - 20 ps
     - the four gates on one root net (r03)
   * - Insertion, every flop and macro pin
     - 307.5 ps late (gain region)
     - 350 ps
     - tree wires on M5 and BUFx12f/16f cells (flow settings)
   * - Skew, whole clk_core domain
     - 76.4 ps (34.0 ps late against late)
     - 80 ps
     - gated subtrees padded to the ungated branch (r03: 112 ps before)
   * - Gate enable setup
     - +175.1 ps (u_cg_gain)
     - met, no exception
     - as under Clock gating above
   * - Idle power, SS (TT)
     - 6.86% (5.86%): 1.79 mW idle against 26.1 mW full load at SS
     - 15%
     - regional gates closed outside slots (plan, section Clocks and
       gating)
   * - SLVT share
     - 9.63% of logic cells, 5.52% with taps and fill
     - 28%
     - RVT first in synthesis, LVT and SLVT only where timing needs them
   * - Scan
     - 8 chains, 10,178 flops, none left out; shift simulation passes on
       the routed netlist
     - full scan
     - chains stitched by location after placement (verification
       document, section Scan)

The skew is the class nearest its limit: 76.4 ps against 80 ps with the
derate applied as late against early on every path, 3.6 ps to spare.
Most of it is the derate on the common trunk and subtrees, 54.0 ps early
against 66.8 ps late at the tap point alone, which a common-path credit
would remove. The late arrivals alone spread over 34.0 ps. The first
version of the OCV report read 75.4 ps and 306.1 ps of insertion,
because it read the latencies pin by pin before any full timing update;
the report now updates the timing first (commit def29c0), with the
figures above.

The SS ratio of idle power is higher than the TT one because leakage is
about 8 times larger at 100 C (0.33 mW against 0.04 mW of standard-cell
leakage), while switching falls with the lower supply.

The hold margin at FF
---------------------

The +9.7 ps at FF in both modes is one path: only one data pin has less
than 10 ps, but 168 pins in func have less than 15 ps (116 of them SI
pins of scan hops, 49 D pins) and 1,237 less than 20 ps (scan hop counts
from ``make hold-endpoints`` on the r10 SPEF). The worst is the scan hop
from ``u_front/u_detector/u_energy/history[487]`` to ``history[703]``
in the detector's sample history. Its launch flop hangs on leaf
``clkbuf_leaf_22`` and its capture flop on ``clkbuf_leaf_88`` of the
detect tree, whose edge arrives 27.6 ps later at FF, and the QN output
drives SI directly, with 37.6 ps of clock-to-output. What holds the
margin there is hold repair, which stops once every path has its 5 ps
margin in the flow's own estimate at the tree and global-route stages,
and this path ends at +9.7 ps with the sign-off extraction. In func the SI
pins carry no data, since scan_en is 0, but their hold is timed like any
other. Flat timing at a top can lose a few picoseconds of hold inside a
block, so the margin is kept in the block.

Weaknesses
----------

- The gain region's enable path runs from ``onset_q`` through four
  repeater inverters that setup repair added for the register's fan-out,
  and one NAND4, to the gate. The plan fixes the path at one flop and at
  most three gates. The four repeaters form two non-inverting pairs and
  are not counted as gates there, but no check counts them.
- Skew is judged without a common-path credit, so the figure is an upper
  bound, and the 3.6 ps to spare rests on that bound.
- The paths through the memory macros, their power and the IR drop rest
  on typical-only views and are estimates.
- DRC was judged on 38 of the die's 187 windows.
