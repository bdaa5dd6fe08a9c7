r04: first whole sign-off run
=============================

Commit 72b3fd5 with the whole layout rebuilt by ``make route`` (the
database, GDS and picture of the ECO stage), then
``signoff run signoff/bmrx.toml -j 8 --record`` in 16 min 53 s. The
verdict was SIGNOFF FAIL: 26 checks passed and two failed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  crossings    7 of 7 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  exceptions   3 of 3 items passed, 585 s
   FAIL  constrained  18 of 19 items passed, 585 s
           fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  sdc          23 of 23 items passed, 586 s
   PASS  coverage     3 of 3 items passed, 639 s
   PASS  macros       11 of 11 items passed, 818 s
   PASS  bench        16 of 16 items passed, 853 s
   PASS  routing      5 of 5 items passed, 855 s
   PASS  rtl          6 of 6 items passed, 889 s
   PASS  gatesim      20 of 20 items passed, 913 s
   PASS  power        6 of 6 items passed, 928 s
   FAIL  drc          3 of 4 items passed, 936 s
           fail rule/M6.W.2: 34 of 'Max. vertical width of M6 : 640nm' at (130.90, 65.94) in bmrx, (133.78, 65.94) in bmrx, (136.66, 65.94) in bmrx and 31 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +14.7 / +200.7 / +266.0 ps
   * - hold slack, func, SS / TT / FF
     - +28.6 / +13.3 / +7.2 ps
   * - hold slack, shift, SS / TT / FF
     - +25.3 / +6.9 / +4.3 ps
   * - clk_core latency (mean arrival at SS), skew
     - 260 ps, 27.7 ps
   * - clock-pin slew at TT
     - 28 ps
   * - port skew
     - 18.4 ps
   * - placed cells, utilization
     - 47,107, 59.1%
   * - core, die
     - 165.456 x 103.680 um, 169.776 x 108.000 um
   * - power in the workload
     - 82.5 mW, of which 61.0 mW is the macros' stated power
   * - static IR drop, fed at every M9 pin shape
     - 0.60% (4.2 mV)
   * - router markers
     - 0
   * - lines and branches covered
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - 100%, 95% (one survivor: the top bit of BURSTS)

Two faults followed. The func constraints gave the scan inputs no input
delay, which the placed-design check could not see while the chains were
unstitched; they now get the budget of their chain's domain. The DRC
deck found 34 shapes on M6 taller than the 640 nm width limit where an M8
strap crosses the cache macro's M5 straps, in the 38 of 187 windows that
it sampled; the via stacks of the macro grid leave M6 pads as tall as the
M8 strap. The IR figure fed at every M9 pin shape shows little, so the
feed points are now the DSP's bumps (the plan, section "Supply feed
points").
