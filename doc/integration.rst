Integration notes
=================

bmrx is delivered to the DSP's top-level integration as a hardened,
flat block with the views below. ``make views`` builds them from the
routed layout (``build/pnr/7_eco``) into ``build/views``, and
``make views-commit`` copies the LEF, Liberty and SDC views into
``views/``, where the sign-off command's rebuilt check compares them
with the ones just built. The GDS, netlist and SPEF are built only,
never committed. The figures in these notes are from run r09 (routed
layout of commit 6274a7c, views of commit 491ce8e).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``bmrx.gds``
     - the routed block merged with the ASAP7 cell layouts; the nine
       memory macros have no layout in the kit and stand as empty cells
       of their names
   * - Scan-inserted netlist
     - ``bmrx.v``
     - the routed netlist with the eight scan chains, clock trees, hold
       and port buffers and the tap cells, without fill
   * - SPEF
     - ``bmrx.spef``
     - the routed layout extracted with the platform's rules, equal to
       the sign-off extraction; its divider is ``|`` because the flat
       netlist's names hold ``/`` as a character
   * - SDC
     - ``bmrx_func.sdc``, ``bmrx_shift.sdc``
     - the two modes' constraints as timed on this layout, with every
       port budget's reference register written out
   * - LEF abstract
     - ``bmrx.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, and every
       layer from M1 to M9 blocked over the whole block
   * - Liberty
     - ``bmrx_func_ss.lib``, ``_tt``, ``_ff``, ``bmrx_shift_ss.lib``,
       ``_ff``
     - extracted timing models, one per mode and corner
   * - Clock report
     - ``bmrx_clock_report.txt``
     - trunk, regional gate and per-region latencies of clk_core, and
       the latencies of clk_sched and pclk, at SS

Each timing model is written in a session with only its own corner's
libraries loaded. With several corners loaded, the fast model would take
the slow clock-to-output and hide hold misses at the top. The models are
written from the mode's constraints without their driving cell, because
the model would otherwise add that cell's delay to every arc. The
models' ``area`` attribute is the area of the block's cells and macros (9,943 um2),
and the block's footprint is the LEF's 169.776 x 108.000 um.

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

The die is 169.776 x 108.000 um (18,336 um2). The converter bus enters
on the west edge and the equalizer bus leaves on the east edge, both on
M4. Clocks, resets, the slot descriptor port, APB and scan are on the
north edge on M5, with clk_core at its centre. Pins stand on a 0.384 um
pitch. The order of the pins is given in the floorplan document, section
Pins. Signals inside the block use M2 to M7, and M8 and M9 carry only
its power grid, so the top routes nothing over the block.

Supply
------

VDD and VSS are M9 straps 1.6 um wide across the whole height of the
block, one strap of each rail every 5.4 um and the two rails 2.7 um
apart. The block expects the DSP's bumps on these straps as the plan
describes (section Supply feed points). Fed there, the static drop at
sign-off is 1.94% on VDD and 1.92% on VSS, inside the 3% per rail of the
specification, so the block takes the whole budget and leaves none for
a level above it. The macros' power is estimated from their typical
views and a stated figure, so the drop is an estimate too.

Clocks
------

clk_core, clk_sched and pclk each drive only their own clock mux, and
scan_clk drives the three muxes through one buffer, so each clock pin
has a small load. The mean
arrival at the registers, as the sign-off command measures it (midway
between early and late), is:

.. list-table:: Mean clock arrival at the registers (ps)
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

At SS, the late arrival of clk_core is 66.8 ps at the tap point of the
trunk and 273.5 to 307.5 ps at the flops and macro clock pins, a skew of
34.0 ps over the whole domain. The clock report lists the trunk, each
regional gate and each region:

.. list-table:: clk_core late arrival by region at SS (ps)
   :header-rows: 1

   * - Region
     - Sinks
     - Minimum
     - Maximum
   * - detect
     - 6,901
     - 283.9
     - 290.7
   * - replay
     - 575
     - 273.5
     - 299.1
   * - gain
     - 1,554
     - 303.4
     - 307.5
   * - output
     - 272
     - 294.5
     - 297.2
   * - ungated
     - 658
     - 288.8
     - 296.6

clk_sched reaches its 145 registers at 272.8 to 274.2 ps and pclk its
90 registers at 306.3 to 307.5 ps. The Liberty models carry these
latencies in every arc, so the top balances its own clock tree against
the models, not against a latency in the SDC.

Port timing
-----------

The port budgets of the specification are set against the mean clock
arrival of the port's clock, through a reference register near that
mean (``-reference_pin`` in the hand-off SDC). The converter inputs have
320 ps of input delay and the equalizer outputs 400 ps of output delay
on clk_core, the slot descriptor port 1.8 ns on clk_sched and APB 4.5 ns
on pclk. The models' setup, hold and clock-to-output arcs are what the
top must meet. The block's own hold slack is +9.7 ps at FF in both
modes, which leaves the few picoseconds that hold inside a block can
lose in a flat timing run at the top.

The resets are asynchronous inputs with the minimum lengths of the
interface specification (section Resets). They are bounded to one core
period, which the top's reset tree must meet.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: six on clk_core
of 1,657 or 1,658 flops, one on clk_sched of 145 flops and one on pclk
of 90 flops. The chains are built from SDFH flops, which have only an
inverted output, so chains 0, 1, 3, 4, 5 and 6 invert the shifted
pattern and chains 2 and 7 pass it true. In shift mode scan_mode and
scan_en are held high, scan_clk clocks every flop through the clock
muxes, and the shift mode's SDC times the chains and the functional
ports on scan_clk. In functional mode both are held low.

Not delivered
-------------

The memory macros have typical views only, so every arc that passes
through one of them is an estimate. The timing models have no power or
noise data. The models leave out the exceptions with ``-through`` or
``-to``, which bound only the paths between the block's own
asynchronous clocks, so they are tighter than the block there.
