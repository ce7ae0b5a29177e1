Slice I: the slice from synthesis with the current flow
=======================================================

``flow/cts.tcl`` (351cf46) and ``flow/eco.tcl`` (30146e3 to 7080e9c) changed after run slice H, so
``make`` ran the slice's stages again from the floorplan on (``flow/common.tcl`` changed too). Run slice
I is that rebuild, ``make opl_slice-final opl_slice-handoff`` in a separate checkout of 04b11f1 whose
build folder started from a copy of slice H's, so that synthesis, whose inputs had not changed, was not
run again. The floorplan, scan and placement checkpoints came out byte for byte as slice H's. The top
is still built on slice H's views (runs top 14 to 23).

Stage times (six threads, twelve for the detailed route and the first ECO round)::

    floorplan 6 s, pdn 28 s, scan 16 s, place 214 s, cts 171 s, groute 146 s
    route 1,837 s, eco 1,929 s, eco_vt 46 s, final 67 s, hand-off views 59 s
    eco_trim 57 s, final 69 s (flow of d74697a)

Against slice H:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice H (flow of 471a2c3)
     - Slice I (flow of 04b11f1 and d74697a)
   * - Placement
     - WNS 11.5 ps
     - WNS 11.5 ps
   * - Tree
     - WNS -0.2 ps
     - WNS -0.7 ps
   * - Global route gate
     - setup 3.8 ps, hold -0.2 ps
     - setup 3.9 ps, hold -3.0 ps
   * - Detailed route
     - 11,961 violations after the first pass, 0 after seven, 32 min
     - 11,819 after the first pass, 0 after eight, 29 min
   * - ECO input
     - setup -23.2 ps, hold -3.5 ps, 61 slew misses
     - setup 5.3 ps, hold -6.3 ps, 9 slew misses
   * - First ECO round
     - 26 faster, 5 slower, 9 cells added or moved
     - 0 faster, 5 slower, 3 buffers, 7 delay cells and 1 hold buffer (11 cells added or moved); 0
       markers after five passes
   * - Second ECO round
     - setup 11.1 ps, hold 11.6 ps
     - setup -13.2 ps at its input, 5 cells faster (+6.7 ps), then one hold swap: setup -1.5 ps, hold
       12.2 ps
   * - Third ECO round
     - (none)
     - 5 flops of the gain stage to SLVT: setup +0.1 ps, hold 12.2 ps
   * - Final
     - setup 11.1 ps, hold 11.6 ps (fast)
     - setup 0.1 ps, hold 12.2 ps (fast); SLVT 3.6%; 0 antenna violations

The second ECO round's hold swap cost 8.2 ps of setup on the reset paths from ``rst_n`` into
``g_lane[*].u_gain.previous``: the hold swap checks the setup slack at the cell's own output before it
swaps, and not the paths after it. The third ECO round (``flow/eco_trim.tcl``) now runs at both levels
(d74697a) and took those five flops to SLVT::

    TRIM INPUT: setup -1.5 ps (TNS -5.6), hold 12.2 ps (TNS 0.0), 0 slew misses
    TRIM: 1250 port registers, 269 clock buffers above them kept
    TRIM SETUP ROUND 0: 5 endpoints within 0 ps, setup 0.1 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), 0 slew misses
    TRIM: 5 cells swapped, SLVT 3.6%

With the flow of 4aa9d21, whose third round may also slow the port registers' clock buffers under a
port-skew guard, the round made the same five swaps and wrote the same ``6_3_eco.odb`` byte for byte
(port skew 29.3 ps), so the final stage and the sign-off below stand for the current flow.

The hold swap itself sits in ``flow/vt_swap.tcl``, which the top's first two ECO rounds read as well;
it is left as it is, since a change there runs the top's first ECO round again (1 h 39 min).

Sign-off
--------

``signoff run signoff/opl_slice.toml -D build=<slice I's build folder> -j 7 --record``, both modes,
705 s::

    SIGNOFF PASS opl_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    slack setup/func/SS   0.001583 ns, rst_n to g_lane[0].u_gain.previous[3][0]   (slice H: 0.014156)
    slack hold/func/FF    0.011962 ns                                              (slice H: 0.006589)
    clocks port_skew      0.029320 ns (at most 0.04445); clock slew 44.4 ps (at most 60)
    electrical slew/SS    worst _72582_/C 0.2829 ns (at most 0.32)
    ir drop/VDD           0.199 % (at most 1), 1.39 mV
    mutants               86.7 % (26 of 30); control 95 % (19 of 20)
    power                 37.91 mW on the workload at TT

``runs/signoff.csv`` now holds slice I's figures; the record check is not applicable in a run that
writes them. Setup at SS has 1.6 ps left where slice H had 14.2 ps, on the reset paths that the second
ECO round's hold swap slowed.

The slice's own checks, each run on its own on slice I's final database, pass: Vt mix 3.61% SLVT of
51,611 cells (utilization 61.36%), clock tree (1,022 buffers, 161 gates, 6,930 sinks, latency 323.0 to
437.9 ps), scan shift (12 chains, the longest 577 flops, 0 failed) and idle power 5.87%. The checks
that read the whole design (flat timing, the whole design's Vt mix and idle power) need a top built on
slice I's views, which has not been run.
