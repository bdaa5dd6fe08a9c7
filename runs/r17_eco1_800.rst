r17: the routed 1.1 layout timed with clk_core at 800 ps
=========================================================

Before any work on release 3.0, the routed layout of release 1.1
(``build/eco1/pnr/eco1.def``, rebuilt in this session at commit 0cfd2d0
and equal to the release, since its views equal ``views/1.1`` byte for
byte) was timed at SS in the functional mode with the constraints of the
grade (clk_core at 800 ps, every other clock, budget, derate and
uncertainty as at 1.0). The parasitics are the sign-off SPEF of that
layout, extracted by the sign-off command's parasitics check (run into
``build/signoff/bmrx_eco1``). No new layout was made. The report comes
from ``make fast-eco1-800`` (``scripts/timing_classes.tcl``, commit of
this record), which times every endpoint once and sorts it into a path
class and a unit.

Findings
--------

Of 21,704 endpoints, 749 fail, by up to 64.2 ps. 745 of them are
register-to-register paths inside clk_core, spread over six units, and
the other four are the bound of the APB crossing into clk_core. Every
port path, gate enable and macro path still meets 800 ps, but the east
output keeps only 3.3 ps and the west input 9.4 ps.

.. list-table:: Every path class at 800 ps (SS, func)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - TNS (ps)
   * - register to register (clk_core)
     - 19,828
     - 745
     - -64.2
     - -21,524.1
   * - crossing bound, pclk to clk_core
     - 230
     - 4
     - -11.2
     - -26.0
   * - east output (eq_*)
     - 272
     - 0
     - +3.3
     - 0
   * - west input (conv_*)
     - 256
     - 0
     - +9.4
     - 0
   * - into the macros
     - 714
     - 0
     - +20.2
     - 0
   * - crossing bound, clk_sched to clk_core
     - 87
     - 0
     - +31.0
     - 0
   * - north output
     - 43
     - 0
     - +57.5
     - 0
   * - gate enable (u_cg_*)
     - 4
     - 0
     - +86.2
     - 0
   * - north input
     - 226
     - 0
     - +148.4
     - 0
   * - reset bound
     - 7
     - 0
     - +512.5
     - 0
   * - crossing bounds out of clk_core
     - 37
     - 0
     - +570.7
     - 0

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - Unit
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Worst path
   * - u_front/u_detector
     - 366
     - -64.2
     - -12,877.6
     - wake_at[4] to u_energy/prefix[22], and span[4] to the window
       energies g_window[*].energy
   * - u_back/u_apply
     - 186
     - -63.8
     - -3,198.8
     - u_codeq/apply_code[2] to g_unit[1].u_unit/product[10]
   * - u_front/u_power
     - 32
     - -59.6
     - -1,096.5
     - square[375] to sample_power[32]
   * - u_front/u_loop
     - 110
     - -58.8
     - -3,314.6
     - loop_code[0] to corrected[28]
   * - u_back/u_codeq
     - 18
     - -52.0
     - -312.6
     - u_front/u_loop/cq_push to u_codeq/count[5]
   * - u_sched
     - 26
     - -50.0
     - -634.5
     - u_fifo/read_bin[1] to u_sched/next_last_m1[14]
   * - u_back/u_output
     - 7
     - -21.4
     - -89.6
     - u_rst_core_core/stage2 to u_output/eq_source_id[2] (the
       synchronized core reset into the output stage)
   * - u_regs (APB crossing bound)
     - 4
     - -11.2
     - -26.0
     - u_apb/held_word[3] to u_regs/access_rdata[2], through ECO 1's
       read terms

The macro paths: out of the eight register files +370.9 ps, into them
+242.1 ps, out of the cache +315.6 ps, into the cache +20.2 ps (from the
core reset synchronizer to the cache's address pins).

The worst path, in the report's own terms::

                        0.0    0.0   clock clk_core (rise edge)
                32.8    1.5  289.2 ^ u_front/u_detector/wake_at[4]$_SDFF_PP0_/CLK
                            1077.2   data arrival time
                      800.0  800.0   clock clk_core (rise edge)
                28.9    1.3 1039.1 ^ u_front/u_detector/u_energy/prefix[22]$_DFF_P_/CLK
                      -26.7 1012.4   clock uncertainty
                       31.3 1043.6   clock reconvergence pessimism
                      -30.6 1013.0   library setup time
                             -64.2   slack (VIOLATED)

Its budget is 800 + 239.1 (capture arrival) - 289.2 (launch arrival) +
31.3 (pessimism removal) - 30.6 (setup) - 26.7 (uncertainty) = 724.0 ps,
against 788.0 ps of data path: a chain of one full adder and 16 majority
cells behind the wake select of the prefix sum, all of them SLVT
already. The window energies fail the same way, with the history select
at the foot of a ripple chain. The Vt swap has nothing left to give on
these paths, so synthesis or the RTL has to shorten them (the plan,
section "Faster grade and release 3.0").

What went unchecked
-------------------

Only setup at SS in func was timed, which is what 800 ps changes. Hold
and the shift mode do not depend on clk_core's period. The report's path
classes are taken from the endpoint's worst path, so a macro's read path
counts under the register that it reaches; the macro paths are therefore
timed apart, as above.
