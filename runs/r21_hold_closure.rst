r21: hold closure of release 3.0
================================

The one class whose closure differs from 1.0's is hold at FF. At 1.0
the worst hold path was a scan hop of the detector history, +9.7 ps,
held there by the layout's 5 ps hold margin. On the grade's first full
pass (run r20) the worst was the slot descriptor input sd_data[11] into
the FIFO's words, +7.228 ps, under the +9 ps goal.

Cause and fix
-------------

The input budget counts from the mean arrival of clk_sched at its
registers, and the FIFO words that sd_data[11] reaches sit on leaves 19
ps after that mean at FF, so a port path with a buffer and one mux has
less hold room than any register pair. The layout's hold repair works to
5 ps and never saw the goal. The ECO stage on the routed database now
repairs hold below the layout's ECO margin at the fast corner in both
modes, and the grade's settings give that margin as 12 ps, 3 ps above
the goal for the spread between the layout's timing and the sign-off's.
The whole layout was built again with that setting (``make fast``, 10
minutes on eight cores). Every stage up to the ECO gave the
same timing as in run r20 (setup -23.4 ps at one end after extraction,
as before). The ECO stage found 38 hold ends below 12 ps,
one setup end and four slew and capacitance violations, inserted 18 hold buffers, resized two cells, added
one buffer for setup, and routed them with no router marker.

.. list-table:: Before and after the hold fix (sign-off, bmrx_fast)
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - hold at FF, func / shift
     - +7.228 / +9.834 ps
     - +11.003 / +11.003 ps
   * - hold at SS, func / shift
     - +28.3 / +26.4 ps
     - +41.6 / +39.6 ps
   * - setup at SS, func / shift
     - +17.38 / +5,247.8 ps
     - +17.38 / +5,247.8 ps
   * - setup at TT / FF, func
     - +155.3 / +212.4 ps
     - +155.3 / +212.4 ps
   * - IR drop, VDD / VSS
     - 1.63% / 2.82%
     - 1.63% / 2.82%
   * - power
     - 91.51 mW
     - 91.52 mW
   * - goals of bmrx_fast
     - 4 of 5 (hold func FF)
     - period and hold goals met

The sign-off of the fixed layout ran the checks that the fix can move
(parasitics, slack, IR, power, goals, rebuilt, frozen, electrical,
clocks, DRC, LVS, equiv) into ``build/signoff/bmrx_fast``, and all
passed. Its goals check also reported the two goals of the locked
limits (samples per cycle, die area) as unmeasured, because the run
left out the bench and placement checks that measure them; the release
run r22 judges every check. The record run of bmrx_fast (``--record``
with the record checks) wrote its rows into ``runs/signoff.csv``.

Setup by class at 800 ps
------------------------

The setup report by class and unit (``make fast-timing``, the grade's
constraints on the fixed layout and its sign-off SPEF at SS) against the
same report on the routed 1.1 layout of run r17:

.. list-table:: Worst setup slack by class at 800 ps, SS, func (ps)
   :header-rows: 1

   * - Class
     - 1.1 layout (r17)
     - 3.0 layout (r21)
   * - register to register, clk_core
     - -64.2 (745 failing)
     - +17.4
   * - east output
     - +3.3
     - +56.7
   * - west input
     - +9.4
     - +60.3
   * - gate enable
     - +86.2
     - +106.7
   * - crossing bound, pclk to clk_core
     - -11.2 (4 failing)
     - +112.4
   * - crossing bound, clk_sched to clk_core
     - +31.0
     - +123.3
   * - into the macros
     - +20.2
     - +152.0
   * - reset bound
     - +512.5
     - +537.0

No endpoint of the 21,704 fails. The APB crossing's read terms and
the prefix sums were synthesized again at the grade's target, where the
1.1 netlist had them built for 888.9 ps. The port paths also have more
room than on the 1.1 layout; which stage gave it was not traced.

Own checks on the fixed layout
------------------------------

The project's checks ran on the fixed layout in the working folder, with
the sign-off SPEFs of this run, each with its bad input:

.. list-table:: Own checks of 3.0 (run r21)
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - floorplan (``make fast-floorplan``)
     - pass, 57.7%, detect 59.0%, gain 58.1%
     - 3,400 buffers in the detect region: fails on 64.0% and 74.3%. The
       2,400 buffers of 2.0's bad input reached 69.8% in the region but
       left the utilization inside 1.0's wider band, so the copy takes
       more here
   * - scan chains and shift, placed and routed netlist
     - pass, 8 chains, 10,178 flops, 13,776 bits
     - the broken chain fails both
   * - reset check and long burst-count run, 3.0 sources at 0.80001 ns
     - pass (long run 56 s, 65,544 bursts)
     - both reset bad inputs and the BURSTS[15] mutant fail
   * - clock report on the SS SPEF, 800 ps
     - insertion 300.8 ps, skew 71.0 ps, pin to gate 67.6 to 68.0 ps,
       spread 13.5 ps, enable +106.7 ps (u_cg_replay)
     - fails on the 1 ps limit and on a stale SPEF
   * - idle power at SS (TT beside it), bench at 0.80001 ns
     - 6.86%, 1.99 mW idle against 29.0 mW (5.87% at TT)
     - fails on 1% and on a stale SPEF
   * - SLVT share
     - 9.81% of logic cells (5.91% with taps and fill)
     - fails on 1%
   * - views check on the 3.0 views
     - pass
     - the fast model with slow delays, and a LEF pin off its edge
   * - RTL comparison with 1.1 (``make fast-compare``, ``make
       fast-rtl-eq``)
     - three seeds pass; 14,523 equivalence cells proven
     - the changed output stage fails both

The first run of the power check timed its bench at 1.0's period,
because the bench takes the period only from a plusarg and the check
passed none (7.01% at the 888.9 ps windows). The check's harness now
passes the grade's period, and the figure above is at 0.80001 ns.

What went unchecked
-------------------

The setup margin at SS in func (+17.4 ps) has no goal (design review,
row F-4). The IR drop on VSS (2.82%) is the figure with least room in
the grade, and the ECO's buffers did not move it.
