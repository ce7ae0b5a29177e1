Top placement and the spine width
=================================

The first top floorplan took the slice outline straight from its 54% utilization at the plan's
aspect, which left a 74.8 um spine in a 401.8 x 251.1 um outline. The top synthesised to about
80,000 cells (11,900 um2 with scan flops) against the plan's 18,000, so the spine and channels had
13,286 um2 beside the banks for 11,886 um2 of cells. The placer raised its target density from 0.75
to 0.90, and the first placement stopped in timing repair after 1,893 s::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

The spine was sized from the top's own cells instead. With two slices and the spine across the top and
two slices and one channel down, a 1.6:1 outline needs 1.6 (2h + c) = 2A/h + S, for a slice core of
area A = 21,300 um2, height h, channel c = 11.88 um and spine S. Each micron of slice height widens the
spine by about 6 um.

.. list-table::
   :header-rows: 1

   * - Spine S (um)
     - Density of the top's cells in the free area
   * - 84
     - 69%
   * - 88
     - 64%
   * - 92
     - 61%
   * - 96
     - 57%
   * - 100
     - 54%

The pick is S = 96 um: the slice core became 166.4 x 128.0 um (1.30:1), the top 433.7 x 271.1 um (1.600:1)
with a 98.4 um spine and 11.82 um channels. The floorplan stage now prints the figure and stops above
65%::

    SPINE: cells 11704 um2 with scan, free 20998 um2, density 55.7% (limit 65%)

The second top placement then placed globally at a density of 62% and repaired to -151.6 ps
(TNS -18.7 ns over 658 endpoints, SLVT 3.2%), but detailed placement left 199 cells unplaced::

    [ERROR DPL-0036] Detailed placement failed.

The cells are spine logic (solver operands, store-bank and stream flops, repair buffers). Placement
legalises within 500 sites and 100 rows by default, about 27 um, which is less than the distance from
some cells to the nearest free site beside a slice. The third run widened the search window for the
top (``-max_displacement {4000 800}``, which the placer took in microns). Repair gave the same
figures as the second run, to the picosecond::

    final |  30 | 3602 | 325 | 0 | 159 | +0.0% | -151.575 | -9841.6 | -18687.4 | 658 | u_solver.g_lane\[4\].u_lane.result\[13\]$_DFF_P_/D

and this time every cell was legalised (90,395 cells, average displacement 4.1 um, largest 91.4 um),
but the placement check then failed on the physical cells of the floorplan::

    [WARNING DPL-0004] Placed in rows check failed (379).
    [ERROR DPL-0033] detailed placement checks failed.

The 379 cells are end caps and taps (``PHY_EDGE_ROW_441_2_Left_474``, ``TAP_TAPCELL_ROW_554_2_5216``
and others) in rows that the floorplan cut around the slices and the banks. Why they no longer lie in
a row after detailed placement is not yet known; the top has no placed checkpoint, and the next run
must write the database before the check so that the failing rows can be read.

The worst setup path of the second run runs from ``u_solver.g_lane[0].u_lane.s1_gain`` to
``g_lane[4].result[13]`` through about 1.2 ns of wire buffers: a register that synthesis shared
between lanes was placed far from some of its loads. Timing-driven global placement was off for the
top to save run time; both are open.

A wider spine for the route (runs top 26a to 26d)
-------------------------------------------------

Run top 25's detailed route needs four and a half to five hours on this machine, and its first passes
leave thousands of violations in the spine (35,101, 7,229 and 6,260). Runs top 26a to 26d are trials
of a wider spine, to see whether more room lowers the local cell and pin density that the router
meets, judged at placement as the flow places it. The slice's views were taken early, from its placed checkpoint of this build (one
session a corner, estimated wires, ideal clock), so that the trials could run beside the slice's
rebuild, and every trial places the synthesis of run top 25 on the same views. The floorplan keeps
its form: the spine takes TOP_SPINE_DENSITY of its free area, and a taller channel holds the outline
near 1.6:1. Placement on four threads, at a lower priority than the slice's route.

Density counts the cells' area and signal pins in 5 um squares (over 1,000 squares with cells in
each trial); a square over 22.5 pins per um2 gets the global route's padding.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline, spine
     - Place density
     - Legalised WNS / TNS (ps)
     - 4_PLACE WNS / TNS (ps)
     - Cell density p90 / max
     - Pins per um2 p99 / max, squares over 22.5
     - Wire (um), M2 use
   * - top 26a, the flow as run top 25
     - 446.1 x 271.1 um (1.646:1), 110.8 um, channel 11.8 um
     - 0.66
     - -62.4 / -22,268.5
     - -23.3 / -1,619.7
     - 0.69 / 0.88
     - 21.3 / 24.3, 5
     - 1,079,245, 56.0%
   * - top 26b, TOP_SPINE_DENSITY 44, channel 30 um
     - 464.6 x 289.2 um (1.607:1), 129.2 um, channel 29.9 um
     - 0.66
     - -16.4 / -412.2
     - -10.1 / -65.8
     - 0.69 / 0.91
     - 23.5 / 30.4, 22
     - 1,037,305, 35.8%
   * - top 26c, as 26b
     - same
     - 0.52
     - -105.3 / -30,010.1
     - -79.5 / -3,329.7
     - 0.56 / 0.72
     - 20.4 / 25.0, 4
     - 1,129,346, 41.6%
   * - top 26d, as 26b
     - same
     - 0.60
     - -58.7 / -10,126.9
     - -62.1 / -2,173.3
     - 0.64 / 0.81
     - 22.0 / 28.5, 10
     - 1,070,103, 37.9%

Run top 26a legalises to run top 25's -62.4 ps, so the early views change nothing before repair. The
wider spine alone (26b) times far better, because the solver and the store find room near their
loads, but the placer still fills its clusters to the target density, so the local density does not
fall and the densest squares get denser: the select strip of AO32x1 and OR4x1 cells that run top 16's
markers sat in reaches 30.4 pins per um2, and a second cluster of AO21x1, INVx1 and NOR2x1 cells near
x 200 to 230 um, y 75 to 80 um reaches 29.8. The usage figure of M2 falls only because the wider
outline and the channels add tracks where no cell stands. Spreading the cells (26c, 26d) lowers the
density but costs more timing than the wider spine gains.

No trial promises a faster route without a timing cost, so the top stays on run top 25's floorplan
and placement. The trials' detailed routes were not run, so their route times are not known.
