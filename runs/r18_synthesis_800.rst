r18: synthesis of the grade at 800 ps
=====================================

The grade's synthesis script (``tools/synth_fast.tcl``) is the 1.0
script with the grade's constraints (clk_core at 800 ps) and four
threads. Three netlists were made from it before the first placement,
each from the 1.1 sources with or without a change to the detector's
window energies. The first two ran by hand into scratch folders outside
the repository, the third is ``make fast-synth`` at commit 2d232c3.
Cells are counted by synthesis with the nine macros, as at 1.1.

Findings
--------

With the 1.1 sources unchanged, a tighter clock gave no faster adder.
The synthesis estimate of the layout misses 800 ps by 103 ps, with its
latest path from the wake register u_front/u_detector/wake_at[5] into
g_window[2].energy: two inverters and the history select, then a ripple
chain of 19 full adders and majority cells. The select
(``history_used``, from the words counted since the wake) entered the
subtraction at the foot of its carry chain.

Writing the select after a plain subtraction in the RTL changed
nothing. Synthesis folded the two sums back into one operand with the
select at its foot and missed by 97 ps on the same class of path. The
subtraction was then written as a Kogge-Stone prefix tree in a module of
its own (``bmrx_subtract``, kept as a level of hierarchy like every
module), with the select after it. That moved the window energies out of
the latest paths. The estimate then misses by 40 ps, at the east output
registers, which layout places against their pins with a port buffer,
and the next path is the power unit's partial sum (-35.8 ps by the
estimate). Every register and
its next-state function is as at 1.1 (``make fast-rtl-eq``).

.. list-table:: Synthesis of the grade (SS, 800 ps unless noted)
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Estimate against the clock
     - Latest path by the estimate
   * - 1.1 at 888.9 ps (1.0 script, ``make eco1-synth``)
     - 39,859
     - 8,768.9
     - -15 ps
     - u_energy/span[4] to g_window[3].energy[23]
   * - 1.1 sources, grade's script
     - 38,170
     - 8,641.3
     - -103 ps
     - wake_at[5] to g_window[2].energy[137]
   * - select written after the subtraction
     - 39,640
     - 8,809.6
     - -97 ps
     - wake_at[5] to g_window[1].energy[153]
   * - prefix-tree subtractor (``fast/det_energy.patch``)
     - 39,462
     - 8,814.7
     - -40 ps
     - u_output/eq_data[82] to its port

The grade's netlist has 397 cells fewer than 1.1's (1.0%) and 0.5% more
area. Synthesis took 73 s of processor time for the chosen netlist.

What went unchecked
-------------------

Only effort high was tried (the 1.0 setting); the chosen netlist was
placed before any other setting was needed. The estimate's slack is not
a sign-off figure, and the placement of run r19 judged it.
