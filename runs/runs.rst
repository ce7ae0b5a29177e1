Run table
=========

Every run that decided something, newest last. Timing is at SS with 5% derate and 27 ps setup
uncertainty, ideal clocks before the clock tree. Hold is the worst hold slack where the run reports it.
Overflow is the global router's total. Area is the synthesised cell count and the utilization of the
placed core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - slice A
     - opl_slice, before a4c858f
     - placement
     - -8.6
     - -309.5
     - n/a
     - 0
     - n/a
     - 36,128 cells, 58.3%
   * - slice A, tree trial
     - same database
     - clock tree
     - -10.1
     - -300.5
     - -29.8
     - n/a
     - n/a
     - n/a
   * - slice B
     - opl_slice, a4c858f
     - placement
     - +3.1
     - 0
     - n/a
     - n/a
     - n/a
     - 45,510 cells, 57.1%
   * - top 1
     - opl_top, a4c858f, 74.8 um spine
     - timing repair, failed (RSZ-0025)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,524 cells, placer density 0.90
   * - slice C
     - opl_slice, be84ca6 (12 scan chains)
     - placement
     - +11.5
     - 0
     - -12 (ideal clocks)
     - 0
     - n/a
     - 45,514 cells, 57.1%
   * - slice C, tree
     - same database
     - clock tree and repair
     - -6.6
     - -16.0
     - -11.4
     - n/a
     - n/a
     - n/a
   * - slice C, route
     - same database
     - global route and repair
     - +4.6
     - 0
     - -26.3
     - 0
     - 3,102 markers at 90% of the second detailed-route pass, still running at the end of the session
     - 61%
   * - top 2
     - opl_top, 3017ac5, 98.4 um spine
     - detailed placement, failed (DPL-0036)
     - -151.6
     - -18,700
     - n/a
     - n/a
     - n/a
     - 84,715 cells, placer density 0.62
   * - top 3
     - opl_top, RTL of 3017ac5, wider legalisation window
     - detailed placement, check failed (DPL-0033)
     - -151.6
     - -18,700
     - n/a
     - n/a
     - n/a
     - 84,715 cells, every cell legalised, 379 end caps and taps not in rows
   * - top 4
     - opl_top, ad84b87, 109.5 um spine, soft band
     - placement, legal
     - -22.3
     - -166.3
     - -3.5 (ideal clocks)
     - 0 (trial global route)
     - n/a
     - 86,070 cells synthesised, 90,578 placed, 59% of the spine's free area
   * - slice D
     - opl_slice, be84ca6 RTL, 166.4 x 128.0 um core
     - placement
     - +11.5
     - 0
     - -12 (ideal clocks)
     - n/a
     - n/a
     - 45,514 cells, 54.0% floorplan
   * - slice D, tree
     - same database
     - clock tree and repair
     - -6.6
     - -16.0
     - -11.4
     - n/a
     - n/a
     - 59%
   * - slice D, route
     - same database
     - detailed route (87 min)
     - +4.6 (global route), +2.4 (extracted)
     - 0
     - -27.9 (extracted, FF)
     - 0
     - 0 markers
     - 61%
   * - slice D, sign-off
     - routed database without ECO (ECO_REPAIR=0), bb0cd1b
     - final, GDS, hand-off views, whole ``signoff``
     - +2.4
     - 0
     - -27.1 (sign-off, FF)
     - 0
     - 0 routing markers, DRC and LVS pass
     - 51,576 cells placed, 61.4%; 23 checks passed, hold, port skew and slew failed, mutants open
   * - top 4, tree trial
     - top 4's placement, trial views of the routed slice
     - clock tree and repair, branches balanced by measurement
     - -102.9
     - -7,617
     - +14.4
     - n/a
     - n/a
     - 7,732 hold buffers
   * - slice F
     - slice D's placement, e9bd231 clock stage (port registers) and ECO
     - detailed route (163 min, 6 threads); ECO failed (DRT-1231, third pass)
     - -23.2 (extracted)
     - n/a
     - -10.0 (extracted, FF)
     - 0
     - 0 markers
     - port registers within 29.6 ps of the mean at FF
   * - top 5, placement
     - opl_top, 101cc90, through ``make`` (views of slice D)
     - placement
     - -22.3
     - -166.3
     - n/a
     - n/a
     - n/a
     - 86,070 cells, SLVT 3.4%
   * - top 5, tree
     - same database, clock stage and hold cells of e9bd231 (see the record)
     - clock tree and repair
     - -96.4
     - -16,254
     - +14.8
     - n/a
     - n/a
     - 305 + 424 hold buffers, 288 side-branch delay cells
   * - top 5, global route
     - same database
     - global route and repair, then detailed route
     - -44.5
     - -1,884
     - +4.7
     - 0
     - see the route record
     - 103,424 routed nets, 1,149,986 um
   * - top 5, detailed route
     - same database, route stage of e9bd231
     - detailed route, stopped in its third pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,700 after pass 0, 25,794 after pass 1
     - spine cells at 68% of its free area
   * - slice G
     - opl_slice, slice F's routed database, ECO of ead993d, final stage of ee8cbe0
     - ECO (threshold swaps, 3 buffers, 6 delay cells, full detailed route), final, GDS, ``signoff`` whole
     - +14.2 (sign-off)
     - 0
     - +6.6 (sign-off)
     - n/a
     - 0 markers; DRC pass
     - 51,604 cells, SLVT 3.6%
   * - top W
     - opl_top, 3017ac5 RTL, spine 124.4 um, channel 24.8 um, placer density 0.60 (trial settings)
     - global route and setup repair; hold repair stopped unfinished; trial only, not adopted
     - -30.8
     - -91
     - -59.8 (before hold repair)
     - 0
     - n/a
     - spine cells at 46% at the floorplan
   * - top 6, placement trial
     - opl_top, 3017ac5 RTL, flow of 136f70c with ABC's buffers removed at the floorplan
     - placement; stopped, change left out
     - -151.3
     - -165,231
     - n/a
     - n/a
     - n/a
     - 7,119 buffers put back by repair
   * - top 6
     - opl_top, 3017ac5 RTL, flow of 623b774 (placer density 0.66, M2 and M3 held back), slice G's views
     - global route and repair; detailed route stopped in its third pass
     - -31.7
     - -641
     - -14.3
     - 0
     - 35,510 after pass 0, 6,671 after pass 1, 4,941 at 80% of pass 2
     - spine cells at 69% of its free area
   * - top 7
     - opl_top, run top 6's placement, clock tree of bc63772 (SRAM chains in measured rounds)
     - clock tree and repair; global route stopped in hold repair
     - -75.1
     - -24,311
     - n/a
     - n/a
     - n/a
     - SRAM clocks 547 to 573 ps, target 567
   * - top 7, global route
     - top 7's tree database, ``flow/groute.tcl`` of 18dcd84, four threads; trial, not routed in detail
     - global route and repair
     - -49.0
     - -1,013
     - +8.6
     - 0
     - n/a
     - hold miss of run top 6 gone; worst setup on the ``ing0_tdata`` port wires
   * - top 6 routed
     - run top 6's ``6_groute.odb``; route, ECO and final stages of 18dcd84, eight threads
     - detailed route (five passes), two threshold-swap ECO rounds, final, GDS, ``signoff`` whole
     - -43.9 (sign-off, SS); -54.2 (final stage)
     - -311 (final stage)
     - -13.2 (sign-off, FF)
     - n/a
     - 124 route markers; 17 shorts in LVS
     - 104,110 cells, SLVT 12.9%
   * - top 6, grid trial
     - run top 6 routed's final database with the M8/M9 mesh of f8d44f2 drawn over it
     - ``signoff run --only ir`` with the mesh's 180 source points per net
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR drop 1.67% VDD, 1.74% VSS (was 9.07% and 17.19%)
   * - top 8
     - opl_top, 3017ac5 RTL, flow of f8d44f2 (stream slices ungated but for the egress data, new mesh, routability mode, 100 um wire cap)
     - placement; stopped at the tree stage
     - -12.3
     - -55
     - n/a
     - 856 (placement's own global route)
     - n/a
     - 88,049 cells synthesised; overflow on tiles over the east slices from band buffers
   * - top 9
     - opl_top, 3017ac5 RTL, flow of e013e81 with the port-wire repair at global route (e24ce67)
     - global route and setup repair; hold repair stopped unfinished
     - +5.1 (global route, after setup repair); -42.3 (tree)
     - 0 (global route)
     - +10.0 (tree)
     - 0
     - n/a
     - 88,049 cells synthesised; port registers up to +61.7 ps off the mean at the tree stage
   * - top 10
     - opl_top, 3017ac5 RTL, flow of e24ce67 (egress data registers ungated, port registers' clock branch)
     - global route and setup repair; hold repair stopped unfinished
     - -9.4 (global route, after setup repair); -39.3 (tree)
     - -25.6 (global route)
     - +14.6 (tree)
     - 0
     - n/a
     - 88,275 cells synthesised; port registers -42.5 to +30.0 ps off the mean at the tree stage
   * - top 11
     - run top 10's tree checkpoint, flow of b8c210b (no hold from ``scan_en`` at global route)
     - global route and setup repair; hold repair stopped unfinished
     - -9.4 (global route, after setup repair)
     - -25.6 (global route)
     - -29.3 (895 endpoints before the repair)
     - 0
     - n/a
     - hold repair at about 13 s a buffer against the global route's parasitics: 115 buffers in 90 minutes
   * - top 12
     - run top 10's tree checkpoint, flow of 124b908 (hold buffers against placement parasitics)
     - global route; crashed after the hold repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the repair saw 89 hold endpoints and inserted none; segmentation fault in the incremental route
   * - top 13
     - run top 10's tree checkpoint, flow of 0440ccd (one pass of hold repair at the top)
     - global route and setup repair; ended with the machine during the hold pass
     - -9.4 (global route, after setup repair)
     - n/a
     - n/a
     - 0
     - n/a
     - no database left; the top is built again from synthesis (run top 14)
   * - slice H
     - opl_slice, 3017ac5 RTL, flow of 471a2c3 on a clean build folder (detailed route on twelve threads)
     - synthesis to GDS, hand-off views, ``signoff`` whole
     - +14.2 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - 0 markers; DRC and LVS pass
     - 45,506 cells; ``SIGNOFF PASS`` (28 passed), every figure of slice G again
   * - top 14
     - opl_top, 3017ac5 RTL, on slice H; flow of 1f944c2 to the tree, global route of 7508150 (no hold repair at the top), twelve route threads
     - detailed route stopped in its seventh pass
     - +0.1 (global route, after setup repair); -39.3 (tree)
     - 0 (global route)
     - -28.9 (global route, 218 endpoints, not repaired); +14.6 (tree)
     - 0
     - 524 violations after the sixth pass
     - 88,275 cells synthesised; func setup no longer timed from the scan inputs
   * - top 15
     - opl_top, run top 14's global route (flow of 7508150), twelve route threads
     - detailed route, eight passes; extraction stopped (ODB-0390)
     - n/a
     - n/a
     - n/a
     - n/a
     - 394 markers (155 shorts)
     - 459 overlapping cells left by the global route's setup repair, which was not legalised at the top
   * - top 16
     - opl_top, run top 14's tree; global route and later stages with the flow of 16e253c (setup repair legalised), twelve route threads
     - global route to GDS: eight route passes, threshold-swap ECO, final stage, GDS
     - -7.8 (final, SS); -55.5 (ECO input); -0.8 (global route)
     - -29.9 (final)
     - -58.3 (final, FF, every worst path from scan_en, which sign-off holds by case analysis); -28.9 (global route, 218 endpoints, not repaired)
     - 0 (global route)
     - 94 markers, 87 in one 20 um square of the spine
     - 104,585 cells, SLVT 10.9%; bank read 3 cycles; clock tree and Vt checks pass
   * - top 17
     - opl_top, run top 14's tree; global route with the flow of 30146e3 (pin-density padding, clock pins cleared, 30% slew margin, hold delay cells, constraints read after the parasitics), ECO and final of 97dfb36, twelve route threads
     - global route to GDS: nine route passes, threshold-swap ECO, final stage, GDS; whole sign-off run
     - -21.2 (final, SS); -54.2 (ECO input); -39.1 (global route); sign-off -22.4 at 18 endpoints
     - -174.5 (final)
     - -9.1 (final, FF); +12.0 (global route, 435 delay cells); sign-off -9.4 at FF, 2 endpoints
     - 0 (global route)
     - 0 markers; sign-off's routing, DRC and LVS pass
     - 105,487 cells, SLVT 11.0%; 14 slew pins at SS (sign-off); IR 1.67% / 1.69%
   * - top 18
     - opl_top, RTL of 5c0c8c0 (skid register loads while empty), synthesis to global route with the flow of b31a0e2
     - global route, stopped in its repair
     - -148.7 (global route, before repair); -111.2 (tree); -83.3 (placement)
     - -151,902.7 (global route, before repair)
     - n/a
     - n/a
     - n/a
     - 86,637 cells synthesised; RTL taken back (5ee6c95)
   * - top 19
     - opl_top, run top 17's routed database; incremental ECO trials of flow/eco.tcl (df520eb to 4e89c83), twelve threads
     - ECO: repairs and legalisation; its detailed route did not come out clean
     - -3.3 (estimated after legalisation, trials 1 and 2); -37.3 (trials 3 to 9, with the neighbours' nets taken off and estimated again)
     - -7.3; -2,981.9
     - n/a
     - n/a
     - 6,976 markers against nets that kept their wires (trials 6 and 7)
     - 1,082 cells added or moved
   * - top 20
     - opl_top, run top 17's routed database; ECO with buffers and delay cells and a full route from the guides (7080e9c), twelve threads
     - ECO, swaps, final, GDS; ``signoff`` whole: SIGNOFF OPEN (26 passed; size, slack, electrical)
     - -20.7 (sign-off, SS, 13 endpoints)
     - -132.3
     - -13.8 (FF, 2 endpoints); -2.1 (TT)
     - n/a
     - 0 markers after 13 passes (1 h 32 min)
     - 1,082 cells added or moved; 2 slew pins at SS
   * - top 21
     - opl_top, run top 20's swapped database (``6_2_eco``); third ECO round with an incremental route (02e51ff), twelve threads
     - ECO repairs and legalisation; its route stopped twice on DRT-1231 and was stopped in its third attempt
     - +2.3 (estimated after legalisation)
     - 0.0
     - n/a
     - n/a
     - 2,598 and 1,393 after the first two passes; 5,405 after the third attempt's first
     - 46 cells added or moved
   * - slice I
     - opl_slice, 3017ac5 RTL, flow of 04b11f1 from the floorplan (synthesis of slice H), third ECO round of d74697a; twelve route threads
     - floorplan to GDS, hand-off views, ``signoff`` whole
     - +1.6 (sign-off, SS); +0.1 (final); -1.5 (second ECO round)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 markers; DRC and LVS pass
     - 45,506 cells; ``SIGNOFF PASS`` (27 passed); placement equal to slice H's
   * - top 22
     - opl_top, run top 20's swapped database (``6_2_eco``); third ECO round of flavour swaps on flops and clock buffers (6da12ee), eight threads
     - ECO round, final, GDS
     - -17.5 (final, SS); -14.5 (the round's own reading)
     - -99.7
     - +3.9 (final, FF)
     - n/a
     - no wire changed
     - 19 cells swapped; the round did not see the port budgets move with the clock
   * - top 23
     - opl_top, run top 20's swapped database; third ECO round reading its constraints again after each round (6702a36; the same database from d74697a), eight threads
     - ECO round, final, GDS; ``signoff`` whole: SIGNOFF OPEN (26 passed; size, slack, electrical)
     - -17.5 (sign-off, SS, 8 endpoints)
     - -87.5
     - +5.1 (sign-off, FF); +7.6 (TT)
     - n/a
     - 0 markers (run top 20's wires)
     - 31 cells swapped; 2 slew pins at SS; port skew 43.1 ps at SS
   * - top 24
     - opl_top, run top 20's swapped database; third ECO round with the port registers' clock leaves under a port-skew guard (4aa9d21), eight threads
     - ECO round, final, GDS; ``signoff`` whole: SIGNOFF OPEN (27 passed; size, electrical)
     - +1.4 (sign-off, SS)
     - 0.0
     - +5.1 (sign-off, FF); +7.6 (TT)
     - n/a
     - 0 markers (run top 20's wires)
     - 31 cells swapped; 2 slew pins at SS; port skew 43.3 ps at SS, 40.0 at TT
   * - slice J
     - opl_slice, 3017ac5 RTL, flow of 60d13db on a clean build folder of a new machine (detailed route and first ECO round on twelve threads)
     - synthesis to GDS, views, hand-off views with an SDC per mode; ``signoff`` whole: SIGNOFF PASS (28 passed, the record check among them)
     - +1.6 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 markers; DRC and LVS pass
     - 45,506 cells; every stage figure of slice I again; route 5,936 s, ECO 6,594 s
   * - top 25
     - opl_top, 6a208a7 RTL, on slice J; flow of 60d13db from synthesis, eight threads; global route of cfdac21 (the first try, 6cd3104, stopped on GRT-0116); detailed route on fourteen threads
     - global route; detailed route stopped by the session's end in its sixth pass (541 violations after the fifth)
     - -3.5 (placement); -46.6 (tree); -32.7 (global route)
     - -16.6 (placement); -20,967.5 (tree); -1,181.6 (global route)
     - +12.0 (global route, after 411 delay cells)
     - 0 (global route, after one full route in place of an incremental one)
     - n/a
     - 88,018 cells synthesised; 14,133 scan flops; SLVT 5.5% after placement
   * - tops 26a to 26d
     - opl_top, 6a208a7 RTL, run top 25's synthesis on slice K's early views (placed slice); trials of a wider spine and lower placement density (``runs/top-spine.rst``)
     - placement, four threads; not routed
     - 26a -23.3, 26b -10.1, 26c -79.5, 26d -62.1 (placement)
     - -1,619.7, -65.8, -3,329.7, -2,173.3
     - n/a
     - n/a
     - n/a
     - densest 5 um squares 24.3, 30.4, 25.0, 28.5 pins/um2; the top keeps run top 25's floorplan
   * - slice K
     - opl_slice, 3017ac5 RTL, flow of 1f17c57 on a clean build folder of a new machine (detailed route and first ECO round on twelve threads)
     - synthesis to GDS, views, hand-off views with an SDC per mode; ``signoff`` whole: SIGNOFF PASS (28 passed, the record check among them) (``runs/slice-K.rst``)
     - +1.6 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 violations after the route and after the ECO route
     - 45,506 cells; every stage figure of slice J again; route 5,122 s, ECO 4,818 s
   * - top 27
     - opl_top, 6a208a7 RTL, on slice K; flow of 1f17c57 from synthesis, eight threads; detailed route on fourteen threads
     - global route; detailed route stopped in its tenth pass (91 violations after the eighth pass, 48 after the ninth, a one-thread "guides tiles" pass of 53 min); no routed database (``runs/top-rebuild.rst``)
     - -3.5 (placement); -46.6 (tree); -13.6 (global route)
     - -16.6 (placement); -20,967.5 (tree); -359.5 (global route)
     - +12.0 (global route, after 393 delay cells)
     - 0 (global route; the incremental route after the repair left none)
     - n/a
     - 88,018 cells synthesised; 14,133 scan flops; 928 cells padded, every one found
   * - slice N
     - opl_slice, 3017ac5 RTL, on a clean build folder of a new machine: route with the flow of 6fc551b, then ``make signoff`` with the flow of 4cce074 and the top's build replaced by a missing target (``runs/route-repair.rst``)
     - synthesis to GDS, hand-off views; ``signoff`` whole: SIGNOFF PASS (28 passed, the record check among them); the top's build failed at once, as planned
     - +1.6 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 violations after the route and after the ECO route
     - 45,506 cells; every stage figure of slice K again; route 5,852 s, ECO 6,164 s
   * - trial slice N-fix
     - opl_slice, run slice N's routed database with 59 markers made on purpose; route repair stage of 4cce074 (outside the chain), three threads
     - first pass of the repair route; stopped at the start of the second
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,136 violations after the first pass (1 h 32 min), from 59 markers
     - 220 nets routed again, 52,016 kept their wires
   * - trial slice N-held
     - opl_slice, run slice N's routed database; first ECO round in held mode (flow of 64a20ea), four threads, scratch build folder (``runs/held-route.rst``)
     - first and second ECO rounds; no ``signoff`` check read it
     - +0.9 (second round's input); +5.5 (second round's result)
     - 0.0
     - +12.4 (second round's result)
     - n/a
     - 0 markers after four passes of the held route (18 min 56 s for the round)
     - 11 cells added or moved, 98 nets routed, 52,149 held
   * - trial slice N-held2
     - opl_slice, run slice N's routed database with 59 markers made on purpose; first ECO round in held mode of d2916b1 (one session a try), three threads, scratch build folder (``runs/held-route.rst``)
     - first and second ECO rounds; no ``signoff`` check read it
     - -1.4 (second round's input); +9.7 (second round's result)
     - n/a
     - +12.4 (second round's result)
     - n/a
     - 0 markers after four passes of the first try (24 min for the round)
     - 11 cells added or moved, 122 nets routed (24 of them in the input's markers), 52,125 held
   * - trial slice N-fix2
     - opl_slice, run slice N's routed database with 59 markers made on purpose; route repair stage with held nets, one session a trial (d2916b1), four threads
     - ``make eco_fix-trial`` passes (status 0); earlier forms of 64a20ea stopped on DRT-0218 in the second trial
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 markers after the first trial, 0 after the second (59 in)
     - 220 nets routed in the first trial, 265 in the second, 51,971 held
   * - top 30
     - opl_top, 6a208a7 RTL, on run slice N's views; flow of 64a20ea from synthesis (eight threads), detailed route of 62e2cac on fourteen threads (``runs/held-route.rst``)
     - global route; detailed route (three passes) ended in its second pass by the out-of-memory killer beside two trials; no routed database
     - -3.5 (placement); -46.6 (tree); -13.6 (global route)
     - -16.6 (placement); -20,967.5 (tree); -359.5 (global route)
     - +12.0 (global route, after 393 delay cells)
     - 0 (global route)
     - 35,450 violations after the first pass, as run top 27
     - run top 27's figures at every stage to the global route
   * - slice O
     - opl_slice, 3017ac5 RTL, on a clean build folder of a new machine; flow of 5b0046a, the first ECO round in held mode (``runs/slice-O.rst``)
     - synthesis to GDS, views, hand-off views; ``signoff`` whole: SIGNOFF FAIL (26 passed; routing and drc failed)
     - +5.5 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF)
     - 0
     - 0 violations after the route and after the held route by the router's count; sign-off: 19 corner-spacing markers (routing), 5 in the DRC deck's windows
     - 45,506 cells; every stage figure of slice N to the route; route 4,285 s, held ECO 449 s
   * - slice P
     - opl_slice, 3017ac5 RTL, run slice O's routed slice; first ECO round in full again (f2aad77) and the later stages (``runs/slice-P.rst``)
     - synthesis to GDS, views, hand-off views; ``signoff`` whole: SIGNOFF PASS (28 passed, the record check among them)
     - +1.6 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 violations after the route and after the ECO route; routing, DRC and LVS pass
     - 45,506 cells; every stage figure of slices K and N; ECO 4,523 s
   * - trial slice O-check
     - opl_slice, run slice O's routed slice; first ECO round in held mode with the patch check of 20b1c08, three threads, scratch build folder (``runs/slice-O.rst``)
     - first ECO round; ``signoff --only routing`` on its database
     - n/a
     - n/a
     - n/a
     - n/a
     - stage's count after five tries: 18, 15, 7, 2, 1 markers; sign-off: 5 corner-spacing markers
     - 98, 25, 21, 8 and 2 nets routed; 3,659 s
   * - top 31
     - opl_top, 6a208a7 RTL, on run slice P's views; flow of 80183d2 from the power grid (synthesis and floorplan of this machine's first try on run slice O's views, the same floorplan), eight threads
     - tree; global route running when this row was written; not routed
     - -3.5 (placement); -46.6 (tree)
     - -16.6 (placement); -20,967.5 (tree)
     - n/a
     - n/a
     - n/a
     - run top 30's figures so far

Worst slacks in the tree and route rows are over both corners, SS and FF, as the stage reports give
them. The slice C rows ran on the placement of the 173.1 x 124.7 um slice, before the slice took the
166.4 x 128.0 um outline that the wider spine needs; that outline has been placed by CI runs only.

The records beside this table give the reports behind each decision: the testbench's first runs, the
first mutant run of the slice, and the top's placement and spine width.
