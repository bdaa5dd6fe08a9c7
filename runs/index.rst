Kerrera-BMRX runs
=================

One row for each run that decided something. Slacks are at the slow
corner in func mode unless the row says otherwise; hold is at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 5c6311e
     - synthesis
     - -2 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 8,776
   * - r02
     - 319206e
     - placement
     - +24.7
     - 0
     - not run
     - 0.097 (placement)
     - not run
     - 9,796
   * - r03
     - 2da8f78
     - routed, GDS
     - +20.5 (sign-off)
     - 0
     - +1.8 func, -80.2 shift (FF)
     - 0 (global route)
     - 0 signal, 72 to 262 supply (router)
     - 9,984 (58.2%)
   * - r04
     - 72b3fd5
     - whole sign-off
     - +14.7
     - 0
     - +7.2 func, +4.3 shift
     - 0
     - 34 (M6.W.2, sampled windows)
     - 10,141 (59.1%)
   * - r05
     - 9c9e47d
     - whole sign-off
     - +22.6
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,000 (59%)
   * - r06
     - a70ebc3
     - whole sign-off, SIGNOFF PASS
     - +22.6
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,000 (59%)
   * - r07
     - a82ae39, views 16840b5
     - whole sign-off, SIGNOFF PASS, hand-off views
     - +22.6
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,000 (59%)
   * - r08
     - 4a6fd49
     - clean checkout to GDS, views, SIGNOFF PASS
     - +22.6
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,000 (59%)
   * - r09
     - 491ce8e (layout 6274a7c)
     - clean checkout to GDS, views, SIGNOFF PASS
     - +24.7
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,003 (58.9%)
   * - r10
     - 9ba552e (layout 6274a7c)
     - whole sign-off with the outline goal, SIGNOFF PASS, closure record
     - +24.7
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,003 (58.9%)
   * - r11
     - e27f2cd (release 1.0, layout 6274a7c)
     - clean checkout to GDS, views, SIGNOFF PASS with --release, record renewed
     - +24.7
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,003 (58.9%)
   * - r12
     - 10b835c and d09c56f (ECO 1 layout)
     - ECO 1 on the routed 1.0 database, bmrx_eco1 SIGNOFF PASS, record written
     - +24.7
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,016 (58.9%)
   * - r13
     - 6298c59 (release 1.1; layouts 6274a7c and ECO 1)
     - clean checkout to both layouts and views, SIGNOFF PASS with --release for bmrx and bmrx_eco1, records renewed
     - +24.7
     - 0
     - +9.7 func and shift
     - 0
     - 0
     - 10,003 and 10,016 (58.9%)
   * - r14
     - 9f8744e with the settings of 80efd7b (compact trials)
     - five trial placements and global routes of the compact outline, no overflow in any
     - 0 (on the global routes, chosen trial)
     - 0
     - not run
     - 0 (1.6% of the die above the routing supply)
     - not run
     - 9,837 (64.2%)
   * - r15
     - 52c598b, views 9cf732c, record 151530a (compact layout)
     - compact layout to GDS, bmrx_compact SIGNOFF PASS (31 passed), record written, IR of the stacked rows
     - +21.5
     - 0
     - +10.5 func and shift
     - 0
     - 0
     - 10,082 (65.8%)
   * - r16
     - ec7d82a (release 2.0; rows' drop from 492b1dc)
     - clean checkout to all three layouts and views, SIGNOFF PASS with --release for bmrx, bmrx_eco1 and bmrx_compact, records renewed unchanged
     - +24.7, +24.7, +21.5
     - 0
     - +9.7, +9.7, +10.5 func and shift
     - 0
     - 0
     - 10,003, 10,016 and 10,082
   * - r17
     - 0cfd2d0 build, report of c30b80b (1.1 layout at 800 ps)
     - the routed 1.1 layout timed at 800 ps on its sign-off SPEF, no new layout
     - -64.2
     - -21,550.1 (749 endpoints)
     - not run
     - n/a
     - n/a
     - 10,016 (1.1)
   * - r18
     - 2d232c3 (grade's synthesis)
     - synthesis at 800 ps, three netlists
     - -40 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 8,815
   * - r19
     - 2d232c3 (grade's trial)
     - placement and global route of 3.0
     - -6.7 (global routes, repaired)
     - -11.8
     - 0 (flow)
     - 0 (2.3% of the die above the routing supply)
     - not run
     - 9,894 (57.7%)
   * - r20
     - 2d232c3 (first full pass of 3.0; rebuilds of 1.0, 1.1, 2.0)
     - routed, GDS, views, bmrx_fast SIGNOFF FAIL (goals: hold; record: no row yet), 29 passed
     - +17.4
     - 0
     - +7.2 func, +9.8 shift
     - 0
     - 0
     - 10,169 (59%)
   * - r21
     - e07dd0f (hold ECO margin of 3.0)
     - routed, GDS, views, the checks that the fix moves pass, record written, own checks
     - +17.4
     - 0
     - +11.0 func and shift
     - 0
     - 0
     - 10,169 (59%)
   * - r22
     - 25db45e (release 3.0; ECO and 2.0 runs again from 609c65b)
     - clean checkout to all four layouts and views, SIGNOFF PASS with --release for bmrx, bmrx_eco1, bmrx_compact and bmrx_fast, routed DEFs equal to their digests
     - +24.7, +24.7, +21.5, +17.4
     - 0
     - +9.7, +9.7, +10.5, +11.0 func and shift
     - 0
     - 0
     - 10,003, 10,016, 10,082 and 10,169
   * - r23
     - be3f97f (ECO of 3.1), record rows c0f136d
     - spares and scan links on the routed 3.0 database, routed, GDS, views, bmrx_spare SIGNOFF FAIL (record: no row yet), 30 passed, record written, own checks
     - +17.4
     - 0
     - +11.1 func and shift
     - 0
     - 0
     - 10,294 (60.0%)
   * - r24
     - 571f0ab (release 3.1)
     - clean checkout to all five layouts and views, SIGNOFF PASS with --release for bmrx, bmrx_eco1, bmrx_compact, bmrx_fast and bmrx_spare, routed DEFs equal to their digests, own checks
     - +24.7, +24.7, +21.5, +17.4, +17.4
     - 0
     - +9.7, +9.7, +10.5, +11.0, +11.1 func and shift
     - 0
     - 0
     - 10,003, 10,016, 10,082, 10,169 and 10,294
   * - r25
     - ceedd35 (ECO 2 of 3.2), bench 1ef40ad
     - metal-only ECO 2 on the routed 3.1 database, routed, GDS, views, bmrx_eco2 logic checks on the first ECO database, sign-off in two parts (layout, timing and logic checks 24 passed; function checks), record written, own checks, masks
     - +17.4
     - 0
     - +11.1 func and shift
     - 0
     - 0
     - 10,294 (60.0%)
   * - r26
     - 89468fb (release 3.2)
     - clean checkout, shared part, six releases side by side; the 3.0 sign-off killed for memory (47 GB machine), run stopped; no check had failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r27
     - 249377a (release 3.2, three lanes)
     - clean checkout, shared part, releases in three lanes; not ended in its session: SIGNOFF PASS with --release for bmrx_fast, bmrx_spare and bmrx_eco2 (goals 9 of 9); bmrx_eco1 and bmrx_compact running with no check failed, bmrx not started; 3.2 DEF rebuilt equal to r25's
     - +17.4, +17.4, +17.4 (3.0, 3.1, 3.2)
     - 0
     - +11.0, +11.1, +11.1 func and shift
     - 0
     - 0
     - 10,169, 10,294 and 10,294
   * - r28
     - 675f1be (release 3.2, four lanes)
     - clean checkout to all six layouts and views, SIGNOFF PASS with --release for bmrx, bmrx_eco1, bmrx_compact, bmrx_fast, bmrx_spare and bmrx_eco2 (goals 9 of 9, cells added, removed, resized and moved 0), routed DEFs equal to their digests, 3.2 DEF equal to r25's, own checks with their bad inputs; 16,423 s
     - +24.7, +24.7, +21.5, +17.4, +17.4, +17.4
     - 0
     - +9.7, +9.7, +10.5, +11.0, +11.1, +11.1 func and shift
     - 0
     - 0
     - 10,003, 10,016, 10,082, 10,169, 10,294 and 10,294
   * - r29
     - ea84cc4 to 48f89fa (release 3.3, first layout)
     - 3.3 sources, new layout of their netlist with the spare stage, sign-off of logic, layout and timing (19 passed); spare reach 11.84 um on 3.1's grid, grid set to 10.8 um; the review's row R-1 led to the refused-lead floor rule
     - +13.3
     - 0
     - +11.4 func and shift
     - 0
     - 0
     - 60.3% utilization on 3.1's spare grid
   * - r30
     - 333e531 (release 3.3)
     - layout again from synthesis, routed, GDS, views, SIGNOFF PASS for bmrx_repair (30 passed, goals 5 of 5, record 20 of 20, without --release); record of bmrx_repair; own checks with their bad inputs; DEF rebuilt equal from a clean clone of c7f9ba4; CI passed in 941 s from a clean clone of 698844e
     - +16.0
     - 0
     - +11.0 func and shift
     - 0
     - 0
     - 10,301 (60.0%)
   * - r31
     - fb96c40 to 51ce69e (release 3.4, two layouts)
     - 3.4 sources and tests, two reviews of the floor rule (rows F-1, F-4 and F-5 led to the band of flat windows), new layout with the spare stage and the sign-off's timing checks; first layout's shift hold +8.6 ps at FF, second with the ECO reading the constraints after extraction; spare grid 10.4 um, chains of at most 1,363
     - +16.4
     - 0
     - +13.1 func and shift (first layout +10.6 func, +8.6 shift)
     - 0
     - 0 router markers
     - 60.4% utilization at placement
   * - r32
     - 51ce69e (release 3.4, clean checkout)
     - make signoff from a clean clone: layout rebuilt with a DEF equal to r31's, own checks before the command passed, SIGNOFF FAIL for bmrx_mend (28 passed, coverage ended on its 60-minute time-out); with patience 3 (12e4515) bench, coverage and mutants passed in the working build; 10,993 s
     - +16.4
     - 0
     - +13.1 func and shift
     - 0
     - 0
     - 7,658 (62.4%)
   * - r33
     - d34912b (release 3.4, clean checkout)
     - make signoff from a clean clone with patience 3 and the edge slots of floor_burst: layout rebuilt with a DEF equal to r31's, own checks before and after the command passed with their bad inputs (hand mutants 16 of 16 killed), SIGNOFF PASS for bmrx_mend (30 passed, record 20 of 20); release 3.4 signed off
     - +16.4
     - 0
     - +13.1 func and shift
     - 0
     - 0
     - 7,658 (62.4%)
