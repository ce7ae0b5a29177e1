Slice J: the slice from synthesis on a new machine, with the hand-off SDC by mode
=================================================================================

The build folder of runs slice I and top 24 was lost with the machine it stood on. Run slice J builds
the slice again from the committed files, ``make opl_slice-final opl_slice-views`` and then ``make
opl_slice-handoff`` on a clean build folder, with the flow of 60d13db (the flow of slice I and the
hand-off SDC written by mode) and the slice RTL of 3017ac5, which the APB change of 6a208a7 does not
touch. Six threads for every stage but the detailed route and the first ECO round, which take twelve.
It is the slice that run top 25 is built on.

Stage times (``build/opl_slice/logs/times.txt``)::

    synth 70 s, floorplan 15 s, pdn 44 s, scan 37 s, place 522 s, cts 447 s, groute 353 s
    route 5,936 s, eco 6,594 s, eco_vt 124 s, eco_trim 176 s, final 212 s
    views 14 + 56 + 57 + 57 s, hand-off views 14 + 62 + 61 s, hand-off SDC 101 s (func), 75 s (shift)

This machine is about three times slower than slice I's: the detailed route took 1 h 39 min against
29 min, on the same twelve threads, with the same markers after each pass. Part of the placement and
tree stages ran beside the testbench and mutant runs of the RTL change.

Against slice I
---------------

Every figure that the stages print repeats run slice I's::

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
    FINAL CHECKS: 0 antenna violations; VT MIX: L 14483 R 35265 SL 1862, SLVT 3.6%

Hand-off SDC
------------

``make opl_slice-handoff`` now writes ``opl_slice_func.sdc`` and ``opl_slice_shift.sdc``, each in a
session that loads both corners with the extracted SPEF before it reads the constraints. Against the
SDC that the old session wrote (routed database and slow Liberty only, no parasitics, the block-view
setting on; rerun by hand on slice J's final database for this comparison):

.. list-table::
   :header-rows: 1

   * - SDC
     - Port budgets' reference register
     - set_driving_cell
     - Modes
   * - old session
     - ``g_lane[0].u_delay.output_valid``
     - 0 ports
     - func only
   * - ``opl_slice_func.sdc`` (60d13db)
     - ``g_lane[0].u_gain.scaled[0][30]``
     - 124 ports
     - func and shift (``set_case_analysis 1`` on ``scan_en``)

Sign-off
--------

``signoff run signoff/opl_slice.toml -j 6``, both modes, without ``--record``, so that its record
check compares every figure with slice I's in ``runs/signoff.csv`` (1,938 s)::

    SIGNOFF PASS opl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    record      21 of 21 items passed
    slack       setup 1.6 ps at SS (func), hold 12.0 ps at FF
    clocks      port skew 29.3 ps (at most 44.45), clock slew 44.4 ps
    ir          0.199 % (1.39 mV)
    bench       14 of 14 items; gatesim 22 of 22 (the eleven runs, reload among them, on both netlists)
    mutants     all 86.7 % (26 of 30; 83.3 % by the design's own bench alone), control 95.0 % (19 of 20)
    coverage    100 % of lines and branches

The mutant scores are slice I's. The survivors, slice 12, 14, 30 and 31 and control 102, are
answered in ``runs/mutants-survivors.rst``.

Sign-off's timing reads each mode and corner in a session of its own and picks the budgets' reference
register in each: ``queue_tag[1][32]`` at SS, ``partial[0][30]`` at TT and ``real_count[9]`` at FF,
in both modes. The clock arrivals of the hand-off SDC's picks against those, from a session with one
corner and the SPEF loaded (``::clock_arrival::at_vertex``):

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Reference register
     - Off sign-off's pick at SS / TT / FF
   * - ``opl_slice_func.sdc``
     - ``g_lane[0].u_gain.scaled[0][30]``
     - 0.2 / 0.1 / 0.2 ps
   * - ``opl_slice_shift.sdc`` (60d13db)
     - ``g_lane[0].u_gain.queue_count[5][0]``
     - 8.3 / 18.0 / 23.9 ps
   * - ``opl_slice_shift.sdc`` (6cd3104)
     - ``g_lane[0].u_gain.scaled[0][30]``
     - 0.2 / 0.1 / 0.2 ps

The shift SDC misses: with ``scan_en`` held at 1, OpenSTA passes no clock edge through the clock gates
(the ICG's SE pin), so only the ungated registers have an arrival in that session, and the pick falls
among them. Sign-off times the gated registers and picks as in functional mode. The shift budgets are
4 ns, so the error was under 1% of a budget. From 6cd3104 the shift session applies the mode's case
analysis on ``scan_en`` once the constraints are read, so that the budgets pick their register with the
clock gates passing; ``make opl_slice-handoff`` on slice J's final database then wrote both SDCs with
``g_lane[0].u_gain.scaled[0][30]``, and the two files differ only in the period and the budgets (diff of
the two files), with ``set_case_analysis 1`` on ``scan_en`` in the shift SDC. The offsets in the last
row are the functional SDC's, measured on the same register.

Stage race
----------

The top's ``make opl_top-place`` and the slice's ``make opl_slice-handoff`` were started together on
one build folder, and both rewrote the slice's synthesis stamp: the top's make stopped at once with
``mv: cannot stat 'build/opl_slice/stamps/synth.new'``. It ran cleanly when started again a minute
later. Two makes must not share a build folder while they check the same stamps.
