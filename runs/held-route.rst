Held routes, and run top 30
===========================

The top's first ECO round routed the whole top again from its guides, which took about as long as the
top's first route (four to five hours on this machine, runs top 25 and 27), so that the top's route
and that round could not both run within one working session. Every earlier route here that routed
some nets and kept the wires of the others (run slice H's probe, runs top 19 and 21, trial slice N-fix
in ``runs/route-repair.rst``) made markers faster than it cleared them: the router rips up kept regular
wires about the nets that it routes.

The flow of 64a20ea holds those other nets instead (``flow/hold.tcl``). For a route, each held net's
wire is read path by path (segments with their end extensions and vias from the wire's own shapes,
patches from the four offsets that follow their opcode), written as special boxes of the same net, and
detached; the net is marked special, which the router reads as fixed shapes, as it reads the power
grid. After the route the boxes are deleted, the mark is taken off and the same wire object is attached
again, so that a held net ends with the wire that it had.

Probes on run slice N's routed slice
------------------------------------

Small probes (``/tmp`` scripts, not in the repository) on run slice N's ``6_route.odb``, each taking
the wires off six signal nets and holding the other 52,230 nets (923,676 special boxes), one pass on
three threads:

- Held nets and the router's own pin access: the route ran, then stopped with a segmentation fault at
  its end, in ``drt::io::Writer::updateDbAccessPoints`` / ``odb::dbITerm::setAccessPoint``. The same
  stop came with the held nets' pins marked special as well, and at the end of the first ECO round's
  held route below in its first form.
- ``-no_pin_access`` (the access points stored by the slice's route reused): the probe ended normally
  (73 s, 0 markers), but on the first ECO round its first pass stood at 598 violations at 30% after
  16 minutes, where with pin access the whole pass had taken 4 min 15 s and left 166; it was stopped.
- Every stored access point taken off the block first (``dbAccessPoint_destroy`` on each, and each
  pin's preferred points cleared): the router worked out pin access again and ended normally (62 s,
  0 markers). ``hold_nets`` does this.

Guides. A restore of kept guides in their kept order reverses them, since ``dbGuide_create`` puts
each new guide first: on net ``net4104`` of the damaged slice the 101 guides came back as the same set
in reverse order; made again from the last of the list, they come back in the net's own order.

One session a route. The second trial of the route repair trial below stopped with DRT-0218 ("Guide
is not connected to design") after 240 warnings (DRT-0215) of pins outside their net's guides, on
nets that the first trial had held, once with their guides reversed and once with them in order and
taken from before the first trial; the first trial gave no such warning. The guides of those nets in
the input cover the pins that the warnings name (``_40548_`` at ``_77333_/A1``, ``_40555_`` at
``_77334_/Y``, ``net5392`` at ``_72451_/A2``: two guides over each pin's box). A probe on run slice
N's routed slice (three threads) settled it:

- six nets routed with the rest held, then six others that the first route had held, routed in the
  same session with their guides made again: the second route stopped on DRT-0218 after DRT-0215
  warnings;
- the same, with the database written after the first route and the second route run in a new
  session from it: both routes ended normally, the second with 0 markers.

So the router's state carries over from one ``detailed_route`` to the next within a session (read
from this probe; the router's source was not read for it). Since d2916b1 each held route runs ``flow/held_route.tcl`` in a session of its own: the first ECO
round's held mode runs one session a try, each from the database that the try before wrote, and the
route repair stage one session a trial, each from its input. That script also makes every net's
guides again as they came in before it writes its database, so that nothing that the router leaves in
the guides of the nets that it routes reaches the next route.

Trial slice N-held: the first ECO round in held mode on the routed slice
------------------------------------------------------------------------

``flow/eco.tcl`` with ``ECO_ROUTE=held`` and the slice's settings, on run slice N's ``6_route.odb`` and
its extraction, in a scratch build folder, four threads beside the route repair trial (the round's
script at 64a20ea; its repairs are those of the slice's own round)::

    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO INPUT: 0 markers, 0 nets in them
    ECO THRESHOLDS: 0 cells faster, 5 slower, SLVT 3.6%
    ECO: 28 cells beside new or moved ones, 78 of their nets routed again
    ECO: 11 cells added or moved, wires of 0 nets taken off, 0 nets without guides
    ECO HELD ROUTE: try 1 routes 98 nets
    ECO HOLD: 52149 nets held as 919478 special boxes (45 s)
    pin access 5 min 42 s; passes: 166 violations (4 min 20 s), 21 (4 min 29 s), 7 (13 s), 0 (3 s)
    ECO HELD ROUTE: try 1, 98 nets routed, 0 markers
    ECO DETAILED ROUTE: 0 markers

The round took 18 min 56 s. The incremental global route had already taken the wires of the 98
changed nets off, so none were left to take off. The second round's extraction and threshold swaps
then ran on it, against run slice N's chain, whose first round routed every net again (6,164 s on
twelve threads)::

                             held round (this trial)     full route (run slice N)
    second round's input     setup +0.9 ps, hold 12.4 ps  setup -13.2 ps, hold 11.1 ps
    second round's result    setup +5.5 ps, hold 12.4 ps  setup -1.5 ps, hold 12.2 ps
    slew misses              0                            0

The held round keeps every wire that the repairs did not touch, so the extracted timing moves only
where cells changed. The slice's chain keeps its full route (its stamps and figures stand as run slice
N's); the trial's database went no further than the second round, and no ``signoff`` check has read
it.

Trial slice N-held2: the held round on a routed slice with markers
------------------------------------------------------------------

The first ECO round in held mode of d2916b1 (one session a try), with the slice's settings and ten
passes a try, on the damaged slice of the route repair trial below (run slice N's routed slice with
four pairs of abutting cells swapped, 59 markers in its report) and that database's own extraction,
in a scratch build folder, three threads (at the lowest priority beside run top 30's route until
07:30)::

    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO INPUT: 59 markers, 24 nets in them
    ECO THRESHOLDS: 0 cells faster, 5 slower, SLVT 3.6%
    ECO: 28 cells beside new or moved ones, 78 of their nets routed again
    ECO: 11 cells added or moved, wires of 24 nets taken off, 0 nets without guides
    ECO HELD ROUTE: try 1 routes 122 nets
    HELD ROUTE: 122 nets to route, 52125 held as 919144 special boxes (46 s)
    passes: 173 violations (5 min 37 s), 21 (7 min 10 s), 7 (17 s), 0 (3 s); route 13 min 10 s
    ECO HELD ROUTE: try 1, 122 nets routed, 0 markers
    ECO DETAILED ROUTE: 0 markers

The round took 24 minutes. The router's count covers its own nets against the held shapes; the
markers of the input named 24 nets, and every one of them was routed again. The second round's
extraction and threshold swaps then ran on it: input setup -1.4 ps, hold 12.4 ps, 0 slew misses;
result setup +9.7 ps, hold 12.4 ps. No ``signoff`` check has read the database.

Trial slice N-fix2: the route repair stage with held nets
----------------------------------------------------------

``make -o build/opl_slice/6_route.odb eco_fix-trial`` (four threads, ten passes a trial) on the same
damaged slice as trial slice N-fix: 59 markers, 220 nets about them at 0.5 um. With the other 52,016
nets held (911,486 boxes) the first trial's route went 467, 45, 21, 5, 5, 4 and 4 violations through
its passes, against 2,136 after the first pass when the other nets kept regular wires. It left 4
markers after ten passes; the second trial took 48 nets about them at 1.0 um (265 in all) and stopped
on DRT-0218 (above), once with the guides reversed and once with them in order. With each trial in a
session of its own (d2916b1), ``make -o build/opl_slice/6_route.odb eco_fix-trial`` passes::

    DAMAGE: 59 markers in damaged_drc.rpt
    ROUTE REPAIR TRIAL 1: margin 0.5 um, 220 nets about 59 markers, 220 nets routed again in all
    HELD ROUTE: 220 nets to route, 52016 held as 911486 special boxes (34 s)
    violations after each pass: 467, 45, 21, 5, 5, 4, 4, 4                    (29 min)
    ROUTE REPAIR TRIAL 1: 4 markers after the route
    ROUTE REPAIR TRIAL 2: margin 1.0 um, 48 nets about 4 markers, 265 nets routed again in all
    HELD ROUTE: 265 nets to route, 51971 held as 909155 special boxes (34 s)
    violations after each pass: 564, 46, 20, 1, 1, 0                          (24 min)
    ROUTE REPAIR TRIAL 2: 0 markers after the route
    ROUTE REPAIR: 59 markers in, 0 left after 2 routes, 265 nets routed again

The make ended with status 0 after 53 minutes on four threads (its first trial at the lowest priority
beside run top 30's route until 07:30). The trial is no longer a listed miss. The stage stays outside
the chain: the top's first ECO round routes the nets in markers in its own tries.

Run top 30: the top from synthesis on run slice N
-------------------------------------------------

``make opl_top-groute`` and then ``make opl_top-route`` on this machine's kept build folder, with
``-o`` on run slice N's first and second ECO round databases: the flow of 64a20ea changed the stamps
of those rounds (``flow/hold.tcl`` and edits of ``flow/eco.tcl``), and their databases are the ones
that run slice N signed off, so the slice is not built again. The slice's views (LEF and one Liberty
a corner, each in a session of its own) were written from run slice N's final database.

Stage times: synth 152 s, floorplan 16 s, pdn 86 s, scan 85 s, place 1,392 s, cts 2,020 s, groute
4,881 s (from the clock tree on beside the trials above and a CI run).

Placement, the tree and the global route printed run top 27's figures::

    BALANCE slices: top at 623 ps, slices at 620 623 620 623 ps with 353.94800 ps inside
    BALANCE srams: target 563 ps, SRAMs at 550 551 546 547 545 545 550 549 ps
    5_CTS_TREE: WNS -103.4 ps, TNS -67028.9 ps
    5_CTS: WNS -46.6 ps, TNS -20967.5 ps
    PIN DENSITY: 7 squares of 5.0 um over 22.5 pins/um2, 928 cells padded
    6_GLOBAL_ROUTE: WNS -76.4 ps, TNS -50282.2 ps
    PORT WIRES: 544 nets, 121 buffers
    HOLD AT GLOBAL ROUTE: 62 endpoints, worst -44.9 ps
    HOLD ROUND 0: 379 paths within 12 ps, 379 delay cells, worst hold now -1.3 ps at 2 endpoints
    HOLD ROUND 1: 14 paths within 12 ps, 14 delay cells, worst hold now 12.0 ps at 0 endpoints
    6_GLOBAL_ROUTE_REPAIR: WNS -13.6 ps, TNS -359.5 ps
    GLOBAL ROUTE GATE: setup -13.6 ps, hold 12.0 ps, limit 100 ps      (89% utilization)

The global route ended at 05:39, about half an hour later than planned, so the detailed route
(``make opl_top-route``, fourteen threads) was capped at three passes (62e2cac) to end within the
working session; at four it would have ended about 09:10. It started at 05:39::

    pin access 6 min 44 s (1 h 15 min of cpu)
    pass 0: 35,450 violations   52.1 min (9 h 33 min of cpu, peak 27.7 GB)   (run top 27: 35,450, 40.3 min)
    pass 1: 21,831 violations at 60%, 35 min into the pass                     (run top 27: 7,617 after it)

At 07:30 the kernel's out-of-memory killer ended the route in its second pass (``Killed``; the
kernel log names the router's process, 28.9 GB resident). Two trials on the slice (below) ran
beside it from 07:16 on, at the lowest priority but with 11.0 and 7.4 GB of their own, and the
machine has 48 GB: that put them beside a route that peaks near 29 GB was a mistake of this run's
planning, not of the flow. A stopped route writes no database, and a route of three passes takes
about three hours, longer than was left of the working session, so run top 30 ends at its global
route. Its checkpoints to ``6_groute.odb`` stand, with their stamps, in this machine's build folder.
Any run beside the top's route must leave it 30 GB.

The first pass ran slower than run top 27's (52 against 40 minutes); a route repair trial on four
threads ran beside it, at the lowest priority from about five minutes into the pass. Its count after
the pass equals run top 27's.
