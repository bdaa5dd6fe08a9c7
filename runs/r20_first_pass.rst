r20: first full pass of release 3.0, and the rebuilds of 1.0, 1.1 and 2.0
=========================================================================

The grade's layout of run r19 was routed, filled and put through the
ECO stage (``make fast``, commit 2d232c3), and its views were built
(``make fast-views``). The whole sign-off of bmrx_fast then ran once,
without the release bars, into ``build/signoff/bmrx_fast`` (-j 8, 54
minutes beside other runs). In the same session the 1.0, 1.1 and 2.0
layouts were rebuilt, to show that the grade's changes to shared files
(the shared constraints' period variable, the views' constraint folder)
leave them as released.

First pass
----------

The sign-off gave SIGNOFF FAIL with 29 checks passed. Two failed:

* goals, 4 of 5: hold at FF in func was +7.228 ps against the goal of
  +9 ps (shift +9.834 ps).
* record: runs/signoff.csv had no row for bmrx_fast yet, as at every
  first pass.

Everything else passed: bench (18 runs of the 1.1 bench at 0.80001 ns,
the counters_rc runs included), mutants, coverage, gatesim, rtl, equiv,
frozen (ports, pins, pin order and outline equal to the 1.0 routed DEF),
DRC, LVS, slack at every corner in both modes, clocks, electrical and
IR. The period goal read period_ns 0.8.

.. list-table:: Figures of the first pass
   :header-rows: 1

   * - Figure
     - 1.0 (runs/signoff.csv)
     - 3.0 first pass
   * - synthesized cells
     - 39,328 (1.1: 39,850)
     - 39,453
   * - setup at SS, func / shift
     - +24.7 ps / +5,176 ps
     - +17.4 ps / +5,247.8 ps
   * - setup at TT / FF, func
     - +208.5 / +273.2 ps
     - +155.3 / +212.4 ps
   * - hold at FF, func / shift
     - +9.659 / +9.659 ps
     - +7.228 / +9.834 ps
   * - power
     - 82.45 mW
     - 91.51 mW
   * - IR drop, VDD / VSS
     - 1.94% / 1.92%
     - 1.63% / 2.82%
   * - wire
     - 364,143 um
     - 362,782 um

The worst hold path at FF runs from the slot descriptor input sd_data[11]
through its port buffer and the FIFO's write mux to u_fifo/entries[1][11]
(and entries[0][11], [3][11] at +7.3 ps)::

                              0.0000    0.1344 v input external delay
     5    5.8456    0.0192    0.0177    0.1532 v input312/Y (BUFx2_ASAP7_75t_R)
     1    0.5690    0.0064    0.0184    0.1716 v u_fifo/_401_/Y (AO32x1_ASAP7_75t_R)
                                        0.1716   data arrival time
                    0.0123    0.0007    0.1534 ^ u_fifo/entries[1][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1614   clock uncertainty
                              0.0029    0.1644   library hold time
                                        0.0072   slack (MET)

At 1.0 the worst hold path was a scan hop of the detector history. Here
the input delay's reference is the mean arrival of clk_sched, and the
capturing FIFO word sits on a leaf 19 ps later than the launching
reference, so the port path has less hold room than any register pair.
The layout's own repair held hold with its 5 ps margin and did not see
the 9 ps goal.

Fix
---

The ECO stage on the routed database (``flow/eco.tcl``) now repairs
hold below the layout's ECO margin, at the fast corner in both modes,
and ``flow/fast_settings.tcl`` sets that margin to 12 ps for the grade.
1.0's margin stays 0, so its ECO stage finds nothing to repair, as
before. On the grade's routed database the stage found 38 hold ends
below 12 ps, one setup end and four slew and capacitance
violations, inserted 18 hold buffers, resized two
cells and added one buffer for setup, and routed them again. The
figures after the fix are those of run r21.

Rebuilds of 1.0, 1.1 and 2.0
----------------------------

.. list-table:: Rebuilds in this session
   :header-rows: 1

   * - Release
     - Built from
     - Result
   * - 1.0
     - the working folder, then a clean clone of 2d232c3
     - routed DEF sha256 cd926dc7… in both; every view (LEF, five
       Liberty models, two SDCs) equal to ``views/`` byte for byte
   * - 1.1
     - the working folder, ECO stages on the 1.0 database
     - every view equal to ``views/1.1`` byte for byte; routed DEF
       sha256 230699db…
   * - 2.0
     - a clean clone of 2d232c3
     - routed DEF sha256 d2004b22…, the sha256 of runs r15 and r16;
       ``make compact-views-digest`` passes (GDS and SPEF equal to the
       release with the write time set aside, netlist equal), and
       ``make compact-views-digest-bad`` fails on the changed netlist

The three digests are in ``runs/routed_defs.sha256``, which ``make
defs-check`` compares with a build. The shared constraints now take
clk_core's period from a variable, and the 1.0 DEF of the clean clone,
built entirely with them, equals the working folder's.

What went unchecked
-------------------

Releases 1.0, 1.1 and 2.0 were not signed off again in this run; their
release run is r22. The own checks on the 3.0 layout ran after the fix
(run r21).
