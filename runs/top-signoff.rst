The top's first whole sign-off run
==================================

``signoff run signoff/opl_top.toml -j 8 --record`` ran on run top 6 routed (``6_final.odb``,
``6_final.gds``, the synthesised netlist of run top 6), with slice G's views and its own whole run of
the current tree (``SIGNOFF PASS``, 27 checks passed) under ``build/signoff/opl_slice``. The
configuration was that of 18dcd84, which listed no clock-domain crossing; f3ccb7d lists them. Both
modes, ``func`` and ``shift``, were judged. The checks in the order in which they ended, with the
seconds since the start::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  bench        14 of 14 items passed, 150 s
    PASS  structure    6 of 6 items passed, 157 s
    PASS  coverage     4 of 4 items passed, 175 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 212 s
    FAIL  crossings    1 of 2 items passed, 331 s
    PASS  macros       11 of 11 items passed, 1333 s
    PASS  parasitics   3 of 3 items passed, 1393 s
    FAIL  electrical   7 of 13 items passed, 1394 s
    FAIL  slack        38 of 42 items passed, 1408 s
    PASS  corners      11 of 11 items passed, 1418 s
    PASS  gatesim      20 of 20 items passed, 1568 s
    PASS  power        4 of 4 items passed, 1664 s
    FAIL  lvs          6 of 7 items passed, 1910 s
    FAIL  ir           0 of 2 items passed, 2185 s
    PASS  exceptions   3 of 3 items passed, 2767 s
    PASS  constrained  19 of 19 items passed, 2769 s
    FAIL  clocks       12 of 16 items passed, 2769 s
    PASS  sdc          21 of 21 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 4041 s
    FAIL  routing      4 of 27 items passed, 4074 s
    PASS  rtl          6 of 6 items passed, 4349 s
    FAIL  drc          3 of 10 items passed, 5917 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL opl_top (not signed off): 20 passed; failed: crossings, routing, ir, drc, lvs, slack, clocks, electrical; open: size; not applicable: fro

What failed, and why
--------------------

- crossings: the configuration listed no ``[[crossing]]``, so the 996 crossings between ``apb_clk`` and
  ``core_clk`` were unlisted. With the entries of f3ccb7d (the command channel's synchronisers, the two
  resets and alive levels, and the held buses on both sides as qualified), ``signoff run --only
  crossings`` on the same layout passes 8 of 8 items.
- slack: setup -43.9 ps at SS in ``func``, 23 of 29,548 endpoints, the worst from ``ing1_tvalid`` into
  a fine clock gate's enable; one egress output -2.1 ps; hold -13.2 ps at FF in both modes on bank 4's
  SRAM write data (``runs/top-route.rst`` gives the causes).
- electrical: 229 pins over the slew limit at SS, 33 at TT and 30 at FF, in both modes, the worst on the
  egress port buffers (0.523 ns against 0.32).
- clocks: port skew 62.1 ps at SS and 48.9 ps at TT against 44.45 ps (``egr3_tdata[16]`` and 140 other
  port registers at SS); clock slew 63.2 ps against 60 at TT on seven of bank 4's entry registers.
- lvs: 17 shorts, where the capped detailed route left its markers.
- ir: 9.07% on VDD (63.5 mV inside slice 3) and 17.19% on VSS (120 mV inside slice 1) against 2%. The
  node voltages of the check's own files show that the best-fed cells of the spine already sit 24 mV
  below VDD and 62 mV above VSS, so most of the loss lies between the 20 source points of each net
  and the rails, not inside the slices.
- routing: 23 of 27 items fail, on the technology LEF's rules (cut spacing on V3 to V5, end-of-line
  keep-outs and spacing on M2 to M6), nearly all at x 211 to 218 um and y 104 to 114 um, the square
  where the capped detailed route left 113 of its 124 markers; one more end-of-line keep-out between
  VSS and ``egr1_tdata[35]`` at the east edge.
- drc: 7 of 10 items fail, on rules that stock blocks do not break (M3 width, M4 bends and spacing, M5
  spacing and others), at x 211 to 218 um, y 104 to 114 um, the square of the route markers.
- size (open, listed): 80,529 cells against 54,000.

mutants passed: by the design's own bench alone, 86.7% of the general draw and 90.0% of the control
draw; the survivors it names (2, 11, 23, 93, 97) are those already answered in
``runs/mutants-survivors.rst``.

Every miss has a row in ``signoff/pending`` with its figure.

The project's own checks on the routed top
------------------------------------------

``checks/run_all.sh`` (three threads) ran beside the sign-off run on the same databases. The flat
timing sessions ran on their own with the same command, two threads each, to end before this state
was recorded::

    bank_read      3 cycles for every bank, the farthest bank 6 at 152.9 um          CHECK PASS
    vt_mix_top     top 104,110 cells, SLVT 12.85%; whole design 310,530 cells, 6.72%  CHECK PASS
    clock_tree_top core_clk 1,558 buffers, 200 gates, 13,131 sinks, 23 levels,
                   register latency 499.8 to 705.7 ps, setup skew 410.2 ps;
                   apb_clk latency 95.7 to 132.9 ps, setup skew 53.7 ps             CHECK PASS
    scan_shift_top 24 chains and 48 in the slices, 14,133 flops, longest 597          CHECK PASS
    idle_power     slice 5.87% (routed slice G)                                       CHECK PASS
    FLAT TIMING func slow:  setup -83.5 ps (41 failing), hold 14.7 ps, ing* setup -36.1, egr* setup -9.9
    FLAT TIMING func fast:  setup 139.5 ps, hold -13.2 ps (4 failing), ing* hold -7.8
    FLAT TIMING shift slow: setup 183.4 ps, hold 19.8 ps                                CHECK PASS
    FLAT TIMING shift fast: setup 556.0 ps, hold -13.2 ps (3 failing)

The clock tree check first failed on the routed top for want of a ``core_clk`` skew: its single
pattern over the skew report gave ``core_clk``'s 410.2 ps to ``apb_clk``, a fault in the check's
reading of a report with two clocks, mended in dcd8efb; the figures above are from the mended check.
The skew of 410.2 ps is the timer's figure against ``u_slice1/core_clk``, a slice's clock pin, whose
latency inside the slice the top's report does not add; the spread over the top's own registers is
205.9 ps.

The worst flat setup paths in ``func`` start at ``scan_in`` ports and end at the slices' first scan
flops: the functional mode gives scan ports the port budget of 355.6 ps, and the path then crosses
the channel into a slice. The top alone, timed with the slice's Liberty view, does not show them.
The ``ing1_tvalid`` path is the clock gate enable of the top's own report; the hold misses are bank 4's
SRAM write data and, at FF in ``func``, ``ing0_tdata[53]`` into a slice.

The slice's scan shift (12 chains, longest 577, CHECK PASS) ran on a scan stage rebuilt in a separate
folder from the same synthesised netlist (equal SHA-256), since the slice's scan-stage checkpoint was
not in this build folder. The whole-design idle power and the bisection check ended later in the same
run of the checks::

    idle_power_top load: cells 137.4 mW, clock 34.8 mW; idle: cells 12.2 mW, clock 9.4 mW
                   ratio 8.91% (parasitics from both levels' final SPEF)              CHECK PASS
    bisection      module step 4 cycles, radio step 8, PASS_MAX 125, measured 126      CHECK PASS
