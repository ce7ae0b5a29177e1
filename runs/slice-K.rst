Slice K: the slice from synthesis again, after a machine change
===============================================================

The build folder of run slice J and run top 25 was lost with the machine it stood on. Run slice K
builds the slice again from the committed files on a clean build folder, ``make opl_slice-views`` and
then ``make opl_slice-handoff``, with the flow of 1f17c57 (the flow of run slice J, 60d13db, and the
pin-density padding fix of ``flow/groute.tcl``, which runs at the top only: the slice sets no
``PIN_DENSITY_LIMIT``) and the slice RTL of 3017ac5. Six threads for every stage but the detailed
route and the first ECO round, which take twelve. It is the slice that run top 27 is built on.

Stage times (``build/opl_slice/logs/times.txt``)::

    synth 71 s, floorplan 12 s, pdn 45 s, scan 30 s, place 482 s, cts 457 s, groute 433 s
    route 5,122 s, eco 4,818 s, eco_vt 78 s, eco_trim 100 s, final 136 s
    views 13 + 50 + 46 + 41 s, hand-off views 9 + 45 + 45 s, hand-off SDC 71 s (func), 71 s (shift)

The hand-off views ran beside the top's floorplan to tree stages (``make -j2``).

Against slice J
---------------

Every figure that the stages print repeats run slice J's (and so run slice I's)::

    4_PLACE: WNS 11.5 ps, TNS 0.0 ps
    5_CTS: WNS -0.7 ps, TNS -0.7 ps
    GLOBAL ROUTE GATE: setup 3.9 ps, hold -3.0 ps, limit 50 ps
    route: 11,819 violations after the first pass, then 1,406, 891, 25, 13, 2, 2 and 0
    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO: 11 cells added or moved, wires of 52225 nets taken off, 0 nets without guides
    ECO route: 11,736 violations after the first pass, then 1,411, 945, 15 and 0
    ECO RESULT: setup -1.5 ps, hold 12.2 ps, 0 slew misses
    TRIM: 5 cells swapped, SLVT 3.6%
    TRIM RESULT: setup 0.1 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), 0 slew misses, port skew 29.3 ps
    FINAL: setup 0.1 ps at slow, 168.6 ps at fast, hold 20.6 ps at slow, 12.2 ps at fast
    FINAL CHECKS: 0 antenna violations

Both hand-off SDCs count every port budget from ``g_lane[0].u_gain.scaled[0][30]`` (506 budgets
each), as slice J's did, keep the 124 driving cells and set ``scan_en`` to 0 (func) and 1 (shift).

The slice's views for the top were written again at the start of the next working session, since
the new checkout's ``flow/views.tcl`` is newer than the views; the four files came out byte for byte
as before (MD5 compared), so the top's floorplan stamp held and no top stage ran again.

Sign-off
--------

``signoff run signoff/opl_slice.toml -j 2``, both modes, without ``--record``, so that its record
check compares every figure with the recorded ones in ``runs/signoff.csv``; at the lowest priority
beside the top's detailed route on fourteen threads, so it took 8,883 s (slice J: 1,938 s at six
jobs). Its check lines are in ``runs/signoff-slice-K.txt``; the figures come from its report::

    SIGNOFF PASS opl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    record      21 of 21 items passed
    slack       setup 1.6 ps at SS (func), hold 12.0 ps at FF
    clocks      port skew 29.3 ps (at most 44.45), clock slew 44.4 ps
    ir          0.199 % (1.39 mV)
    bench       14 of 14 items; gatesim 22 of 22
    mutants     86.7 % (control 95.0 %)
    coverage    4 of 4 items

These are slice J's figures. Run slice K is the slice that sign-off judged last.
