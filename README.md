# Ouistreham-OPL

Ouistreham-OPL is the transmit overpower limiter of a 64T64R massive-MIMO radio unit. It sits between
crest-factor reduction and predistortion, meters every antenna over 16-sample windows, solves the PA
module caps and the radio cap by weighted water-filling, and trims each antenna's gain before a peak
leaves its 256-sample delay line. Four hardened slices (`opl_slice`, 16 antennas each) sit around a
budget top (`opl_top`) with the window store and the solver, in ASAP7 at 1.125 GHz (889 ps at SS).

![The routed slice: eight delay-line SRAMs in two groups on the west edge, logic towards the pins on the east edge](runs/opl_slice_route.png)

The design is **not signed off** as a whole. The slice passes `signoff` whole in both modes: run
slice J, built from synthesis with the current flow on a new machine, gives `SIGNOFF PASS` (28 checks
passed, the record check among them, with every figure of run slice I again; `runs/slice-J.rst`), as
runs slice G, H and I did. The top's RTL changed at 6a208a7 (the reload after a core reset, see "RTL
freeze"), and no top of that RTL has finished its route yet. The build folder of runs slice J and
top 25 was lost with its machine. Run slice K builds the slice again from synthesis and repeats every
stage figure of run slice J (`runs/slice-K.rst`). Run top 27 builds the top from synthesis on it,
with the pin-density padding fixed (1f17c57): placement WNS -3.5 ps, tree -46.6 ps, global route
-13.6 ps with hold +12.0 ps and no overflow (run top 25: -32.7 ps; `runs/top-rebuild.rst`). Its
detailed route reached 91 violations after eight passes (4 h 07 min on fourteen threads) and 48 after
a ninth, which ran on one thread for 53 min, and was stopped in its tenth pass before the working
session had to land; the top's first route is now capped at eight passes (the first ECO round routes
the top again from its guides).
The top's sign-off figures below are those of run top 24, a layout of the RTL before 6a208a7, and
stand for that RTL only. The top of run top 24 is
run top 20's routed database (run top 17's route through an ECO that adds buffers and delay cells and
routes the whole top again from its guides) with a third ECO round that gives 31 flops and clock
buffers another threshold flavour and changes no wire. The whole `signoff` run on it, in both modes,
gives **SIGNOFF OPEN** (27 checks passed, among them slack, routing, DRC, LVS, IR drop, clocks,
crossings, equivalence, gate-level simulation and mutants; 1,815 s), which is not a sign-off: only
`SIGNOFF PASS` is. Setup and hold pass at every corner (setup +1.4 ps at SS, hold +5.1 ps at FF). Two
checks stay open, each with its row in `signoff/pending`: electrical (2 slew pins at SS) and size
(82,392 cells against 54,000).

The top has been built again from synthesis on the slice of run slice H (runs top 14 to 17;
`runs/top-rebuild.rst`), with the changes made since run top 6: the bump-aligned M8/M9 mesh, ungated
stream register slices, a clock branch of their own for the port registers, a second repair of the
port wires at global route, the SRAM clock padding of bc63772, and no setup timed from the scan inputs
in functional mode (0d4a92a, proved by the own check `scan_func`). Run top 16 routed to GDS with 94
markers, 87 of them in one strip of the spine, and no hold repair after the tree; its whole `signoff`
run (SIGNOFF FAIL: routing with 16 shorts, and two stale pending rows) is recorded beside run top 17.
Run top 17 starts from the same tree with the flow of 30146e3 and 97dfb36: the constraints are read
after the parasitics, so that the port budgets count from the register that sign-off picks (the flow
had read the ingress ports 37 ps early); the cells in the 5 um squares of the densest signal pins get
a site of padding each side; the clock ports stand three tracks clear of other pins; the global
route's slew repair takes a 30% margin; and the global route puts one delay cell on each listed hold
path (435 cells, hold +12.0 ps). Its detailed route ended with 0 markers after nine passes (9,038 s
on twelve threads), and the threshold-swap ECO took setup from -54.2 to -21.2 ps. The RTL change
that run top 17 called for (the skid register loads while empty) was built from synthesis as run top
18, placed worse over the whole spine and was taken back (5ee6c95); an incremental ECO with buffers and
delay cells on run top 17's routed database (run top 19) did not route clean. Run top 20 took the
slice's ECO mode instead (7080e9c): 1,082 cells added or moved (36 buffers, 1,016 delay cells to 12
ps of hold and to 30 ps on paths from the stream ports and the slices' outputs, 15 hold buffers), every
wire taken off and the top routed again from its guides, 0 markers after 13 passes in 1 h 32 min on
twelve threads, then a round of threshold swaps (setup -75.0 to -20.7 ps). Run top 23 adds a third
round (`flow/eco_trim.tcl`, 6702a36 and d74697a) that steps the flops and clock buffers of the paths
still missing to another flavour, which moves no cell and no wire: hold from -13.8 to +5.1 ps and setup
from -20.7 to -17.4 ps. In run top 24 the round may also slow the clock leaves above the port registers
while their skew from the registers' mean holds (4aa9d21), and setup closes (+0.4 ps in the flow, +1.4
ps at sign-off). The top's figures below are those of run top 24's whole `signoff` run unless a row
names another run.

![The routed top of run top 20, whose wires runs top 23 and 24 keep: the four slices' abstracts west and east, the spine with the eight SRAMs, the channel band across the middle](runs/opl_top_route.png)

## Targets and results

Figures come from the RTL of commit 3017ac5 (frozen) and the flow of the run that each row names; the
top's RTL has changed since, at 6a208a7, and its layout figures (run top 24) are of the RTL before it.
The slice that `signoff` judged last is run slice K (`SIGNOFF PASS`, 28 passed, `runs/slice-K.rst`), which repeats run slice J's and so run slice I's figures; run slice I is the flow of 04b11f1 from the floorplan on and the third
ECO round of d74697a, which 4aa9d21 repeats byte for byte (`runs/slice-I.rst`); runs slice G and H, with the flow of 471a2c3 and before,
passed as well. Run top 24 is built on slice H's views, run top 25 on slice J's, run top 27 on slice K's. The top that `signoff` judged is run top 24:
synthesis to the tree of run top 14 (flow of 1f944c2), the global and detailed route of 30146e3 (run
top 17), the first two ECO rounds of 7080e9c (run top 20), the third ECO round of 4aa9d21 and the final
stage of 02e51ff. The run table
and records in `runs/` give the reports behind each figure. "Estimate" marks a figure that rests on
unextracted wires or on the SRAM's typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 889 ps at SS, 27 ps uncertainty, 5% derate | setup +1.6 ps, hold +12.0 ps (sign-off, extracted, worst over SS, TT and FF); slices G and H read +14.2 and +6.6 ps | slice I, `signoff` |
| Core clock, top | same | setup +1.4 ps (SS), hold +5.1 ps (FF), +7.6 ps (TT), in both modes, extracted; runs top 20 and 23 read -20.7 and -17.5 ps of setup, run top 20 -13.8 ps of hold | top 24 final, `signoff` whole (`runs/top-rebuild.rst`) |
| Port skew | at most 5% of the period (44.45 ps) from the registers' mean | slice 29.3 ps (slice I; slices G and H 29.5 ps at FF); top 43.3 ps at SS (the earliest port register, `g_slice[3].u_egress.skid_data[62]`; run top 20 40.5 ps), 40.0 ps at TT and 39.2 ps at FF (the latest, `g_slice[1].u_ingress.skid_data[39]`); passes at every corner | slice I, top 24, `signoff` |
| Slew | Liberty limits | slice: no pin over its limit (worst 0.2829 ns); top: 2 pins over at SS in both modes, **missed**, the worst 0.3302 ns on `_085266_/B` against 0.32, one net that a BUFx2 repeater drives; TT and FF pass (run top 17: 14 pins at SS and 2 at TT and FF; run top 16: 160 at SS) | slice I, top 24 final, `signoff` |
| Throughput | 8 samples per cycle | 8.000 (workload run, 20 windows after the delay lines fill) | `signoff` bench, both levels |
| Pass length | at most 128 cycles from a window's last record | 125 cycles (`PASS_MAX`), 126 from the record at the slice pins | `checks/bisection` |
| Bisection step | at most 8 cycles | module 4, radio 8 | `checks/bisection` |
| Bank read | at most 4 cycles, equal for every bank | 3 cycles for all eight banks, the farthest (bank 6) 154.2 um from its reader | `checks/bank_read.tcl` on the final tops of runs top 17, 20, 23 and 24 |
| SLVT share | at most 28% of cells | slice 3.6% (slice I final); top 11.06% of 106,555 (final), whole design 6.15% of 312,975 (run top 20: 11.05%) | `checks/vt_mix.tcl`, slice I, top 24 final |
| Slice utilization | 54% at the start | 54.0% floorplan, 61.4% routed | slice D, slice G |
| Outlines | slice at 54%, top about 1.6:1 | slice core 166.4 x 128.0 um (die 167.2 x 129.1), top 444.9 x 271.1 um (1.64:1) | slice D, top 6 |
| Scan chains | at most 700 flops | slice 12 chains of at most 577, top 22 core and 2 APB chains of at most 597 (the scan stage's chain report and the check agree; 592 stood here before); every chain shifts, on run top 20's final netlist too | `checks/scan_shift` |
| Idle power | at most 15% of full load | slice 5.87% (routed slices H and I); whole design 11.11% (routed top of run top 24 with routed slice H, each with its extracted SPEF; standard cells and clock, SRAMs apart; runs top 17, 20 and 23 read 11.12%, run top 6 with slice G 8.91%) | `checks/idle_power`, run top 24 |
| Static IR drop | 1% slice, 2% top | slice 0.20% (1.40 mV) on VDD, 0.18% on VSS; top 1.67% (11.7 mV) on VDD and 1.69% (11.8 mV) on VSS with the bump-aligned M8/M9 mesh and the 180 source points of the bump array (run top 6's thin straps had 9.07% and 17.19%, `runs/top-power-grid.rst`) | slice G; tops 16, 17, 20, 23 and 24 final, `signoff` whole |
| Power, slice | (no limit) | 37.9 mW on the workload at TT, 25.5 mW of it the SRAMs at 1.2 mW each (estimate) | slice G and slice H, `signoff` |
| DRC, LVS | no class of error beyond a stock block's | slice: DRC pass (0 judged markers on 45 of 221 windows), LVS pass; top: 0 markers after the ECO's detailed route, sign-off's routing (6 of 6 items), DRC (252 of 1,260 windows) and LVS (metal and vias traced to the cells' pins) pass | slice G and slice I; top 24 final, `signoff` whole |
| Size, slice | 50,000 planned in the limits, 75,000 allowed | 45,506 cells | slice D synthesis |
| Size, top | 36,000 planned in the limits, 54,000 allowed | 82,392 counted by sign-off (buffers and ties aside) on run top 14's synthesis, **missed**; the solver is 53% of the cells, its 16 lanes 27% (run top 6's count, `runs/top-size.rst`) | top 24, `signoff`; top 6 synthesis, `make opl_top-size` |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | slice 25 of 30 on its own bench (83.3%) in slice G's run, 26 of 30 (86.7%, two more proved equivalent) in slices H, I and J, 19 of 20 control (95.0%), check passed; top 27 of 30, 18 of 20, the same survivors in runs top 20, 23 and 24; on the RTL of 6a208a7 26 of 30 (86.7%), 18 of 20, every survivor already answered | slices G, H, I and J `signoff`; top 24 `signoff`; top `signoff --only mutants` on de5d5d7 (848 s) |
| Sign-off | `SIGNOFF PASS` at both levels | slice `SIGNOFF PASS` (27 checks passed in the runs of slices G and I, 28 with the record check in slice H's); top: **SIGNOFF OPEN**, 27 passed, 2 open (size, electrical), 1,815 s (`runs/top-rebuild.rst`); runs top 17, 20 and 23 left slack open as well | slices G, H and I, top 24 final |

## Status

Closed in this state of the repository:

- Specification, interface, design review and integration notes.
- Bit-exact reference model and its generated tables; the full RTL at 16 lanes; the top-level
  testbench with eleven runs, all passing at both levels in `signoff`, on the RTL and on the slice's
  synthesised and routed netlists; coverage of every line and branch at both levels.
- Constraints by mode, the flow from synthesis to GDS and hand-off views with content-stamped
  checkpoints, the floorplans of both levels, scan insertion, and CI.
- The slice, signed off: run slice G passes every check of `signoff` whole in both modes
  (`SIGNOFF PASS` (27 checks passed)), among them timing at SS, TT and FF, port skew, slew, DRC, LVS, equivalence,
  gate-level simulation, IR drop and mutants; its hand-off views (LEF, Liberty per corner each in its
  own session, GDS, netlist, SPEF, SDC) are built by `make opl_slice-handoff`. The pending rows of the
  slice (hold, port skew, slew) are gone.
- The ECO stage works on the routed database as a scripted step (`flow/eco.tcl`, `flow/vt_swap.tcl`):
  threshold swaps first, which move no wire; then buffers and delay cells, after which every wire is
  taken off and the block is routed again from its guides (0 markers on the slice); then a second
  round of threshold swaps on the re-extracted result (`runs/slice-G.rst`).
- Own checks, each seen to fail on its bad case: scan shift, four-state reset, bank read, Vt mix,
  clock tree, idle power, bisection step and pass length, flat timing, and scan inputs in functional
  mode (`checks/scan_func.tcl`: every top `scan_in` port reaches only scan data pins of scan flops whose
  scan enable the functional-mode case analysis holds low; on run top 6's netlists 72 ports and 72 such
  pins, CHECK PASS). That proof stands behind the top's functional-mode exception that times no setup
  from the scan inputs (hold stays timed). The whole design's idle power is
  8.91% against 15% on the routed top of run top 6 with slice G, both with their extracted SPEF.
- Mutants: every survivor of both draws at both levels is answered, by a new test (clock gate
  monitors, the exact pass length, pads under hold) or by the reason that it changes no output
  (`runs/mutants-survivors.rst`).
- RTL freeze, declared below.
- The top-level testbench runs on an 8-lane build as well (`make bench8`), with a full-scale window
  whose record is exactly 131,072; review finding R10 has its run (one listed miss, below).
- Cells by module (`make opl_top-size`, `runs/top-size.rst`) and a top placement that spreads the
  spine's cells evenly (run top 6), which halved the detailed route's faults.
- The top is routed and streamed to GDS (run top 6): five router passes left 124 markers (35,510 after
  the first), the threshold-swap ECO took setup from -129.5 to -54.2 ps, and the final stage wrote the
  database, netlist, SPEF and GDS (`runs/top-route.rst`, picture above). A whole `signoff` run
  ran on it in both modes (SIGNOFF FAIL, `runs/top-signoff.rst`).
- The top's clock-domain crossings are listed for `signoff` (the command channel's synchronisers,
  resets and qualified buses): `signoff run --only crossings` on the routed top passes 8 of 8 items.
- The own checks ran on the routed top: bank read, Vt mix, clock tree (after a fix to its reading of
  the skew report, which had given core_clk's skew to apb_clk), scan shift, reset, idle power, bisection
  and flat timing (figures in the table and in `runs/top-route.rst`).
- The slice's `signoff` run was repeated on the current tree (bench and scripts of this commit): `SIGNOFF
  PASS`, 27 checks passed.
- The own checks ran whole on run top 17 with slice H (`checks/run_all.sh`, `runs/top-rebuild.rst`): 13
  pass, among them scan shift through every chain of both levels (the slice's from its own scan-stage
  checkpoint), four-state reset, bank read, Vt mix, clock trees, idle power (whole design 11.12%),
  bisection and scan inputs in functional mode; flat timing fails in three of its four sessions (Open).
- The slice rebuilds from the committed files alone: run slice H, from synthesis on a clean build
  folder of a new machine (6,890 s of stages, the detailed route on twelve threads), repeats run slice
  G's figures at every stage and passes `signoff` whole, `SIGNOFF PASS`, 28 checks passed, the record
  check among them (`runs/slice-H.rst`).
- The top's IR drop has its cause and a grid that meets the limit: the bump-aligned M8/M9 mesh with nine
  source points under each bump gives 1.67% (VDD) and 1.74% (VSS) against 2% at sign-off's `ir` on run
  top 6's routed database (`runs/top-power-grid.rst`), a trial until the rebuilt top is routed.
- The clock-gate enables behind the stream ports are answered in the flow with the RTL frozen
  (synthesis keeps the stream register slices ungated), the port registers have a clock branch of their
  own, and the global route repairs the port wires on their own; runs top 8, 9 and 10 are recorded with
  what each change did (`runs/top-rebuild.rst`).
- The top routes again to GDS from the committed flow (run top 16): the global route legalises the
  top's setup repair and checks the placement before any detailed route (16e253c), after run top 15's
  route had started from 459 overlapping cells; 94 markers after eight passes, final stage and GDS,
  and the own checks vt_mix, clock_tree and bank_read pass on it (`runs/top-rebuild.rst`).
- The top's IR drop meets its limit on the rebuilt, routed top: 1.67% on VDD and 1.69% on VSS against
  2% in the whole `signoff` run of run top 16 (bump-aligned M8/M9 mesh, 180 source points). In
  sign-off's network each length of M9 between two M8 crossings is joined only to the crossing north
  of it, though the drawn strap is one shape; this was read from its output and not tested further.
- Port skew and clock slew at the top pass at sign-off (run top 16), both missed by run top 6; the port
  registers' own clock branch and the 24 um leaf clusters came after it.
- The top routes clean (run top 17): after padding the cells of the densest pin squares and clearing the
  clock ports, the detailed route ended with 0 markers after nine passes, and sign-off's routing, DRC
  and LVS pass on it; run top 16 had left 94 markers in one strip of the spine. The top's hold is
  repaired after the tree, at the global route (435 delay cells; sign-off's hold went from -28.9 ps at
  60 endpoints to -9.4 ps at 2), and the flow reads the port budgets from the register that sign-off
  picks (`runs/top-rebuild.rst`).
- The top's clock-domain crossings are all listed, the scan inputs into the slices as static in
  functional mode: sign-off's crossings check passes 9 of 9 items on run top 17.
- The top's ECO adds buffers and delay cells and routes again clean (run top 20, 7080e9c): on run top
  17's routed database it added or moved 1,082 cells, took every wire off and routed the top from its
  guides, 0 markers after 13 passes in 1 h 32 min on twelve threads, no antenna violation, and the
  whole `signoff` run on the result gives SIGNOFF OPEN with 26 checks passed (slew pins from 14 to 2
  at SS and none at TT and FF; setup -22.4 to -20.7 ps; `runs/top-rebuild.rst`).
- The last ECO round is a scripted stage that changes no wire (`flow/eco_trim.tcl`, `6_3_eco`, from
  6da12ee to d74697a): on the paths still missing it steps the launching flop, the capturing flop and
  the clock buffers that the two do not share to another threshold flavour, keeps a step only if
  nothing else gets worse, leaves the port registers' clock as it is, and reads the constraints again
  after each round. Every clock-buffer step stays only while the port registers keep within 5% of
  the period less 1 ps of the registers' mean, and under that guard the clock leaves of the port
  registers may get slower for setup (4aa9d21). On run top 20's database it closed hold (-13.8 to
  +5.1 ps at FF) and setup (-20.7 to +1.4 ps at sign-off) with 31 cells (run top 24,
  `runs/top-rebuild.rst`); both levels finish from it.
- The slice rebuilds with the current flow and signs off: run slice I, from the floorplan with the
  flow of 04b11f1 and the third ECO round of d74697a, `SIGNOFF PASS` (27 passed; setup +1.6 ps, hold
  +12.0 ps), and the slice's own checks pass on it (`runs/slice-I.rst`).

- The reload after a core reset follows the interface specification (6a208a7): busy stays 1 from
  the core's reset to the end of the reload, software commands in that time are refused with
  busy_error, and a shadow write cancels it until it is issued. The bench's `reload` run sweeps a
  STATUS read, a capture and a CAP_TOTAL write over every cycle from the release to the end of the
  reload; it failed on the RTL before the change (4,236 errors at 16 lanes, 8,332 at 8) and passes
  at both lane counts.
  The bench, coverage (100% of lines and branches) and mutants pass at both levels on the new RTL
  (`signoff --only`, and slice J's whole run for the slice).
- The bench asserts both resets with an edge 0.1 ns after time 0 (de5d5d7). Held low from time 0, the
  synchronizers' asynchronous reset saw no edge, and the top's mutant run with no mutant failed its APB
  reset monitor once the RTL change moved Yosys's random start values.
- The hand-off SDC is written per mode (`LEVEL_func.sdc`, `LEVEL_shift.sdc`) from a session with both
  corners' extracted parasitics loaded, with its driving cells (60d13db). The shift-mode session sets
  the case analysis on `scan_en` once the budgets are set (6cd3104), since with it set first OpenSTA
  passes no clock through the clock gates and the budgets counted from an ungated register (8.3 ps at
  SS and 23.9 ps at FF off). On slice J both SDCs now count from the same register, within 0.2 ps of
  the register that sign-off picks at each corner in either mode (`runs/slice-J.rst`).
- The slice builds again from synthesis on a new machine and signs off (run slice J, `SIGNOFF PASS`,
  28 passed, every figure of run slice I again, `runs/slice-J.rst`).
- The global route's pin-density padding looks up each cell by itself and stops on a name that it
  cannot find (1f17c57). In run top 25 the names, passed to `get_cells` as one list, had their brackets
  escaped twice, and 17 registers of the 928 cells got no padding (STA-0349); run top 17 used the same
  code. Run top 27 padded all 928 cells, and its global route repair ended at -13.6 ps against run top
  25's -32.7 ps (`runs/top-rebuild.rst`). A bogus name stops the stage with an error (probe on slice
  K's power-grid checkpoint).
- A wider spine was tried at placement on the synthesis of run top 25 (runs top 26a to 26d,
  `runs/top-spine.rst`): it times better (-10.1 ps against -23.3 ps at placement) but packs the densest
  5 um squares denser (30.4 pins/um2 against 24.3), and spreading the cells costs more timing than the
  spine gains; the top keeps run top 25's floorplan. None of the trials was routed.
- The slice builds again from synthesis on another new machine and repeats every stage figure of run
  slice J, and its whole `signoff` run gives `SIGNOFF PASS` with 28 passed, the record check among
  them (run slice K, `runs/slice-K.rst`); the top of run top 27 stands on it.

Open, with the figure that stands:

- The top of the current RTL (6a208a7) has no finished layout: run top 27 passed its global route
  (placement WNS -3.5 ps, TNS -16.6 ps; tree WNS -46.6 ps; global route WNS -13.6 ps, TNS -359.5 ps,
  hold +12.0 ps after 393 delay cells, no overflow; `runs/top-rebuild.rst`). Its detailed route
  (cap of sixteen passes) reached 35,450, 7,617, 6,166, 621, 290, 195, 131 and 91 violations in passes
  0 to 7 (4 h 07 min on fourteen threads) and 48 in pass 8, a "guides tiles" pass that the router runs
  below 100 violations and that ran on one thread for 53 min; at that pace sixteen passes take about
  eleven hours, so it was stopped in pass 9, and a stopped route writes no database. The top's first
  detailed route is now capped at eight passes (`opl_top_DROUTE` in `flow/backend.mk`), about 4 h 10
  min here, since the first ECO round takes every wire off and routes the top again from its guides.
  That ECO route keeps the cap of sixteen and must end with no marker; its own one-thread passes may
  take it past a working session, which is not answered yet. The route, the ECO rounds, final stage,
  hand-off views, whole `signoff` run and own checks of the current RTL's top have not run to their
  end; a detailed route does not go on from a stopped one, so the route and the ECO rounds need a
  working session each, with the build folder kept between them.
- The top's hand-off SDCs have not been written for the current RTL; they wait for its final stage.
- Two makes on one build folder race on the content stamps (`runs/slice-J.rst`): run one make at a time
  per build folder.
- Top sign-off (run top 24, whole run): electrical and size stay open, each with its row in
  `signoff/pending`; no other check fails. The top is not signed off.
- Top slew: 2 pins over the limit at SS (`_085266_/B` 0.3302 ns, `_085269_/A1` 0.33 ns, against 0.32),
  in both modes, on one net that a BUFx2 repeater drives over about 166 um; TT and FF pass. Its driver
  is SLVT already, and the rounds after the full route change flavours only.
- Port skew at the top has 1.1 ps left at SS (43.3 ps against 44.45) and 4.4 ps at TT: the third ECO
  round's slower buffers moved the registers' mean later, away from the earliest port register, and
  made slice 1's ingress skid registers the latest at TT and FF. The round keeps 1 ps at SS and FF and
  does not load TT.
- An ECO that adds cells needs a route: the full route of the first round moves every wire, the
  clock's too, and the incremental route of run top 21 did not come out clean (DRT-1231 twice, more
  violations after each first pass). The slew pins wait for one of them.
- The top's tree of run top 14 predates 351cf46 and run top 24 stands on slice H's views; run top 25
  is the first top built end to end with the current flow, and it has not finished its detailed route. In run slice I the second ECO round's hold swap cost the reset paths 8.2 ps of setup, which
  the third round gave back; the hold swap (`flow/vt_swap.tcl`) is left as it is, since the top's first
  ECO round reads it too.
- Top: its size is 82,392 cells at sign-off (runs top 17, 20, 23 and 24) against 54,000 allowed (`signoff/pending`). That size is also what
  fills the spine.
- Flat timing across both levels (own check `checks/flat_timing.tcl`, each mode and corner in a
  session of its own, on run top 24's final netlist and SPEF with slice H's netlist and SPEF in each
  slice): `func` at FF hold -4.8 ps at 4 endpoints, three ingress data ports into their skid registers
  (`ing1_tdata[2]` -4.8 ps, `ing0_tdata[4]` -2.5 ps, `ing1_tdata[16]` -0.9 ps) and `scan_in[46]` into
  `u_slice3`'s `egr_tdata[37]` `SI` (-3.1 ps); sign-off, which times the top alone, reads them met. Flat,
  the register that the port budgets count from is picked among the slices' registers too, and the third
  round's slower leaves above slice 1's skid registers took the flat `ing*` hold from +6.5 ps (run top
  23) to -4.8 ps. `func` at SS, the test of review finding R9, passes with slack on every `ing*` and
  `egr*` port (setup +19.3 and +21.0 ps, hold +28.3 and +66.1 ps), and `shift` at SS and FF pass. These
  four sessions and the other own checks of run top 24 (bank read, Vt mix, clock tree, scan shift, idle
  power) ran on their own; `checks/run_all.sh` was last run whole on run top 17 (`runs/top-rebuild.rst`).
- At a release only the design's own bench counts, and there the slice's mutant score is 25 of 30
  (83.3%); the check passes.
- The idle-power check starts its gate-level simulation with every flop at 0, because from a random
  start the project's own cell models held `apb_pready` high in APB reset; the same netlist passes
  `signoff`'s gate-level runs from random starts, so the fault is in those models.
- The 8-lane build runs the top-level testbench (`make bench8`, outside CI): 11 of 12 runs pass (on
  a31dca7). The
  `order` run fails, a listed miss of that variant: with a lag of 5 windows, two-window bursts make
  gains late and the windows around the breach leave above their caps (`runs/bench-eight-lanes.rst`).
  The 16-lane plan of record is not affected.
- A detailed route does not go on from a capped route's database: started on run top 6's routed
  database (124 markers), the router assigned every wire's track again and began its first pass as on
  a fresh route (490 violations at 20% of that pass, 699 at 30%, 22.9 GB); it was stopped after 25
  minutes. A top route therefore has to run whole within one working day.

## RTL freeze

The RTL is frozen at commit 3017ac5, its last change, and this declaration stands from the commit that
added this section. Coverage is 100% of lines and branches at both levels and runs in CI
(`tests/coverage.sh`). From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

One such change has been made since, in the top's APB register file (6a208a7), on the failing test
`reload`: after a core reset with `shadow_valid` set, busy read 0 for one cycle before the reload, a
software command in that cycle or the next was accepted ahead of the reload, and a shadow write in
the reload's own cycle was loaded with the rest of the old set and then counted as committed. The
reload is now pending from the core's reset, software commands are refused while it is pending, and
a shadow write in its cycle cancels it. The slice's RTL is unchanged since 3017ac5.

The results read so far call for no RTL change at the slice, which is signed off on the frozen RTL
(run slice G); its hold and port-skew misses came from the clock tree's ungated branch and closed in
the flow. The top's detailed route, stopped with 25,794 violations after two passes on a spine filled to 68%
(run top 5), was a report that called for one: the spine cannot grow within the required outline and
channels. Run top 6 then spread the same cells over the whole spine and routed with half the
violations, so the route itself no longer proves that the RTL must change. The size check still does:
86,070 cells against 54,000. Cells by module (`runs/top-size.rst`) show the solver at 53% and its 16
lanes at 27%; an 8-lane build would save about 12,600 cells and still miss, and it breaks the
limiting around an order breach (`make bench8`). Reaching 54,000 needs a different solver datapath,
which is not designed yet. At the top's clock tree stage (run top 5), the fine clock gates of the stream
register slices take their enables from `egr*_tready` and `ing*_tvalid` through two gates and a long
port wire, and miss setup by up to 45 ps, because a gate clocks about 100 ps before its registers. The
flow can answer that (gate placement beside the ports, or no fine gate on those banks in synthesis),
and the top's routed timing decides whether the stream register slice must change instead. That timing
now stands: in the routed top (run top 6) these paths are the worst at sign-off, -43.9 ps at SS, with
the gates clocked 183 ps before the budget's reference register. This report called for one of the two
answers, and the flow gives it: synthesis leaves the stream register slices' registers ungated
(`SYNTH_GATE_EXCLUDE`, 1,116 flops with their enables as multiplexers), and the RTL stays as frozen. The route itself does not: its 124
markers lie in one square of logic, not in a spine that is too small.

The top's routed timing with the port budgets read as sign-off reads them called for one RTL change. In
the stream register slice (`opl_stream_slice`), both the skid register and the output register load
under an enable that contains `take = in_valid & in_ready`, so each `ing*_tvalid` port fans out to the
enables of 136 flops after a port wire of about 170 um: sign-off read the worst of these paths at
-22.4 ps on run top 17, with every cell on it already SLVT. Commit 5c0c8c0 let the skid register load
whenever it is empty (`!skid_valid`), since it is read only once valid; the top's bench, coverage and
mutants passed on it. The top built again from synthesis on that RTL (run top 18) placed worse than
run top 14 over the whole spine (setup -111.2 ps after the tree against -39.3, the worst paths no
longer at the ingress valid ports), and was stopped at its global route. Commit 5ee6c95 took the RTL
back to 3017ac5. The ECO's buffer repair on run top 17's routed database read those paths met after
legalisation (runs top 19 and 20), but after its full route they read -18.4 ps at sign-off (run top
20) and -17.5 ps after the third ECO round (run top 23). They meet since that round may slow the
clock leaves of those registers (run top 24, +1.4 ps at sign-off), at the cost of ingress hold read
flat at FF (Open). The change stays a candidate for the next build of the top from synthesis.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `opl_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | Bit-exact Python model of the limiter and the table generator |
| `tb/`, `tests/` | Top-level testbench, case generator (`tests/gen_cases.py`) and its generated cases, solver unit bench |
| `constraints/` | SDC per level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `checks/` | The project's own checks that `signoff` does not make |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed tools as they lie on the machine: `signoff` (the project's sign-off
command; only `SIGNOFF PASS` counts as signed off), Yosys with its built-in `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of the OpenROAD flow
scripts under `$FLOW_HOME/platforms/asap7`. Nothing from the platform is copied into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: tables, model, cases, `signoff` function checks and coverage of both levels, beside the slice through placement, early sign-off of both levels, floorplan and scan targets |
| `make bench` | The eleven testbench runs in Verilator, outside `signoff` |
| `make opl_slice-place`, `make opl_top-place` | One level through placement; each stage writes a checkpoint under `build/LEVEL/` |
| `make opl_slice-final`, `make opl_top-final` | One level through clock tree, global route (`6_groute.odb`), detailed route, the three ECO rounds (`6_1_eco.odb`: repairs and a route of the whole block from its guides; `6_2_eco.odb`: threshold swaps; `6_3_eco.odb`, also `make LEVEL-eco_trim`: flavour steps of the flops and clock buffers on the paths still missing; `ECO_REPAIR=0` passes the routed database on unchanged) and the final stage to GDS; the top reads the routed slice's views |
| `make handoff` | Hand-off views of both levels under `build/LEVEL/handoff/`: LEF, Liberty per corner, GDS, netlist, SPEF, and one SDC per mode (`LEVEL_func.sdc`, `LEVEL_shift.sdc`) written with both corners' extracted parasitics loaded, so that the port budgets count from the register that sign-off picks |
| `make signoff` | Both levels from the RTL to GDS, `signoff` whole at each level, slice first, then the own checks (`make checks`) |
| `make checks`, `make checks-bad` | The own checks, and each check against its bad case |

`build/` is a work folder and is never committed. Set `NUM_THREADS` (placement and before, default 8)
and `opl_slice_THREADS`, `opl_top_THREADS` (clock tree and after, 6 and 8) to pin the flow's thread
counts; the detailed route and the ECO rounds that route take `opl_slice_ROUTE_THREADS` and
`opl_top_ROUTE_THREADS` (12 and 14; each runs alone). A run repeats exactly at a fixed count. CI
(`.ci/run`, which calls `make test`) passed on a clean clone of 849e5e9 with an empty HOME: 13 passed,
0 failed, in 13 min 57 s on an otherwise idle machine (on 9344245: 47 min 48 s at the lowest priority
beside the top's detailed route on fourteen threads of fifteen cores); the later commits change only
this file. Its four step groups run side by side; the
top's function checks are the longest.
