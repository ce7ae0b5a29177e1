The top rebuilt for the misses of run top 6
===========================================

Run top 6 routed failed sign-off on slack, electrical, clocks, lvs, ir, routing and drc
(``runs/top-signoff.rst``). The rebuild takes the changes of f8d44f2 from synthesis on:

- Synthesis keeps the top's eight stream register slices (``g_slice[*].u_ingress`` and
  ``g_slice[*].u_egress``) ungated: their 840 flops keep their enables as multiplexers
  (``SYNTH_GATE_EXCLUDE``), so ``ing*_tvalid`` and ``egr*_tready`` no longer reach the enable of a
  fine gate whose clock arrives 183 ps before the register that the port budget counts from. The
  netlist has 188 ICGs instead of 200 and 88,049 cells instead of 86,070.
- The bump-aligned M8/M9 mesh and the bump sources at its crossings (``runs/top-power-grid.rst``).
- Leaf clusters of at most 24 um across instead of 30 (``CTS_CLUSTER_DIAMETER``), for the 63.2 ps
  clock slew of a seven-register leaf in bank 4.
- The SRAM clock padding of bc63772, which trial top 7 read as +8.6 ps of hold at global route.

Run top 8: placement trial, stopped
-----------------------------------

Run top 8 also placed the top with the placer's routability mode and a 100 um cap on the wire that
one driver takes in design repair (``MAX_WIRE_LENGTH``), for the 229 slew misses on the egress port
wires. Both are out of the flow again:

- The routability mode found 58 to 68% of the placer's tiles over capacity by its own estimate,
  everywhere in the spine, inflated the cells by less than 1% in each of 23 rounds and ended with
  "Routability finished. Reverting to minimal observed routing congestion, could not reach target":
  the placement is its first snapshot, so the mode spread nothing and cost about 15 minutes.
- The wire-length cap put the repair's buffers for the long port wires into the east channel band,
  at x 303 to 343 um, each driven from a cell at the spine's east edge (x 275 to 277 um) 40 to 80 um
  north or south of the band. The placement's global route then overflowed by 856 (M2 287, M3 159,
  M4 282, M5 14, M6 111, M7 3), where run top 6's placement had none, and 486 of its 560 congestion
  entries are single wires on tiles of no capacity over the east slices (x 278 to 300 um, y 100 to
  180 um), the wires from the spine's edge to those buffers. The tree stage was stopped.

Figures of the placement (SS, placement parasitics, ideal clocks)::

    4_REPAIR_DESIGN: WNS -606.3 ps, TNS -188200.9 ps
    4_LEGALIZED: WNS -63.6 ps, TNS -14297.4 ps
    VT MIX: L 31931 R 57034 SL 5180, SLVT 5.5%
    4_PLACE: WNS -12.3 ps, TNS -55.1 ps
    place 4489 s (of which about 40 minutes in the placement's own global route)

The slews of the egress port wires therefore stay open: on run top 6 routed the worst,
``egr0_tdata[43]``, is a 276 um wire (M6 211.5 um through the band, M5 64.3 um) from one BUFx24 at
the spine's edge to the output buffer at the east edge, which design repair passed at global route
and which reads 0.523 ns once extracted.

Run top 9
---------

Run top 9 is run top 8's flow without the routability mode and the wire-length cap, from placement
on (e013e81), with one addition at global route: the 536 nets between the port buffers and the logic
are repaired once more on their own, to a 150 um wire and a 40% slew margin, while every other net is
held (``flow/groute.tcl``, PORT WIRES). On run top 6's global route, as a trial beforehand, this
inserted 236 buffers in 150 nets with no overflow after the incremental route, and the worst output
buffer's input slew went from 491 ps to within the limit (estimate).

Placement (1,795 s) and tree (3,114 s)::

    4_LEGALIZED: WNS -38.9 ps, TNS -5100.5 ps
    VT MIX: L 31903 R 57006 SL 3597, SLVT 3.9%
    4_PLACE: WNS 0.3 ps, TNS 0.0 ps            (placement's own global route: no overflow)
    BALANCE trunk: 4 branches at 582 577 579 591 ps, 11 chain buffers
    BALANCE srams: target 527 ps, SRAMs at 518 528 519 525 516 513 512 531 ps
    5_CTS: WNS -42.3 ps, TNS -2461.0 ps        hold +10.0 ps

Its worst setup paths at the tree stage are egress outputs (``egr0_tdata[40]``, -42.3 ps) and the
enables of four fine clock gates from ``egr*_tready`` (-42.0 ps): each gates the 64 ``egr*_tdata``
registers of one egress stream slice. Those registers drive the ports, so after flattening their
wires carry the ports' names, and the exclusion by instance (``*.u_egress``) missed them: 840 flops
were ungated, not 1,112.

The port registers' clocks, read at the tree stage with placement parasitics at SS against the mean
of the 13,119 core_clk registers (581.5 ps), lie from -27.0 to +61.7 ps off it, 98 of 1,112 beyond
44.45 ps, the latest the ``egr3_tdata`` registers (+54.0 to +61.7 ps): the far leaves of the branch of
all ungated registers, as at sign-off on run top 6 (+62.1 ps). (The four gates above, whose enables
the same reading reached, clock 98 to 113 ps before the mean.)

Global route (flow/groute.tcl of e24ce67, eight threads)::

    6_GLOBAL_ROUTE: WNS -58.5 ps, TNS -14913.7 ps      no overflow
    PORT WIRES: 536 nets, 221 buffers                   no overflow after the incremental route
    setup repair: final WNS +5.1 ps, TNS 0
    hold repair: 902 endpoints, the worst -67.0 ps on a scan-enable pin (u_solver.u_rsqrt.s2_weight_root[12])

The hold repair was still running when the run was stopped at 15:37, about 2 h 20 min into the stage,
to end the working day; the stage wrote no database. Its worst endpoint is a scan-enable pin, fed from
the ``scan_en`` port, which sign-off does not time for hold in either mode (the port is held by case
analysis); how many of the 902 endpoints are such pins was not read. The tree stage already leaves hold
from ``scan_en`` out, and the global route stage now does too.

Run top 10
----------

Run top 10 takes two more changes from synthesis on:

- ``SYNTH_GATE_EXCLUDE`` gives wire patterns, and ``egr*_t*`` is one: 1,116 flops keep their
  enables, 184 ICGs are left, 88,275 cells.
- The tree stage gives the port registers (the registers at the ends of the ``ing*`` and ``egr*``
  paths, 1,112 of them on the trunk) a clock branch of their own, which the balance lines up with the
  solver's and the attack's gates and with the branches of the other gates and registers.

Placement (1,443 s) and tree (1,877 s)::

    4_LEGALIZED: WNS -41.7 ps, TNS -11490.6 ps
    VT MIX: L 31127 R 56439 SL 5559, SLVT 6.0%
    4_PLACE: WNS -9.9 ps, TNS -43.6 ps         (placement's own global route: no overflow)
    PORT REGISTERS: 1112 of 1112 on a branch of their own
    BALANCE trunk: 5 branches at 650 661 648 652 659 ps, 29 chain buffers
    BALANCE slices: top at 657 ps, slices at 642 645 642 645 ps with 355.03638 ps inside
    BALANCE srams: target 597 ps, SRAMs at 582 582 584 551 592 589 596 593 ps
    5_CTS: WNS -39.3 ps, TNS -10068.4 ps       hold +14.6 ps

No clock gate enable is among the worst paths any more; the worst are egress outputs
(``egr0_tdata[27]``, -39.3 ps) and solver lane products (-37.0 ps). The port registers' clocks now lie
from -42.5 to +30.0 ps off the mean (657.9 ps), none beyond 44.45 ps, with 2 ps to spare at the
earliest (an ``egr`` skid register of slice 3's stream); the whole tree is about 75 ps later than run
top 9's, since the balance pads every branch to the latest.

Global route (flow/groute.tcl of e24ce67, eight threads)::

    6_GLOBAL_ROUTE: WNS -92.7 ps, TNS -37151.2 ps      no overflow
    PORT WIRES: 565 nets, 270 buffers                   no overflow after the incremental route
    setup repair: final WNS -9.4 ps, TNS -25.6 ps, 12 endpoints (worst g_slice[1].u_ingress.skid_data)
    hold repair: 1,022 endpoints, the worst -59.3 ps on a scan-enable pin (core_leaf_rst_n[3])

Its hold repair was stopped with run top 9's, about 1 h 08 min into the stage; the stage wrote no
database. Run top 10's tree checkpoint is the one that the next global route starts from.

Run top 11: global route of b8c210b, stopped in its hold repair
---------------------------------------------------------------

Run top 11 is the global route of b8c210b (hold from ``scan_en`` left out) on run top 10's tree
checkpoint. The make first ran the floorplan, grid and scan stages again, because run top 10 had been
built under another build folder and the stamps hash the checkpoints' paths with their content. Their
outputs were byte for byte those of run top 10 (``cmp``), and the place and tree stamps, hashed again
under run top 10's folder, equalled the stored ones, so run top 10's placement and tree were stamped for
this folder and kept.

The setup repair repeated run top 10's to the picosecond (-9.4 ps, 12 endpoints). Without the
scan-enable pins the hold repair started from 895 endpoints, the worst -29.3 ps on
``g_slice[1].u_ingress.skid_data[55]``, but it ran at about 13 s a buffer: 91 buffers in its first 20
minutes, then 15, 3 and 6 in three more passes over 70 minutes. A stack trace (gdb) showed every
buffer in ``RepairHold::makeHoldDelay``, which updates the parasitics from the global route, re-routes
the dirty nets and searches the congestion map for their neighbours. The run was stopped 2 h 12 min
into the stage. The hold repair now chooses its buffers against placement parasitics, and the repaired
nets are routed again afterwards as before (124b908).

Run top 12: hold buffers against placement parasitics, crashed
--------------------------------------------------------------

Run top 12 is the global route of 124b908 on the same tree checkpoint: the hold repair chose its
buffers against placement parasitics. It saw 89 endpoints under the 15 ps margin instead of 895,
inserted no buffer, and the incremental route of the repaired nets after it stopped on a segmentation
fault in the detailed placement (``GlobalRouter::addDirtyNet``). The stage wrote no database.

Run top 13: one pass of hold repair, ended with the machine
-----------------------------------------------------------

Run top 13 is the global route of 0440ccd on the same tree checkpoint: the hold repair reads the global
route's parasitics again, and at the top it is bounded to its first pass (``-max_passes 1``), which in
run top 11 took 20 minutes for 91 buffers; what it leaves goes to the ECO stage's threshold swaps on
extracted parasitics. The slice keeps its unbounded repair. The setup repair gave -9.4 ps at 12
endpoints once more; the hold pass was running on 895 endpoints when the machine was replaced, which
ended the run and took the build folder with it: no database of runs top 10 to 13 is left.

The top is therefore built again from synthesis (run top 14), on a slice built again from synthesis
(run slice H, the flow of this commit, its detailed routes on twelve threads), with the top's
functional-mode constraints no longer timing setup from the scan inputs (0d4a92a).

Run top 14: the top built again from synthesis
----------------------------------------------

Run top 14 builds the top from the committed files on a clean build folder, on the slice of run slice
H: ``make opl_top-final`` with the flow of 1f944c2 to the tree stage, its global route then stopped and
run again with the flow of 7508150 (below). Synthesis gives 88,275 cells, as in run top 10; the
functional-mode constraints no longer time setup from the scan inputs (0d4a92a).

Stage times: synth 65 s, floorplan 9 s, pdn 49 s, scan 38 s, place 666 s, cts 934 s, groute 1,165 s.

Placement and tree repeat run top 10's figures, but for the total slack that the scan inputs no longer
add::

    4_LEGALIZED: WNS -41.7 ps, TNS -11490.6 ps
    VT MIX: L 31127 R 56439 SL 5559, SLVT 6.0%
    4_PLACE: WNS -9.9 ps, TNS -43.6 ps
    PORT REGISTERS: 1112 of 1112 on a branch of their own
    BALANCE slices: top at 657 ps, slices at 642 645 642 645 ps with 355.03638 ps inside
    BALANCE srams: target 597 ps, SRAMs at 582 582 584 551 592 589 596 593 ps
    5_CTS: WNS -39.3 ps, TNS -10052.2 ps       hold +14.6 ps (run top 10: -39.3 ps, -10068.4 ps, +14.6 ps)

Global route, first try (flow of 1f944c2, one pass of hold repair at the top)::

    6_GLOBAL_ROUTE: WNS -84.5 ps, TNS -36340.8 ps
    PORT WIRES: 565 nets, 266 buffers
    setup repair: 349 buffers, 1,660 cells resized, final WNS +0.1 ps
    hold repair: 940 endpoints under the 15 ps margin, the worst -28.9 ps on g_slice[0].u_ingress.skid_data[55]

The hold pass added 15 buffers in its first 35 minutes. A stack trace showed the same place as in run
top 11 (``RepairHold::makeHoldDelay``, ``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::findNetsNearPosition``). The stage was stopped, and the top's global route now
repairs no hold (7508150): it reports the misses and passes them on within the gate of 100 ps; the
slice keeps its repair. The global route ran again from the same tree checkpoint::

    6_GLOBAL_ROUTE: WNS -84.5 ps, TNS -36340.8 ps      overflow 0 (H 0, V 0), 1,139,920 um
    PORT WIRES: 565 nets, 266 buffers
    HOLD AT GLOBAL ROUTE: 218 endpoints, worst -28.9 ps, not repaired at this stage
    6_GLOBAL_ROUTE_REPAIR: WNS 0.1 ps, TNS 0.0 ps
    GLOBAL ROUTE GATE: setup 0.1 ps, hold -28.9 ps, limit 100 ps

Setup at global route is met (+0.1 ps; run top 10 read -9.4 ps, run top 9 +5.1 ps), with no overflow. The 218 hold endpoints are not repaired before the detailed route.

The detailed route ran on twelve threads (run top 6's, on eight, in brackets)::

    pass 0: 35,699 violations  (35,510)
    pass 1:  7,588             (6,671)
    pass 2:  6,395             (5,276)
    pass 3:  1,016             (360)
    pass 4:    645             (124, its last)
    pass 5:    524

It was stopped in its seventh pass, 1 h 58 min after it started, so that the state of the repository
could be committed between runs; it wrote no database. It converges more slowly than run top 6's,
whose placement differed (the port-wire buffers, the ungated stream slices and the new mesh came
after it); where its markers lie was not read. Its next run starts from run top 14's global-route
checkpoint (``6_groute.odb``), whose stamps are those of this run. The edit of ``flow/groute.tcl``
also changed the slice's global-route stamp, so a plain ``make`` on a kept build folder first routes
the slice again; the slice's views then decide by their content whether the top runs again.

Run top 15: the detailed route of run top 14 to its end, and the overlaps behind it
-----------------------------------------------------------------------------------

Run top 15 routed run top 14's global-route checkpoint in detail (flow of 7508150, twelve threads,
eight passes, ``make opl_top-final`` with the slice's views held as they were)::

    pass 0: 35,699 violations   22.5 min
    pass 1:  7,588              34.0 min
    pass 2:  6,395              29.1 min
    pass 3:  1,016              20.3 min
    pass 4:    645               7.0 min
    pass 5:    524               5.1 min
    pass 6:    436               4.4 min
    pass 7:    394               4.2 min     route stage 7,906 s, peak 28.3 GB
    DETAILED ROUTE: 394 markers, antenna violations: 0

The markers: 155 shorts, 107 metal spacing, 96 end-of-line keep-outs, 24 end-of-line spacing, 10 cut
spacing, one cut short and one NS metal; 178 of them in the 20 um square x 220 to 240 um, y 100 to
120 um of the spine, and 40 to 13 in each of the squares between x 200 and 260 um, y 180 and 260 um.

The ECO stage's extraction then stopped::

    [ERROR ODB-0390] order_wires failed: net _001771_, shorts to another term at wire point (263655 19251)

The point lies where a scan flop (``u_sequencer.slice_count[2][3]``, x 262.332 to 263.682 um) and the
buffer that it drives (``rebuffer14816``, from x 263.628 um) overlap by one site. ``check_placement``
on the routed database reads 459 overlapping cells and 7 cells off their rows (``rebuffer14860`` and
other repair buffers). The cause is in the global-route stage of 7508150: at the top the setup repair
(349 buffers, 1,660 cells resized in run top 14) was followed by no legalisation, since that came only
after the hold repair which 7508150 left out at the top. Run top 14's slower convergence (above) has
the same cause. The global-route stage now legalises and routes again after the top's setup repair,
and its gate stops on any ``check_placement`` failure before a detailed route can start (run top 16).

Probe: an ECO route that keeps the untouched wires
--------------------------------------------------

A hold-buffer stage for the top after its detailed route would need an ECO route far shorter than the
top's whole route. A trial mode of the ECO stage (not committed) took off only the wires of the nets
that the repair had touched and let the detailed route keep all others, and took the wire off any net
that DRT-1231 named before starting the route again. It ran on run slice H's routed database at three
threads, outside the build folder: the repair touched 17 nets (9 cells added or moved), and the
router still swept the whole slice, as on a fresh route::

    attempt 1: DRT-1231 on a scan-enable pin of an untouched flop, in the first pass after 22 min
    attempt 2: pass 0 2,115 violations (38.0 min), pass 1 2,068 (35.9 min),
               then DRT-1231 on a scan-data pin of another untouched flop
    attempt 3: stopped by hand

With every wire taken off (the committed mode), run slice H's whole ECO stage took 3,823 s at six
threads and left no marker. Keeping the wires gave no shorter route and did not converge, so the mode
was not kept, and the top still has no hold-buffer stage after its tree (a listed weakness).

Run top 16: the top routed again, with its setup repair legalised
-----------------------------------------------------------------

Run top 16 ran the global route again from run top 14's tree checkpoint with the flow of 16e253c (the
top's setup repair legalised and routed again, the placement checked at the gate), then the detailed
route on twelve threads, the ECO stages and the final stage::

    6_GLOBAL_ROUTE: WNS -84.5 ps, TNS -36340.8 ps
    PORT WIRES: 565 nets, 266 buffers
    HOLD AT GLOBAL ROUTE: 218 endpoints, worst -28.9 ps, not repaired at this stage
    6_GLOBAL_ROUTE_REPAIR: WNS -0.8 ps, TNS -0.8 ps
    GLOBAL ROUTE GATE: placement legal
    GLOBAL ROUTE GATE: setup -0.8 ps, hold -28.9 ps, limit 100 ps       groute 1,379 s

The detailed route (run top 15's, on the unlegalised placement, and run top 6's in brackets; the first
two passes shared the machine with a CI run)::

    pass 0: 34,865 violations   28.4 min     (35,699; 35,510)
    pass 1:  6,952              40.4 min     (7,588; 6,671)
    pass 2:  5,551              32.3 min     (6,395; 5,276)
    pass 3:    608              20.0 min     (1,016; 360)
    pass 4:    287               4.8 min     (645; 124, run top 6's last)
    pass 5:    188               4.2 min     (524)
    pass 6:    136               2.9 min     (436)
    pass 7:     94               2.9 min     (394)      route stage 8,512 s, peak 28.1 GB

Of the 94 markers, 36 are end-of-line keep-outs, 20 metal spacing, 18 shorts, 11 cut spacing, 8
end-of-line spacing and one cut short; 87 lie in the 20 um square x 220 to 240 um, y 100 to 120 um of
the spine, where run top 6 left 113 of its 124. Extraction of the routed database ran (58 s).

The ECO stages swap thresholds only::

    ECO INPUT: setup -55.5 ps, hold -58.3 ps, 162 slew misses, SLVT 10.9%
    ECO THRESHOLDS: 187 cells faster, 345 slower, SLVT 10.9%
    ECO RESULT: setup -7.8 ps, hold -58.3 ps, 160 slew misses                 (6_1_eco)
    ECO THRESHOLDS: 7 cells faster, 1 slower, SLVT 10.9%
    ECO RESULT: setup -7.8 ps, hold -58.3 ps, 160 slew misses                 (6_2_eco)
    FINAL: setup -7.8 ps at slow, 155.9 ps at fast, hold -55.7 ps at slow, -58.3 ps at fast
    VT MIX: L 29582 R 63576 SL 11426, SLVT 10.9%

Stage times: groute 1,379 s, route 8,512 s, ECO extraction 58 s, ECO 217 s, second
extraction 59 s, second ECO 201 s, final 233 s, GDS about 1 min.

The final stage's worst hold paths all start at ``scan_en`` (-58.3 ps into ``core_leaf_rst_n[3]``,
then ``cfg_weights`` registers): the flow's timing leaves the scan enable free so that shift paths get
their repair, while sign-off holds it by case analysis in both modes, and the top's hold was not
repaired after the tree at all (above). Which hold misses sign-off sees is read from its own run.

Own checks on run top 16's final database, run one by one (``checks/run_all.sh`` whole was not run):
``vt_mix`` CHECK PASS (top 104,585 cells, SLVT 10.93%; whole design 311,005 cells, 6.08%; top
utilisation 88.6%), ``clock_tree`` CHECK PASS (core_clk 13,131 sinks, 184 gates, 24 levels, insertion
535.1 to 710.1 ps; apb_clk 1,018 sinks, 97.3 to 129.4 ps), ``bank_read`` CHECK PASS (3 cycles for every
bank, the farthest, bank 6, 154.2 um from its reader).

The layout picture ``runs/opl_top_route.png`` is now run top 16's final database (``flow/image.py``).

Flat timing (own check ``checks/flat_timing.tcl``, one session per mode and corner, run top 16's final
netlist and SPEF with slice H's in each slice, extracted parasitics, propagated clocks)::

    FLAT TIMING func slow: setup -28.0 ps (84 failing), hold -21.7 ps (1 failing), ing* setup -28.0 hold 26.4 ps, egr* setup -10.4 hold 56.1 ps
    FLAT TIMING func fast: setup 139.5 ps (0 failing), hold -28.9 ps (164 failing), ing* setup 139.5 hold -13.5 ps, egr* setup 158.5 hold 25.9 ps
    FLAT TIMING shift slow: setup 131.6 ps (0 failing), hold -21.7 ps (1 failing)
    FLAT TIMING shift fast: setup 523.7 ps (0 failing), hold -28.9 ps (137 failing)

The worst setup path runs from ``ing1_tdata[14]`` into ``g_slice[1].u_ingress.out_data[14]``; the worst
hold path from ``u_window_store.g_bank[0].u_bank.readback_data_valid`` into a multiplier register of
solver lane 8 (-28.9 ps at FF, -21.7 ps at SS), then the slices' egress registers into the top's egress
registers (``egr0_tdata[63]`` -22.6 ps and others): the hold misses that the global route left
unrepaired.

``signoff run signoff/opl_top.toml --only slack,electrical,clocks -j 9`` on run top 16's final database
(its own ``--out``; not a sign-off, since the run is partial)::

    OPEN  electrical   11 of 13 items passed, 492 s
          slew/func/SS and slew/shift/SS: 160 pins over; worst _145202_/A1 0.3756 ns (at most 0.32)
    FAIL  slack        35 of 43 items passed, 492 s
          setup/func/SS: -0.036073 ns, ing1_tdata[14] to g_slice[1].u_ingress.out_data[14]$_DFF_P_/D; 164 of 29460 endpoints miss
          hold/func/SS: -0.021673 ns, u_window_store.g_bank[0].u_bank.readback_data_valid$_SDFF_PN0_/QN to
                        u_solver.g_lane[8].u_lane.u_multiplier.g_row[0].negative$_DFF_P_/SI; 1 of 28814 endpoints miss
          hold/func/TT: -0.024688 ns, the same path; 3 endpoints
          hold/func/FF: -0.028944 ns, the same path; 60 endpoints, 0.2771 ns in all
          (shift mode: the same hold figures)
          pending/output_setup/*: nothing fails under the pending row, which is removed

Against run top 6's sign-off: setup -36.1 ps at 164 endpoints instead of -43.9 ps at 23, hold -28.9
ps at 60 endpoints instead of -13.2 ps at 3, slew 160 pins at SS instead of 229 (worst 0.376 ns
instead of 0.523), and the egress output setup now passes.

    FAIL  clocks       16 of 18 items passed, 1070 s
          pending/port_skew/*: nothing fails under the pending row opl_top:clocks:port_skew/*: remove the row
          pending/slew/*: nothing fails under the pending row opl_top:clocks:slew/*: remove the row

Port skew and clock slew, both missed by run top 6, pass on run top 16; their pending rows are removed.

Run top 16: the whole sign-off run
----------------------------------

``signoff run signoff/opl_top.toml -j 8 --record`` on run top 16's final database (a copy of its build
folder, given with ``-D build=``; configuration and pending list of f3c23c6, 3,318 s). The checks in the
order in which they ended::

    PASS  lock 0 s, design 88 s, placement 61 s, bench 91 s, structure 98 s, grid 111 s,
          coverage 119 s, equiv 131 s, parasitics 637 s, corners 645 s, macros 702 s, power 829 s,
          gatesim 971 s, exceptions 1316 s, constrained 1316 s, clocks 1316 s (16 of 16),
          sdc 1317 s, mutants 2347 s, rtl 2705 s, levels, goals
    OPEN  size         1 of 2 items passed, 38 s
    FAIL  crossings    7 of 8 items passed, 140 s
    OPEN  electrical   11 of 13 items passed, 637 s
    OPEN  slack        35 of 42 items passed, 643 s
    FAIL  ir           2 of 3 items passed, 1060 s
    OPEN  lvs          6 of 7 items passed, 1105 s
    FAIL  routing      4 of 23 items passed, 2458 s
    OPEN  drc          3 of 6 items passed, 3318 s
    SIGNOFF FAIL opl_top (not signed off): 21 passed; failed: crossings, routing, ir; open: size, drc,
    lvs, slack, electrical

- ir: the bump-aligned M8/M9 mesh meets the limit on the rebuilt top, routed: 1.67% (11.7 mV) on VDD and
  1.69% (11.8 mV) on VSS against 2%, with the 180 source points of the bump array. The only failing
  item was the pending row of run top 6 (9.07% and 17.19%) with nothing under it; the row is removed.
- crossings: 48 crossings from ``scan_in`` ports into the slices' ``scan_in`` pins in functional mode,
  where the constraints take no setup from the scan inputs, so the search counts them as
  asynchronous. They are listed now as static (functional mode holds ``scan_en`` low and the chains'
  first flops take their functional data); ``signoff run --only crossings`` on the same database is
  recorded below.
- routing: 16 shorts and 18 rule items, all at x 219 to 234 um, y 105 to 108 um, the strip of the
  spine where the route left 87 of its 94 markers. The shorts had no pending row; ``opl_top:routing:shorts``
  is added, and the rules row carries run top 16's figures.
- lvs: 12 shorts, one of them to VDD, all from those markers. drc: 3 of 6 items fail (M4 and M5
  spacing, V4 spacing) on 252 of 1,260 windows, at x 223 to 230 um, y 105 to 107 um.
- slack and electrical: as in the partial run above (setup -36.1 ps, hold -28.9 ps, 160 slew pins at SS).

``signoff run signoff/opl_top.toml --only crossings -j 1`` on the same database with the static entry
for the scan inputs (its own ``--out``; partial, 160 s)::

    PASS  crossings    9 of 9 items passed, 160 s
          note: listed with a reason, and not verified: static/scan_in

Run top 17: padding in the densest pin squares, hold delay cells, port budgets read after the parasitics
------------------------------------------------------------------------------------------------------

Run top 17 starts from run top 14's tree (``5_cts.odb``, the same bytes: floorplan, grid, scan,
placement and tree repeat exactly) with the flow of 30146e3 for the global route and detailed route,
and of 97dfb36 for the ECO and final stages. What changed, each from a report of run top 16:

- Port budgets. The constraints pick the port budgets' reference register when they are read, and every
  stage read them before any parasitics. On run top 16's final database the pick fell on
  ``u_attack.finished`` (617 ps at SS) with the constraints read first, and on a bank register (655 ps)
  with them read after the SPEF, as sign-off reads them: ``ing1_tdata[14]`` read -1.9 ps in the first
  session and -39.2 ps in the second (sign-off: -36.1 ps). The global route, ECO and final stages now
  read the constraints after their parasitics; the tree stage still reads them before.
- Pin density. The 94 markers of run top 16 lay, 87 of them, in x 218 to 234 um, y 102 to 108 um, where
  219 AO32x1 and 47 OR4x1 stand side by side. Counted in 5 um squares, the eight squares over that strip
  held the most signal pins of the top (22.5 to 24.2 per square micron against 21 or less elsewhere but
  one). Cells in squares over 22.5 pins per square micron get one site of padding each side before the
  global route: 8 squares, 978 cells.
- Clock pins. Three markers lay between ``core_clk`` or ``apb_clk`` and their neighbours one M5 track
  away on the south edge; the clock ports move to the nearest track with no pin within three tracks
  (``core_clk`` from x 171.996 to 173.388 um, ``apb_clk`` from 220.572 to 220.428 um).
- Slew. Run top 16's routed slews read up to 35% over the limit (432 ps against 320 ps, 162 pins in
  the ECO input); the global route's slew repair takes a 30% margin at the top instead of 10%.
- Hold. The top had no hold repair after the tree. The global route now lists the hold paths under 12 ps
  with the setup slack of each input pin along them, puts one delay cell per path at the pin with the
  most setup slack, and routes the new nets in one incremental route per round.
- The detailed route's cap goes from eight to sixteen passes.

Global route (1,905 s, eight threads)::

    PIN DENSITY: 8 squares of 5.0 um over 22.5 pins/um2, 978 cells padded
    6_GLOBAL_ROUTE: WNS -97.0 ps, TNS -44905.8 ps            (run top 16: -84.5 ps)
    repair_design, 30% slew margin: 634 slew violations, 185 resized, 958 buffers in 499 nets
    PORT WIRES: 565 nets, 158 buffers
    repair_timing -setup: 2,380 endpoints, final -59.675 ps at 293 endpoints
    HOLD AT GLOBAL ROUTE: 92 endpoints, worst -22.4 ps
    HOLD ROUND 0: 416 paths within 12 ps, 416 delay cells, worst hold now 6.6 ps at 0 endpoints
    HOLD ROUND 1: 19 paths within 12 ps, 19 delay cells, worst hold now 12.0 ps at 0 endpoints
    HOLD DELAY CELLS: 435                                     (379 HB1, 49 HB2, 7 HB3)
    6_GLOBAL_ROUTE_REPAIR: WNS -39.1 ps, TNS -713.5 ps
    GLOBAL ROUTE GATE: placement legal
    GLOBAL ROUTE GATE: setup -39.1 ps, hold 12.0 ps, limit 100 ps

No overflow (40.2% of the resources used; M2 58.4%, M3 52.1%), 89% utilization. The worst setup path
runs from ``ing1_tvalid`` through the port wire, the ``take`` gate of the stream register slice and a
six-stage buffer tree into ``g_slice[1].u_ingress.skid_data[64]``, every cell on it SLVT.

Detailed route (9,038 s, twelve threads, peak 28.1 GB), violations after each pass and its time::

    35,019 (25 min)  6,854 (37)  5,712 (30)  452 (21)  160 (5.5)  41 (3)  30 (7.8)  30 (7.8)  0 (7.7)
    DETAILED ROUTE: 0 markers, antenna violations: 0

Run top 16 had 34,865 / 6,952 / 5,551 / 608 / 287 / 188 / 136 / 94 at the cap of eight passes.

ECO and final stages (threshold swaps only at the top)::

    ECO INPUT: setup -54.2 ps, hold -16.1 ps, 14 slew misses, SLVT 10.8%      (6_route, extracted)
    ECO THRESHOLDS: 506 cells faster, 49 slower, SLVT 11.0%
    ECO RESULT: setup -21.2 ps, hold -9.1 ps, 14 slew misses                  (6_1_eco)
    ECO THRESHOLDS: 41 cells faster, 0 slower, SLVT 11.0%
    ECO RESULT: setup -21.2 ps, hold -9.1 ps, 14 slew misses                  (6_2_eco)
    FINAL: setup -21.2 ps at slow, 133.4 ps at fast, hold 13.7 ps at slow, -9.1 ps at fast
    VT MIX: L 30233 R 63657 SL 11596, SLVT 11.0%

Stage times: ECO extraction 67 s, ECO 218 s, second extraction 63 s, second ECO 196 s, final 265 s.
The worst setup path is the ``ing1_tvalid`` path above; the worst hold paths at FF run from
``ing1_tdata[18]`` and ``ing0_tdata[48]`` into the ingress skid registers (-9.1 and -5.1 ps). Of the
14 slew pins the worst reads 367 ps against 320 (``_119518_/A2``). Against run top 16's ECO input:
162 slew pins down to 14, and setup -55.5 against -54.2 ps, now read with sign-off's reference
register. Run top 16's ECO input read hold -58.3 ps, all from ``scan_en``; the ECO stage no longer
times hold from it, so run top 17's -16.1 ps is not the same measure.

The layout picture ``runs/opl_top_route.png`` is now run top 17's final database (``flow/image.py``).

Run top 17: the whole sign-off run
----------------------------------

``signoff run signoff/opl_top.toml -j 14 --record`` on run top 17's final database (configuration and
pending list of 97dfb36, with run top 16's rows; 2,552 s)::

    PASS  lock, bench, design, structure, placement, grid, crossings (9 of 9), equiv, coverage,
          gatesim, parasitics, macros, corners, power, mutants, ir (2 of 2), exceptions,
          constrained, clocks (16 of 16), sdc, rtl, levels, goals
    OPEN  size         1 of 2 items passed, 38 s
    OPEN  electrical   7 of 13 items passed, 735 s
    OPEN  slack        39 of 42 items passed, 745 s
    FAIL  lvs          7 of 8 items passed, 1221 s
          pending/shorts: nothing fails under the pending row opl_top:lvs:shorts: remove the row
    FAIL  routing      6 of 8 items passed, 2154 s
          pending/rules/*: nothing fails under the pending row opl_top:routing:rules/*: remove the row
          pending/shorts: nothing fails under the pending row opl_top:routing:shorts: remove the row
    FAIL  drc          3 of 4 items passed, 2552 s
          pending/rule/*: nothing fails under the pending row opl_top:drc:rule/*: remove the row
    SIGNOFF FAIL opl_top (not signed off): 23 passed; failed: routing, drc, lvs; open: size, slack,
    electrical

Routing, DRC (252 of 1,260 windows; 216,362 markers in the 17 rules that stock blocks break too, not
judged) and LVS (metal and vias traced to the cells' pins) fail only on run top 16's pending rows, which
are removed. What stays open:

- slack: setup -22.4 ps at SS in functional mode, 18 of 29,460 endpoints (0.185 ns in all), the worst
  from ``ing1_tvalid`` into ``g_slice[1].u_ingress.skid_data[64]``; of the 18, eight start at
  ``ing1_tvalid``, one at ``ing3_tvalid``, and nine are solver lane products from
  ``u_solver.factor_mantissa[0]`` and ``[17]`` (-17.1 ps into lane 4's ``s1_product[17]``); hold -9.4 ps at FF in both modes,
  2 of 28,814 endpoints (``ing1_tdata[18]`` and ``ing0_tdata[48]`` into the ingress skid registers).
  SS and TT hold pass; shift-mode setup passes.
- electrical: 14 slew pins at SS (worst 0.3671 ns on ``_119518_/A2``) and 2 at TT and FF (0.354 ns on
  ``_085266_/B``), both modes, against 0.32 ns.
- size: 82,392 cells against 54,000.
- ir: 1.67% (11.7 mV) on VDD, 1.69% (11.8 mV) on VSS against 2%.

The same whole run again with the pending list of this commit (run top 16's routing, DRC and LVS rows
removed; 2,672 s)::

    PASS  routing      6 of 6 items passed, 2334 s
    PASS  lvs          7 of 7 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 2672 s
    OPEN  size, electrical (7 of 13), slack (39 of 42), with the figures above
    SIGNOFF OPEN opl_top (not signed off): 26 passed; open: size, slack, electrical

Own checks on run top 17's final database, ``checks/run_all.sh`` whole (two threads): 13 passed, 3
failed (flat timing in three of its four sessions)::

    reset_xcheck, bank_read (3 cycles, farthest bank 6 at 154.2 um), vt_mix_slice (3.62%),
    vt_mix_top (top 105,487 cells, SLVT 10.99%; design 311,907, 6.11%; utilization 88.66%),
    clock_tree_slice, clock_tree_top (core_clk 13,131 sinks, 184 gates, 24 levels, 534.1 to 709.0 ps),
    scan_shift_slice, scan_shift_top (24 chains, 0 failed), idle_power (slice 5.87%),
    idle_power_top (whole design 11.12%), bisection (module 4, radio 8, pass 125 / 126 cycles),
    scan_func: CHECK PASS
    FLAT TIMING func slow: setup -17.1 ps (14 failing), hold 12.8 ps (0 failing), ing* setup -4.5 hold 13.1 ps, egr* setup 21.5 hold 31.1 ps
    FLAT TIMING func fast: setup 152.9 ps (0 failing), hold -25.6 ps (103 failing), ing* setup 152.9 hold -25.6 ps, egr* setup 187.7 hold 5.2 ps
    FLAT TIMING shift slow: setup 226.3 ps (0 failing), hold 13.7 ps (0 failing)
    FLAT TIMING shift fast: setup 572.2 ps (0 failing), hold -9.5 ps (51 failing)

The flat setup miss is a solver lane product (``u_solver.factor_mantissa[0]`` into lane 4's
``s1_product[17]``, -17.1 ps), the same path and figure as in sign-off's slack check; the flat
hold misses are the ingress skid registers (``ing1_tdata[18]`` -25.6 ps, 49 ``ing*`` ports) and the
slices' egress registers into the top's (-9.5 ps). The flat check picks its port budgets' reference
register in its own session (``u_window_store.g_bank[4].u_bank.entry_power_b[3][4]`` at FF).

Run top 18: the skid register's enable without the valid port, built again from synthesis
-----------------------------------------------------------------------------------------

Run top 17's worst setup paths ran from ``ing1_tvalid`` through the ``take`` gate into the enables of
the ingress skid registers. Commit 5c0c8c0 let the skid register load whenever it is empty
(``!skid_valid``), since it is read only once valid; the top's bench (14 of 14), coverage (4 of 4) and
mutants passed on it in ``signoff run --only lock,design,bench,mutants,coverage``. Run top 18 built the
top again from synthesis on it, with the slice of run slice H and the flow of b31a0e2, eight
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run top 14 (frozen RTL)
     - Run top 18 (5c0c8c0)
   * - Synthesis, cells
     - 88,275
     - 86,637
   * - Placement, setup at SS
     - -9.9 ps (TNS -43.6)
     - -83.3 ps (TNS -1,298.4)
   * - Clock tree, setup
     - -39.3 ps (TNS -10,052)
     - -111.2 ps (TNS -87,417)
   * - Global route before repair
     - -97.0 ps (TNS -44,906)
     - -148.7 ps (TNS -151,903)

The ingress valid ports were no longer among the worst paths. The new worst ran from ``egr3_tready``
through two NOR2 and three wire buffers into the egress output register ``egr3_tuser[2]`` (-111.2 ps
after the tree), and from ``bank_record_data[148]`` into bank 7's entries (-109.9 ps), so the placement
of the changed netlist was worse over the spine than run top 14's. The run was stopped during the
global route's repair (2,780 endpoints), since a route from there could not reach sign-off within the
working day, and commit 5ee6c95 took the RTL back to 3017ac5. The ingress valid paths were to be
taken by an ECO on run top 17 instead (run top 19, below), which has not yet routed clean. The change stays a candidate for the next build of the top
from synthesis, with the placement of the egress ready and the record bus to be read first.

Run top 19: an incremental ECO on run top 17's routed database
---------------------------------------------------------------

The top's ECO stage swaps thresholds only, because a detailed route of the top after buffers and delay
cells took as long as the first one. Run top 19 tries an incremental mode of the ECO (``ECO_ROUTE=
incremental`` in ``flow/eco.tcl``) on run top 17's routed database and its SPEF, twelve threads, with
the threshold swaps, slew and setup repair with buffers, and delay cells on the hold paths: to 12 ps,
and to 30 ps on paths from the ``ing*`` and ``egr*`` input ports and from the slices' outputs, since
flat timing read those 16 to 21 ps worse than the top alone. The repairs are the same in every trial::

    ECO INPUT: setup -54.2 ps, hold -16.1 ps, 14 slew misses, SLVT 10.8%
    ECO THRESHOLDS: 506 cells faster, 49 slower, SLVT 11.0%
    [INFO RSZ-0038] Inserted 36 buffers in 28 nets.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO: 1082 cells added or moved

With the 12 ps margin alone (343 cells, a first run that stopped before its route), and again with
the port margin (1,158 cells in trial 1, with every input port; 1,082 with the stream ports only), the
setup estimate after legalisation was -3.3 ps (TNS -7.3 ps); from trial 3 on, with the neighbours'
nets estimated again from the global route, it read -37.3 ps. The detailed route of the changed block did not come out clean in this session:

.. list-table::
   :header-rows: 1

   * - Trial
     - What the router got
     - Outcome
   * - 1
     - the changed nets, every other net kept its wires and its guides (1,158 cells, port margin on
       every input port)
     - the router assigned every track again (484,499 vertical wires, as on a fresh route); stopped
   * - 2
     - guides cleared on every untouched net, so that the router keeps their wires (6,432 vertical
       wires); port margin on the stream ports only (1,082 cells), as in every later trial
     - DRT-1231 on ``_158105_/SE`` 60% into the first pass
   * - 3
     - also the nets of the 1,661 cells that abut a new or moved cell (3,594 nets)
     - DRT-1231 on the same pin; the cell's place, master and nets were unchanged, and no new cell lay
       within 1.5 um (read from the placed database)
   * - 4
     - on DRT-1231, a cell that the repair had given another master of the same width taken back
     - the same stop; ``_158105_`` had kept its master, so nothing was taken back; stopped
   * - 5
     - a site of padding on each new cell for the legaliser
     - ``check_placement`` failed (DPL-0033): 2,413 padded cells that the legaliser had not moved
       broke their padding
   * - 6
     - on DRT-1231, the cell moved one site along its row and its five nets routed again
     - the route ran, and stopped with 6,976 markers that stayed through all 64 passes, each pass under
       a second: 3,280 shorts, 1,712 end-of-line keep-outs, 1,320 spacing, mostly between new nets and
       nets that kept their wires, among the ingress ports' wires on the west edge
   * - 7
     - the nets that kept their wires and stand in a marker (2,146) to be routed again
     - the same 6,976 markers: with their guides cleared, the nets got none back from an incremental
       global route, so nothing changed; stopped
   * - 8
     - the cleared guides kept aside and given back to the nets that a marker names
     - stopped in the first retry: ``odb::Rect`` takes no coordinates in this build
       (``odb::new_Rect`` does)
   * - 9
     - as 8, with ``_158105_/SE`` freed before the first pass (``ECO_MOVE_PINS``)
     - the first pass ended with 13,064 markers (trial 6: 8,272); stopped in the second pass at the end
       of the working session, before the guides were given back, so this mode is not yet judged

So the top's ECO stage stays threshold swaps only (``ECO_ROUTE=none``) at this commit, and run top 17's
sign-off figures stand. Every trial ran on twelve threads in a scratch build folder, from run top 17's
``6_route.odb`` and the SPEF that the ECO stage's extraction wrote from it; none of them reached the
second ECO stage, extraction or sign-off.

Run top 20: the ECO with buffers and delay cells and a full route from the guides
---------------------------------------------------------------------------------

Run top 19's incremental route did not come out clean, so the top's first ECO stage takes the slice's
mode (7080e9c): threshold swaps, buffers for slew and setup, delay cells to 12 ps of hold and to 30 ps on
paths from the ``ing*`` and ``egr*`` input ports and the slices' outputs, then every signal and clock
wire off and the whole top routed again from its guides (``ECO_ROUTE=all``), on twelve threads, from
run top 17's ``6_route.odb``. The second stage swaps thresholds on the first one's extracted result, and
the final stage and GDS follow (``make`` with the slice's views and the top's route kept)::

    ECO INPUT: setup -54.2 ps, hold -16.1 ps, 14 slew misses, SLVT 10.8%
    ECO THRESHOLDS: 506 cells faster, 49 slower, SLVT 11.0%
    [INFO RSZ-0038] Inserted 36 buffers in 28 nets.
    1,016 delay cells on side branches (HOLD DELAY lines), [INFO RSZ-0032] Inserted 15 hold buffers.
    6_1_ECO_PLACED: WNS -3.3 ps, TNS -7.3 ps
    ECO: 1082 cells added or moved, wires of 105915 nets taken off, 0 nets without guides
    passes: 35,919 / 7,127 / 5,896 / 524 / 183 / 57 / 26 / 21 / 8 / 8 / 3 / 3 / 0 violations
    [INFO DRT-0267] elapsed time = 01:31:50, peak = 31554.14 (MB); ECO ANTENNAS: 0 nets over the rules
    eco 5954 s
    6_2_ECO_INPUT: WNS -75.0 ps, TNS -3137.4 ps
    ECO INPUT: setup -75.0 ps, hold -13.8 ps, 2 slew misses, SLVT 10.9%
    ECO THRESHOLDS: 325 cells faster, 8 slower, SLVT 11.0%
    FINAL: setup -20.7 ps at slow, 134.7 ps at fast, hold 15.3 ps at slow, -13.8 ps at fast

The route from the guides took 1 h 32 min against run top 17's 2 h 31 min, and ended clean in 13
passes. Extracted, the routed result read 71.7 ps worse in setup than the estimate after legalisation
(-75.0 against -3.3 ps), and the swaps took it back to -20.7 ps. The full route moves the clock wires
as well, and the two hold misses that it left are scan paths (``SI``) inside the solver, where the
launching flop's clock came 64 ps earlier than the capturing one's; no delay cell was added after the
route.

``signoff run signoff/opl_top.toml -j 10 --record`` on run top 20's final database (2,034 s)::

    PASS  lock, placement, design, bench, grid, structure, equiv, coverage, crossings (9 of 9), macros,
          parasitics, power, corners, gatesim, ir (2 of 2), lvs (7 of 7), exceptions, constrained,
          clocks (16 of 16), sdc, routing (6 of 6), mutants, rtl, drc, levels, goals
    OPEN  size         1 of 2 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  slack        37 of 42 items passed
    SIGNOFF OPEN opl_top (not signed off): 26 passed; open: size, slack, electrical

    slack setup/func/SS  -0.020679 ns, u_solver.factor_mantissa[0]$_SDFF_PN0_/QN to
                         u_solver.g_lane[4].u_lane.s1_product[17]$_DFF_P_/D; 13 of 29460 endpoints miss,
                         by 0.1323 ns in all
    slack hold/func/FF   -0.013752 ns, solver_bank_write_data[399]$_DFF_P_/QN to
                         u_solver.g_lane[1].u_lane.result[11]$_DFF_P_/SI; 2 of 28814 endpoints miss
    slack hold/func/TT   -0.002082 ns, the same path, 1 endpoint; shift mode the same at TT and FF
    electrical slew/func/SS 2 pins over; worst _085266_/B 0.3302 ns (at most 0.32), _085269_/A1 0.33 ns;
                         TT and FF pass (0.3036 and 0.2908 ns)
    clocks port_skew/func/SS/core_clk 0.040508 ns (at most 0.04445)
    ir drop/VDD 1.6749 %, drop/VSS 1.6887 % (at most 2)

Against run top 17: setup -20.7 ps at 13 endpoints (-22.4 at 18; the ``ing*_tvalid`` paths now pass
at SS, the worst being the solver lane product), slew 2 pins at SS and none at TT or FF (14 at SS and 2
at TT and FF), but hold -13.8 ps at FF on two solver scan paths and -2.1 ps at TT on one (-9.4 ps at FF
on two ingress paths, TT passing). The ingress hold paths that run top 17 missed pass.
