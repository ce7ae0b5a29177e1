Slice O: the slice with a held first ECO round, and what sign-off found in it
=============================================================================

The build folder of run slice N and run top 30 was lost with the machine that they ran on. Run slice
O builds the slice again from the committed files on a clean build folder of a new machine, with the
flow of 5b0046a: the flow of d2916b1 with the slice's first ECO round in held mode
(``ECO_ROUTE=held ROUTE_PASSES=10``), as trial slice N-held had run it on run slice N's routed slice
(``runs/held-route.rst``). ``make opl_slice-route``, then ``make opl_slice-final opl_slice-views
opl_slice-handoff``; six threads for every stage but the detailed route and the first ECO round, which
take twelve.

Stage times (``build/opl_slice/logs/times.txt``)::

    synth 62 s, floorplan 15 s, pdn 49 s, scan 35 s, place 459 s, cts 321 s, groute 335 s
    route 4,285 s, eco 23 + 449 s, eco_vt 18 + 73 s, eco_trim 20 + 69 s

Every stage figure to the detailed route repeats run slice K's and run slice N's::

    4_PLACE: WNS 11.5 ps, TNS 0.0 ps
    5_CTS: WNS -0.7 ps, TNS -0.7 ps
    GLOBAL ROUTE GATE: setup 3.9 ps, hold -3.0 ps, limit 50 ps
    route: 11,819 violations after the first pass, then 1,406, 891, 25, 13, 2, 2 and 0

The ECO rounds repeat trial slice N-held's figures::

    ECO INPUT: setup 5.3 ps, hold -6.3 ps, 9 slew misses, SLVT 3.6%
    ECO: 11 cells added or moved, wires of 0 nets taken off, 0 nets without guides
    HELD ROUTE: 98 nets to route, 52149 held as 919478 special boxes (27 s)
    held route: 166 violations after the first pass, then 21, 7 and 0
    ECO DETAILED ROUTE: 0 markers
    second round: input setup 0.9 ps, hold 12.4 ps; result setup 5.5 ps, hold 12.4 ps
    TRIM: no repair round
    FINAL: setup 5.5 ps at slow, 173.0 ps at fast, hold 21.3 ps at slow, 12.4 ps at fast

Sign-off
--------

``signoff run signoff/opl_slice.toml -j 6``, whole, both modes, beside the top's floorplan to tree
stages::

    SIGNOFF FAIL opl_slice (not signed off): 26 passed; failed: routing, drc
    record      21 of 21 items passed (setup 5.5 ps at SS, hold 10.9 ps at FF)
    routing     5 of 7 items passed: rules/Corner_Spacing/M2 9 markers, rules/Corner_Spacing/M3 10
    drc         3 of 5 items passed: M2.S.6 2 and M3.S.6 3 in the 45 of 221 windows that the deck ran on
                ('Min. corner-to-corner spacing between two M2 : 20nm', the same on M3)

Every one of the 19 corner-spacing markers lies between a net that the held route routed (one of its
98) and a net that it held; the DRC markers lie at five of the same places. The held route's own
count was 0. One of them, read in the databases: net ``eco_6_1_eco_hold_net_210064`` (a new hold
net, routed) got a min-area patch on M3 from 141.876/25.511 to 141.894/25.531 um, whose corner lies
18 nm left of the M3 enclosure of a VIA34 of net ``_02587_`` (held, unchanged from the first route),
where the rule asks for 20 nm. So the router, when a net is held as special boxes, does not judge its
new wires' corners against the held wires. The full route never met this, since there no wire is held.

The router's own checker (``drt::check_drc``) on the whole routed slice held 24 GB after three minutes
and was stopped; within a 32 x 30 um box it lists the new corner-spacing markers there (6 more than in
the same box of the first route's database), but also 30 markers in that box of the first route's
database, which sign-off passes, so a box check of the router's is not a count on its own.

The slice's first round therefore routes in full again (the flow after 5b0046a), and the slice is
built again from its routed database as run slice P (``runs/slice-P.rst``).

Why the router does not see them
--------------------------------

The router's checker, run on a 3 x 3 um box about the first of those markers in run slice O's round
database, lists it with every net on its regular wire, and does not list it once ``_02587_`` alone is
held as special boxes (``flow/hold.tcl``); holding it as boxes without marking the net special gave
the same. Of the 19 markers, 18 lie within 40 nm of a min-area patch of the routed net. The router
takes both its patches and a held net's boxes as fixed shapes and judges no corner spacing between two
fixed shapes; with the held net on a regular wire the patch's corner is judged. (This reading rests on
the probes; the checker's public source skips a corner-spacing pair of two fixed shapes, but the
router itself was not traced, and that patches count as fixed is inferred from the probes.)

Trial slice O-check: the patches checked after each held try
------------------------------------------------------------

``flow/held_check.tcl`` (20b1c08) runs after each held route in a session of its own, reads the
route's database with every net on its regular wire, and has the router's checker judge boxes of 40 um
about the routed nets' patches; a marker that names a patch's net within 40 nm of that patch is added
to the try's markers, so that the next try routes both of its nets. Run in the route's own session,
after the route, the checker found none of the 18: it reads the router's own copy of the block, with
the held nets still held.

- On run slice O's round database (98 routed nets, 365 patches, 8 boxes): 18 markers, the 18 at
  patches that sign-off listed (190 s, three threads). On run slice O's first route database (the
  one that run slice P starts from), for the same nets where they exist there: 0.
- The first ECO round in held mode with the check, from run slice O's routed slice, in a scratch build
  folder, three threads (``make FLOW_BUILD=... opl_slice-eco`` with ``ECO_ROUTE=held ROUTE_PASSES=10``
  on the command line), 3,659 s::

      try 1: 98 nets, router 166, 21, 7, 0 violations; check 18 markers
      try 2: 25 nets, router 173, 9, 2, 0; check 15
      try 3: 21 nets, router 113, 21, 14, 0; check 7
      try 4: 8 nets, router 35, 2, 2, 0; check 2
      try 5: 2 nets, router 33, 7, 2, 0; check 1
      ECO DETAILED ROUTE: 1 markers

- ``signoff run signoff/opl_slice.toml --only routing`` on that database (own ``--out``): 5
  corner-spacing markers (1 on M2, 4 on M3): the one that the check left, the one marker of run slice O
  that lay at no patch, and three others that the check had not listed.

The check finds the markers at patches and the tries bring them down, but the nets that a try
routes are rerouted whole, clock nets among them, and meet other held nets; markers that lie at no
patch are not found at all. The held mode therefore stays out of both levels' chains: the top's first
round routes every net again from its guides, as the slice's does. ``flow/hold.tcl``,
``flow/held_route.tcl`` and ``flow/held_check.tcl`` stay in the tree and run in the route repair stage
(``make LEVEL-eco_fix``, outside the chain) and with ``ECO_ROUTE=held``, which no level selects.
