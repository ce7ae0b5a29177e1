Route repair after the first ECO round, and run slice N
=======================================================

The top's first ECO round routes the whole top again from its guides, capped in passes. In a whole
``make signoff`` of 6fc551b from a clean checkout, run on two other machines (their logs are not in
the repository), that route ended at its cap of sixteen passes with 7 markers, ``flow/eco.tcl``
stopped on them, and the make stopped before either level was signed off.

The flow of 4cce074 answers that in three ways:

- ``make signoff`` builds and signs off each level in turn, slice first, so that a top that fails to
  build leaves the slice's sign-off standing.
- The first ECO round writes its database with any markers that its route leaves, and ``signoff``'s
  routing check, which allows no marker, judges them.
- The top's first ECO round is capped at twenty-four passes. This has not run on the top.

A route repair stage that would route again only the nets about the markers was written and tried
on the slice. It is not in the chain, for the reasons below.

Trial: the route repair stage on the routed slice (trial slice N-fix)
---------------------------------------------------------------------

``make -o build/opl_slice/6_route.odb eco_fix-trial`` on run slice N's routed slice, with the flow
of 4cce074 (the stage's script then differed from 4cce074 in its header comment only), on three
threads beside run slice N's first ECO round on twelve.

The bad input, ``tests/eco_fix_damage.tcl``: four pairs of abutting cells of one master, spread over
the slice, swap places, so that each cell's pins lie under the wires of the other's nets; the router's
checker then reads 5 um about each pair::

    DAMAGE: 2572 pairs of abutting cells of one master
    DAMAGE: _77322_ and _77320_ (AOI21x1_ASAP7_75t_R) swap places at (104.976, 28.890) um
    DAMAGE: _78914_ and _78912_ (AND2x2_ASAP7_75t_R) swap places at (165.672, 57.240) um
    DAMAGE: hold7322 and hold8326 (HB4xp67_ASAP7_75t_R) swap places at (141.534, 77.760) um
    DAMAGE: _62967_ and _59981_ (AND2x2_ASAP7_75t_R) swap places at (115.290, 104.220) um
    DAMAGE: 59 markers in damaged_drc.rpt

The first lines of the checker's report::

    violation type: Short
    	srcs: net:_40544_ net:_40545_
    	bbox = (105.0480, 28.9960) - (105.0660, 29.0180) on Layer M1

The stage read every marker, took the nets that they name and every signal net with wire within
0.5 um of one (220 nets), took the guides off the other 52,016 nets so that the router would keep
their wires, and routed::

    ROUTE REPAIR INPUT: 59 markers in damaged_drc.rpt
    ROUTE REPAIR INPUT: 25 x Short on M1
    ROUTE REPAIR INPUT: 3 x Metal Spacing on M2
    ROUTE REPAIR INPUT: 12 x Lef58EolKeepOut on M2
    ROUTE REPAIR INPUT: 18 x Min Area on M1
    ROUTE REPAIR INPUT: 1 x Corner Spacing on M2
    ROUTE REPAIR: 52236 nets with guides
    ROUTE REPAIR TRIAL 1: margin 0.5 um, 220 nets about 59 markers, 220 nets routed again in all

The router worked out pin access for every one of the slice's 31,261 pin groups (14 min 45 s), and
its first pass swept every tile of the slice, as a fresh route does::

    [INFO DRT-0199]   Number of violations = 2136.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     27      0     12      0      3      0
    EOL                  0     27      0     13      0      7      0      0      0      0
    Metal Spacing      649    662      0     35      0      9      0      0      0      0
    Recheck              0     63      0     35      0     11      0      6      0      2
    Short                0    100      6    130      5     58      2      6      2      7
    eolKeepOut           0    150      0     73      0     36      0      0      0      0
    [INFO DRT-0267] cpu time = 04:28:59, elapsed time = 01:32:06, memory = 15765.34 (MB), peak = 16538.98 (MB)

The pass took more cpu time than the first pass of the slice's whole route (3 h 54 min on twelve
threads in run slice N) and left 2,136 violations where the input had 59. The trial was stopped at the
start of the second pass, so ``make eco_fix-trial`` stands as a failing trial (a listed miss). Every
earlier route here that kept the other nets' wires went the same way: run slice H's probe (2,115 and
then 2,068 violations on 17 nets) and run top 19's trials (6,976 markers through all 64 passes),
in ``runs/top-rebuild.rst``. A route that holds the other nets as fixed shapes (special wires) was
not tried.

Run slice N: the slice through ``make signoff``
------------------------------------------------

The build folder of run slice K was lost with its machine, as were those of runs slice L and M and
tops 28 and 29, which left no record. Run slice N builds the slice on a clean build folder of this
machine: ``make opl_slice-route`` with the flow of 6fc551b, then ``make signoff
SIGNOFF_BUILD_opl_top=opl_top-not-built`` with the flow of 4cce074 before its last edits (the route
repair stage, passing the slice on unchanged, still stood between the first and second ECO rounds in
its chain, and ``flow/eco.tcl`` and ``flow/backend.mk`` differed from 4cce074 in comments). The top's
build target is one that does not exist, so that the run shows a top that fails to build beside the
slice's sign-off.

Stage times (``build/opl_slice/logs/times.txt``)::

    synth 58 s, floorplan 10 s, pdn 40 s, scan 43 s, place 543 s, cts 454 s, groute 410 s
    route 5,852 s, eco 6,164 s, eco_vt 139 s, eco_trim 153 s, final 161 s

Every stage figure repeats run slice K's::

    4_PLACE: WNS 11.5 ps            5_CTS: WNS -0.7 ps
    GLOBAL ROUTE GATE: setup 3.9 ps, hold -3.0 ps, limit 50 ps
    route: 11,819 violations after the first pass, then 1,406, 891, 25, 13, 2, 2 and 0
    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO: 11 cells added or moved, wires of 52225 nets taken off, 0 nets without guides
    ECO route: 11,736 violations after the first pass, then 1,411, 945, 15 and 0
    ECO DETAILED ROUTE: 0 markers
    ECO RESULT: setup -1.5 ps, hold 12.2 ps, 0 slew misses
    TRIM RESULT: setup 0.1 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), 0 slew misses, port skew 29.3 ps
    FINAL: setup 0.1 ps at slow, 168.6 ps at fast, hold 20.6 ps at slow, 12.2 ps at fast

Hand-off views took 16 s (LEF), 59 and 65 s (Liberty, slow and fast) and 100 and 108 s (func and
shift SDCs). Both SDCs count every port budget from ``g_lane[0].u_gain.scaled[0][30]`` (506
budgets each), as run slice K's did.

Sign-off and the make target
----------------------------

``make signoff`` then ran the slice's whole ``signoff`` run (1,374 s, beside a CI run), tried the top's
build, which failed at once on the missing target, and ran the own checks. Its lines::

    opl_slice: SIGNOFF PASS opl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    make[1]: *** No rule to make target 'opl_top-not-built'.  Stop.
    opl_top: build failed and not signed off, see build/opl_top.build.log

The check lines are in ``runs/signoff-slice-N.txt``; the figures come from its report::

    record      21 of 21 items passed
    slack       setup 1.6 ps at SS (func), hold 12.0 ps at FF
    clocks      port skew 29.3 ps (at most 44.45), clock slew 44.4 ps
    ir          0.199 % (1.39 mV)
    bench       14 of 14 items; gatesim 22 of 22
    mutants     86.7 % (control 95.0 %)

These are run slice K's figures.

The own checks then ran (``make checks``): 6 passed, every one on the slice (reset_xcheck, vt_mix_slice,
clock_tree_slice, scan_shift_slice, idle_power, bisection), and 10 failed, every one for want of the
top's build (bank_read, vt_mix_top, clock_tree_top, scan_shift_top, idle_power_top, scan_func and the
four flat_timing sessions). The make ended at 02:30 with exit status 2, as it must with a level
unbuilt.

Since d2916b1 the route repair stage holds every other net as fixed special wires and routes each
trial in a session of its own, and ``make eco_fix-trial`` passes on the same damaged slice (trial
slice N-fix2, ``runs/held-route.rst``).
