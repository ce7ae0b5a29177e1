Slice P: the slice signed off again on a new machine
====================================================

Run slice P takes run slice O's routed slice (``6_route.odb``, unchanged) and runs the first ECO round
in full again, with the flow of f2aad77 (``ECO_ROUTE=all``), then the later rounds, the final stage,
the views for the top and the hand-off views: ``make opl_slice-final opl_slice-views
opl_slice-handoff``, twelve threads for the round's route. Its databases are the ones that the top of
run top 31 is built on. The held-route check (20b1c08) and the stamp change (80183d2) came after its
rounds had started; a later make keeps its round databases with ``make -o``.

Stage times (``build/opl_slice/logs/times.txt``; synthesis to route as run slice O)::

    eco 24 + 4,523 s, eco_vt 22 + 81 s, eco_trim 26 + 122 s, final 126 s, views 8 + 39 + 42 + 41 s

Every figure repeats run slice K's and run slice N's::

    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO route: 11,736 violations after the first pass, then 1,411, 945, 15 and 0
    ECO RESULT: setup -1.5 ps, hold 12.2 ps, 0 slew misses
    TRIM: 5 cells swapped, SLVT 3.6%
    TRIM RESULT: setup 0.1 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), 0 slew misses, port skew 29.3 ps
    FINAL: setup 0.1 ps at slow, 168.6 ps at fast, hold 20.6 ps at slow, 12.2 ps at fast

The abstract (``views/opl_slice.lef``) is the same file as run slice O's (MD5 compared); the timing
views of the slow and fast corners differ from run slice O's, whose round had moved 98 nets.

Sign-off
--------

``signoff run signoff/opl_slice.toml -j 6``, whole, both modes, without ``--record``, beside the top's
power grid to placement stages and a held-route trial on three threads; 1,518 s. Its check lines are
in ``runs/signoff-slice-P.txt``; the figures come from its report::

    SIGNOFF PASS opl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    record      21 of 21 items passed
    slack       setup 1.6 ps at SS (func), hold 12.0 ps at FF
    clocks      port skew 29.3 ps (at most 44.45), clock slew 44.4 ps
    ir          0.199 % (1.39 mV)
    routing     6 of 6; drc 3 of 3; lvs 7 of 7
    bench       14 of 14 items; gatesim 22 of 22
