Slice F: port skew at the clock tree and an ECO that routes on the routed block
===============================================================================

Run slice F rebuilds the slice from the placement of run slice D (same RTL, floorplan and placement)
with two changes in the slice branch of the clock tree stage, then routes on six threads and repairs
hold and slew in an ECO round on the routed database.

Port skew
---------

In slice D the tree builder balanced the ungated branch against the leaves of the gated tree with
chains of delay buffers, nine above the register branch and more in front of its clock gates. The
ungated registers (ingress control, credit counters, gain-link registers and gain-queue counters) then
clocked 43 to 49 ps after the registers' mean on the routed slice, against 44.45 ps (5% of the period)::

    fail port_skew/func/FF/core_clk: 0.04856 ns (at most 0.04445), u_ingress.in_last$_SDFFE_PP0P_/CLK at 0.2669, mean 0.2183

The clock tree stage now measures every port register against the mean once the tree is built, and
removes delay buffers above the latest one, nearest the split first, until it is within 3% of the
period at the fast corner. The stage's estimate reads these registers 4 to 13 ps earlier than the
routed tree, which the 3% target leaves room for. Two buffers came out::

    PORT REGISTERS: 1250, latest +30.2 ps at slow (g_lane[0].u_gain.queue_count[7][2]...), +41.0 ps at fast (...)
    UNGATED BRANCH: delaybuf_20_core_clk removed, latest port register +21.4 ps at slow, +31.3 ps at fast
    UNGATED BRANCH: delaybuf_21_core_clk removed, latest port register +21.6 ps at slow, +21.6 ps at fast

Each buffer is worth about 17 ps at SS, which the credit path from ``ing_tvalid`` and ``egr_tready``
into ``u_ingress.credit`` and ``ing_tready`` pays in setup. Before its generic hold repair the stage
also puts delay cells on side branches of hold paths that end on flops with less than 100 ps of setup
(132 cells, 130 of them HB1). The generic repair still placed an HB4 at ``u_ingress.credit[0]/D``.

ECO on the routed database
--------------------------

The ECO of slice D stopped ten minutes into the first pass of its detailed route::

    [ERROR DRT-1231] Pin g_lane\[0\].u_delay.odd_half\[5\]\[15\]$_DFF_P_/SE does not have access point

On a routed database the router runs its first three passes in incremental mode. The first pass still
creates a worker for every region of the block, loads the wires of every routed net in it, and looks up
each pin that a wire ends on among that pin's access points inside the worker. The scan enable of
SDFHx1 is an M2 strip across the cell. This flop spans the worker edge at x = 71.82 um with 5 nm of its
pin on the left, its first access point lies 14 nm in, and its wire ends on the pin in the left worker,
so the lookup finds nothing. The failure repeats on the same pin with the database's own access points
(a trial with ``-no_pin_access``), so it does not depend on pin access being computed again. The retry
then called the router again in the same session, after the aborted run. Its log shows no new reading
of the design, and its violations grew like those of a fresh route (3,271, 5,497 and 6,995 at 30, 60
and 80% of the first pass, against 2,365, 4,483 and 5,967 in the first route of the block).

The ECO stage now:

- routes again the nets on every pin with M2 shapes that lies within one track pitch (36 nm) of an edge
  of the first pass's workers (748 pins), together with the nets that the repair changed;
- takes the access points that the first route stored in the database (``detailed_route
  -no_pin_access``). A cell that the ECO adds or resizes borrows those of a cell with the same master and
  orientation on the same tracks, and the repair uses only masters that the routed block holds;
- repairs slew before it releases the delay cells, so that no delay cell becomes a repeater;
- puts hold delay cells on side branches first, the smallest that covers the missing hold, and then runs
  the generic hold repair with a setup margin of 5 ps;
- legalises only new and resized cells, and stops on a failed route instead of retrying in the session.

On slice F the first pass ran through in 27.6 minutes on six threads without DRT-1231, where slice D's
database had stopped at 60 to 70% of it twice. The 677 nets routed again left 3,260 violations after
it. The third pass, whose workers start five global-routing cells earlier, then stopped on the same
kind of pin, 11 nm across one of its own edges (gcell line 254, x = 144.78 um), after 65 minutes::

    ECO INPUT: setup -23.2 ps, hold -3.5 ps, 61 slew misses
    ACCESS POINTS: 7 of 7 new or changed cells take a neighbour's, 0 without
    WORKER BOUNDARIES: 748 pins on M2 within a track of a region's edge
    ECO: 7 cells added or changed, 677 nets routed again
    [INFO DRT-0199]   Number of violations = 3260.
    [ERROR DRT-1231] Pin g_lane\[0\].u_meter.energy_low\[1\]\[1\]$_DFF_P_/SE does not have access point

The ECO of slice F therefore has no result, and the final stage, GDS and sign-off ran on the routed
database without a repair round (``ECO_REPAIR=0``).

Results
-------

Port registers against the registers' mean, measured on the extracted routed database one corner a
session, the way sign-off measures them (the same script reproduces slice D's sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice D
     - Slice F
   * - Latest port register, FF (limit 44.45 ps)
     - +48.6 ps
     - +29.6 ps
   * - Latest port register, TT
     - +45.8 ps
     - +23.6 ps
   * - Latest port register, SS
     - +43.1 ps
     - +20.4 ps
   * - Tree stage, setup / hold
     - -6.6 / -11.4 ps
     - -0.2 / +14.8 ps
   * - Global route after repair, setup / hold
     - +4.6 / n/a
     - +3.8 / -0.2 ps, no overflow
   * - Detailed route
     - 0 markers, 87 min on 8 threads
     - 0 markers, 163 min on 6 threads
   * - Routed, extracted: setup at SS
     - +2.4 ps
     - -23.2 ps (see below)
   * - Routed, extracted: credit path setup at SS
     - +35.2 ps
     - +39.3 ps
   * - Routed, extracted: hold at FF / TT
     - -27.1 / -10.0 ps (sign-off)
     - -10.0 / +16.0 ps

Sign-off's timing groups on slice F's final database without an ECO round
(``signoff run signoff/opl_slice.toml -D build=build/sliceF --only timing``) confirm the port skew and
show what the missing ECO leaves::

    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.023199 ns (at least 0), beat_data[63]$_DFF_P_/QN to g_lane[1].u_meter.partial[1][16]$_DFF_P_/D; 6 of 14593 endpoints miss
            fail hold/func/FF: -0.00966 ns (at least 0), egr_tready to u_ingress.credit[0]$_SDFF_PN0_/D; 1 of 14593 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/FF: 61 pins over; worst _53898_/B 0.3767 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/*: nothing fails under the pending row opl_slice:clocks:port_skew/*: remove the row
    SIGNOFF FAIL opl_slice (not signed off): 5 passed; failed: slack, clocks; open: electrical

Port skew passes at every corner in both modes, and hold at FF is down to one endpoint at -9.7 ps.
Setup and slew now miss on the nets of one placement buffer, which only the ECO round can repair on
the routed database.

What failed or went unchecked
-----------------------------

- Slice F's routed database misses setup by 23.2 ps at SS on a placement buffer net (``place5020``,
  BUFx10 driving 72 pins), whose routed wire gives 376 ps of slew at FF against 320. The global route
  read it as met. Only an ECO round that routes can repair it.
- Slice F has not run ``signoff`` whole: only the timing groups, above.
- The ECO's detailed route failed (DRT-1231 in its third pass). The worker-edge rule covers the first
  pass only, while every incremental pass and every repair pass loads the existing wires of the workers
  it runs, on edges at any global-routing cell line. It also routes 677 nets again to reach the few pins
  that can fail, and those reroutes left 3,260 violations, so the route ran over an hour. The fix that
  remains is to find the wires that end on a pin away from all of its access points and route only
  their nets again.
- The ECO times both corners in one session, where the port budgets count from another reference
  register than in sign-off's one-corner sessions: it read hold at the credit flops as -3.5 ps where a
  one-corner FF session reads -10.0 ps. Its 10 ps hold margin covers most of that difference, not all
  of it with certainty.
- The clock tree stage's side-branch cells did not reach ``u_ingress.credit[0]``, so the generic repair
  put an HB4 at its D pin.
