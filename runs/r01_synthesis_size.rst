r01: first synthesis and the detector size
==========================================

Commit 5c6311e (the counts) and 37dc6b9 (the script). The first synthesis
of the full RTL at the slow corner was run for each accepted detector size,
at medium effort, with the nine macros as black boxes. Counts include
buffers, ties and the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - NUM_WINDOWS = 2
     - 3
     - 4
   * - u_front/u_detector
     - 9,950
     - 12,644
     - 17,034
   * - u_front/u_power
     - 3,813
     - 3,816
     - 3,758
   * - u_front/u_loop
     - 1,807
     - 1,837
     - 1,847
   * - u_front/u_input
     - 776
     - 777
     - 776
   * - u_back/u_apply
     - 6,592
     - 6,651
     - 6,659
   * - u_back/u_codeq
     - 2,289
     - 2,187
     - 2,009
   * - u_back/u_replay
     - 1,909
     - 1,905
     - 1,720
   * - u_back/u_output
     - 543
     - 543
     - 543
   * - schedule, registers, APB, FIFO, cache
     - 3,232
     - 3,199
     - 3,262
   * - top level, clock cells, synchronizers
     - 1,426
     - 1,465
     - 1,359
   * - total
     - 32,337
     - 35,024
     - 38,967

The planned size was 49,000 instances with three windows. Four windows
come nearest, so NUM_WINDOWS is 4 (Lmax 128, D_MIN 104). At high effort
the netlist has 39,929 cells, 10,170 of them registers, and 8,776 um2
(2,889 um2 of macros); synthesis estimates the 888.9 ps clock missed by
2 ps, on an eq_data output register to its port.

The design stays well below the plan even at four windows. The plan's
per-unit estimates were above the synthesized counts for every arithmetic
unit: the power estimator takes 3,800 cells against 6,700 planned, and
the detector with three windows 12,600 against 20,000. One known part of
the difference is the onset search, which keeps only the last rising
crossing of the look-back range and not the test results of every
sample. No function was cut and nothing
was padded. The corrected planned size is therefore about 40,000
synthesized cells, and about 44,000 placed instances once scan flops,
taps and repair buffers are in (43,900 at r02); the locked limit of
65,400 synthesized cells is met with room.
