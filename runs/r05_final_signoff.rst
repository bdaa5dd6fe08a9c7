r05: whole sign-off on the reworked grid
========================================

Commit 9c9e47d, ``make route`` from a clean stage state (3 min 52 s),
then ``signoff run signoff/bmrx.toml -j 8 --record`` (about 15 min). The
verdict was SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 547 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no
           [[timing.port]] gives input_ns (the SDC has [0, 0.32] ns against the mean
           clock arrival at SS); scan_in[6] ...; scan_in[7] ...
   SIGNOFF FAIL bmrx (not signed off): 27 passed; failed: sdc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The scan inputs got their func budgets in the SDC after r04, but the
sign-off configuration named no port entry for them. It now gives
``scan_in*`` in func the converter's budget, like ``scan_out*``. A second
whole run on the same layout was started with that entry; its result is
in the closing table below when it was read, and otherwise it is open.

What changed since r04:

.. list-table::
   :header-rows: 1

   * - Item
     - r04
     - r05
   * - DRC (judged rules)
     - 34 markers of M6.W.2
     - 0
   * - constrained
     - scan_in without input delay
     - pass
   * - static IR, fed at the bumps, VDD / VSS
     - 20.7% / 13.6% (layout of r04, bump feed)
     - 1.94% / 1.92%
   * - setup, func, SS
     - +14.7 ps
     - +22.6 ps
   * - hold, func and shift, FF
     - +7.2 / +4.3 ps
     - +9.7 / +9.7 ps

The M6 fault came from the macro grid's via stacks, which left M6 pads
as tall as the 1.6 um M8 straps; the stacks are now small arrays. The
drop came from the lateral spread of current: only the M1/M2 rails
carried it east to west between bumps. A new M8 mesh of 0.144 um straps,
one over every rail and of that rail's net, covers no rail of the other
supply, joins the rails to the M9 straps at every crossing and carries
the lateral current (the floorplan document, section "Power grid").

Own checks on this layout, with the slow-corner SPEF of the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - PASS: pin to gate 67.4 to 67.8 ps, spread 0.4 ps, insertion 273.2
       to 306.1 ps, skew 32.9 ps, worst gate enable slack +162.8 ps
       (u_cg_gain); clk_sched 272.6 to 273.9 ps, pclk 306.9 to 308.1 ps
   * - SLVT share
     - PASS: 10.31% of 47,192 logic cells, 6.03% with taps and fill
   * - scan chains on the routed DEF
     - PASS: 8 chains, 10,178 flops, longest 1,658, none left out
   * - scan shift on the routed netlist
     - PASS: 13,776 bits on 8 chains
   * - four-state reset check, and its failing inputs
     - PASS, and both bad inputs fail
   * - floorplan check
     - PASS

   * - idle against full-load standard-cell power
     - PASS: 5.85%, 1.90 mW idle (441 to 1,146 ns) against 32.5 mW at
       full load (1,312 to 3,128 ns), clock tree included, from the
       workload run on the routed netlist with the typical-corner SPEF

The layout has 47,201 cells without taps and fill (3,056 of them HB
delay cells) at 59% utilization.

Both own checks that read the sign-off SPEF first failed to annotate it:
the names hold '/' as a character, and outputs that drive no net (a full
adder's unused carry) counted as unannotated drivers. Both now read the
SPEF with its own divider and count only drivers of nets.
