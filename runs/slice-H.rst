Slice H: the slice built again from synthesis on a new machine
==============================================================

The build folder of runs slice F and G was lost with the machine it stood on. Run slice H builds the
slice again from the committed files, ``make opl_slice-final opl_slice-views opl_slice-handoff`` on a
clean build folder, with the flow of 471a2c3: the frozen RTL of 3017ac5, six threads for every stage
but the detailed route, which took twelve. It is the slice that the top of run top 14 is built on.

Stage times (``build/opl_slice/logs/times.txt``), 6,890 s in all::

    synth 36 s, floorplan 7 s, pdn 25 s, scan 24 s, place 285 s, cts 171 s, groute 176 s
    route 2,056 s (twelve threads), eco 3,823 s (six threads; its detailed route of the whole block)
    eco_vt 46 s, final 76 s, views 5 + 24 + 22 + 22 s, hand-off views 62 s

Placement, tree and global route::

    4_PLACE: WNS 11.5 ps, TNS 0.0 ps
    5_CTS: WNS -0.2 ps, TNS -0.2 ps
    GLOBAL ROUTE GATE: setup 3.8 ps, hold -0.2 ps, limit 50 ps

The detailed route on twelve threads: 11,961 violations after its first pass (7 min 52 s), then 1,454,
1,044, 34, 5, 5 and 0, 32 min 18 s in the router, peak 19.6 GB.

From there on the run repeats run slice G's figures exactly, though slice G's route ran on six
threads: the ECO input, the threshold swaps, the cells added and every pass of the ECO's detailed
route are the same::

    ECO INPUT: setup -23.2 ps, hold -3.5 ps, 61 slew misses, SLVT 3.6%
    ECO THRESHOLDS: 26 cells faster, 5 slower, SLVT 3.6%
    ECO: 9 cells added or moved, wires of 52224 nets taken off, 0 nets without guides
    ECO passes: 11,623, 1,416, 826, 22, 2, 2, 0 violations; ECO DETAILED ROUTE: 0 markers
    ECO INPUT (second round): setup 11.1 ps, hold 11.6 ps, 0 slew misses, SLVT 3.6%
    FINAL: setup 11.1 ps at slow, 176.7 ps at fast, hold 15.1 ps at slow, 11.6 ps at fast
    VT MIX: L 14484 R 35252 SL 1868, SLVT 3.6%
    FINAL CHECKS: 0 antenna violations

The ECO's detailed route ran on six threads and took 3,823 s; since the route at twelve threads led to
the same figures as at six, the first ECO stage now takes the route's threads as well. Whether the
ECO's own route repeats at twelve is not yet seen: the next clean build shows it.

Sign-off
--------

``signoff run signoff/opl_slice.toml -j 6`` on run slice H's build folder, both modes, 842 s::

    SIGNOFF PASS opl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    slack setup/func/SS   0.014156 ns (at least 0), egr_tready to _83010_/ENA
    slack hold/func/FF    0.006589 ns (at least 0), scan_in[10] to egr_tdata[37]$_DFF_P_/SI
    clocks port_skew/func/FF/core_clk 0.029483 ns (at most 0.04445); SS 0.027038; TT 0.024066
    clocks slew/func/TT   42.729 ps (at most 60)
    electrical slew/func/SS 0 pins over; worst _72582_/C 0.2829 ns (at most 0.32)
    ir drop/VDD 0.19943 % (at most 1), 1.4 mV; drop/VSS 0.17543 %
    drc: 258 rules, pass; lvs: 0 shorts, 0 of 52243 nets open
    mutants all 86.667 % (26 of 30 caught, 2 others proved equivalent); control 95 % (19 of 20)
    power total 37.91 mW on the workload at TT

Every figure that run slice G recorded in ``runs/signoff.csv`` is met again, so the check ``record``
passes (21 of 21 items) without ``--record``. The mutant score of this draw is 26 of 30 where slice G's
run read 25 of 30.

The current flow on slice H's databases (trials)
------------------------------------------------

``flow/eco.tcl`` and ``flow/cts.tcl`` changed after run slice H (the ECO reads its constraints after the
SPEF since 30146e3 and lists the hold paths from the stream ports first since df520eb; the tree stage
reads its constraints after the parasitics since 351cf46), so ``make`` runs the slice's stages again
from the tree on. Two trials in scratch folders, on three threads, show what those stages do now; they
are not the pinned thread counts, so their figures are not the slice's.

The ECO stage on slice H's ``6_route.odb`` and its SPEF, stopped after legalisation::

    ECO INPUT: setup -23.2 ps, hold -8.4 ps, 61 slew misses, SLVT 3.6%      (slice H: hold -3.5 ps)
    ECO THRESHOLDS: 26 cells faster, 8 slower, SLVT 3.6%                    (slice H: 26, 5)
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.                           (slice H: the same)
    10 HOLD DELAY cells                                                     (slice H: 6)
    6_1_ECO_PLACED: WNS 12.3 ps, TNS 0.0 ps                                 (slice H: 11.1 ps)

The hold read at the ECO's input is now 4.9 ps worse, and closer to sign-off's reading on slice F
(-10.0 ps at FF), since the port budgets count from the register that sign-off picks. The tree and
global-route stages on slice H's ``4_place.odb``::

    5_CTS: WNS -0.7 ps, TNS -0.7 ps                                         (slice H: -0.2 ps)
    [INFO RSZ-0032] Inserted 427 hold buffers.                              (slice H: 429)
    GLOBAL ROUTE GATE: setup 3.9 ps, hold -3.0 ps, limit 50 ps              (slice H: 3.8, -0.2 ps)

Neither trial went on to a detailed route, so the slice that ``make`` now builds has not been routed
or signed off.
