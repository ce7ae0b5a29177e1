Top size by module
==================

The top synthesizes to 86,070 cells (flat, run top 5), against 36,000 planned and 54,000 allowed by
sign-off's size check. ``make opl_top-size`` synthesizes the same RTL with the same settings but keeps
the hierarchy, so that each module's cells can be counted. Without the optimization across module
edges the total is 93,251 cells, 8% above the flat count, so the shares below are close but not exact.

RTL of commit dec313b, ``build/opl_top/reports/synth_by_module.txt``, standard cells only (the area
of the window store includes its eight SRAMs of 702 um2):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - Solver lanes, 16, with their 8 x 12 multipliers
     - 25,184
     - 3,096
   * - Window store, 8 banks with staging and write queues
     - 19,040
     - 8,232
   * - Solver operand ring
     - 9,169
     - 1,220
   * - APB register file
     - 6,466
     - 825
   * - Solver level ring and tables
     - 6,375
     - 743
   * - Attack stage
     - 4,399
     - 601
   * - Crossbar
     - 4,316
     - 479
   * - Stream register slices and links
     - 3,860
     - 610
   * - Solver reciprocal root
     - 3,644
     - 440
   * - Window sequencer
     - 2,803
     - 318
   * - Core control and active set
     - 2,756
     - 420
   * - Solver, other (module sums, radio sum, control, glue)
     - 5,065
     - 635
   * - Resets and command channels
     - 174
     - 26
   * - Total
     - 93,251
     - 17,645

The solver is 53% of the cells, and its 16 lanes alone are 27%. An 8-lane build would take about
12,600 cells out of the lanes, and leave the operand ring, the level ring, the tables and everything
outside the solver as they are, so the top would stay near 74,000 cells flat. The 54,000 allowed are
out of reach without a different solver datapath. The plan's estimate of 18,000 cells for the whole
top is below what the window store, the register files and the attack stage take without any solver.

What was not done: no module was synthesized alone, and no lane count other than 16 went through this
report.
