# Ouistreham-OPL

Ouistreham-OPL is the transmit overpower limiter of a 64T64R massive-MIMO radio unit. It sits between
crest-factor reduction and predistortion, meters every antenna over 16-sample windows, solves the PA
module caps and the radio cap by weighted water-filling, and trims each antenna's gain before a peak
leaves its 256-sample delay line. Four hardened slices (`opl_slice`, 16 antennas each) sit around a
budget top (`opl_top`) with the window store and the solver, in ASAP7 at 1.125 GHz (889 ps at SS).

![The routed slice: eight delay-line SRAMs in two groups on the west edge, logic towards the pins on the east edge](runs/opl_slice_route.png)

The design is **not signed off** as a whole. The slice passes `signoff` whole in both modes: run
slice H, built again from synthesis on a clean build folder with the flow of 471a2c3, gives
`SIGNOFF PASS` (28 checks passed) and every figure of run slice G again (`runs/slice-H.rst`). The top
of run top 20 is routed with no marker left: run top 17's routed database through an ECO that adds
buffers and delay cells and routes the whole top again from its guides. The whole `signoff` run on it,
in both modes, gives **SIGNOFF OPEN** (26 checks passed, among them routing, DRC, LVS, IR drop, clocks,
crossings, equivalence, gate-level simulation and mutants; 2,034 s), which is not a sign-off: only
`SIGNOFF PASS` is. Three checks stay open, each with its row in `signoff/pending`: slack (setup -20.7
ps at SS on 13 endpoints, solver lane products and the ingress skid registers of slice 1; hold -13.8 ps
at FF on 2 solver scan paths, -2.1 ps at TT on 1), electrical (2 slew pins at SS) and size (82,392
cells against 54,000).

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
twelve threads, then a round of threshold swaps (setup -75.0 to -20.7 ps). The top's figures below are
those of run top 20's whole `signoff` run unless a row names another run.

![The routed top of run top 20: the four slices' abstracts west and east, the spine with the eight SRAMs, the channel band across the middle](runs/opl_top_route.png)

## Targets and results

Figures come from the RTL of commit 3017ac5 (frozen) and the flow of the run that each row names. The
slice that `signoff` judged is run slice G: the routed database of run slice F (flow of e9bd231)
through the ECO stages of ead993d and the final stage of ee8cbe0 (`runs/slice-G.rst`); run slice H,
built again from synthesis with the flow of 471a2c3, gives the same figures at every stage and at
sign-off (`runs/slice-H.rst`). The top that
`signoff` judged is run top 20: synthesis to the tree of run top 14 (flow of 1f944c2), the global and
detailed route of 30146e3 (run top 17), and the ECO stages of 7080e9c and the final stage of 97dfb36,
with the sign-off configuration of c6dc63b. The run table
and records in `runs/` give the reports behind each figure. "Estimate" marks a figure that rests on
unextracted wires or on the SRAM's typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 889 ps at SS, 27 ps uncertainty, 5% derate | setup +14.2 ps, hold +6.6 ps (sign-off, extracted, worst over SS, TT and FF) | slice G and slice H, `signoff` |
| Core clock, top | same | setup -20.7 ps (SS, functional mode, 13 endpoints, 0.132 ns in all: solver lane products from `u_solver.factor_mantissa[0]`, the worst into lane 4's `s1_product[17]`, and the ingress skid registers of slice 1) and hold -13.8 ps (FF, 2 endpoints, scan paths from `solver_bank_write_data[399]` into solver lane result registers' `SI`; -2.1 ps at TT on 1) in both modes, extracted, **missed**; SS hold and shift-mode setup pass. Run top 17's were -22.4 ps (18 endpoints) and -9.4 ps (FF only) | top 20 final, `signoff` whole (`runs/top-rebuild.rst`) |
| Port skew, slice | at most 5% of the period (44.45 ps) from the registers' mean | 29.5 ps at FF, 27.0 ps at SS, 24.1 ps at TT (latest port register against the mean), passes at every corner | slice G and slice H, `signoff` |
| Slew | Liberty limits | slice: no pin over its limit; top: 2 pins over at SS in both modes, **missed**, the worst 0.3302 ns on `_085266_/B` against 0.32; TT and FF pass (run top 17: 14 pins at SS and 2 at TT and FF; run top 16: 160 at SS) | slice G and slice H, top 20 final, `signoff` |
| Throughput | 8 samples per cycle | 8.000 (workload run, 20 windows after the delay lines fill) | `signoff` bench, both levels |
| Pass length | at most 128 cycles from a window's last record | 125 cycles (`PASS_MAX`), 126 from the record at the slice pins | `checks/bisection` |
| Bisection step | at most 8 cycles | module 4, radio 8 | `checks/bisection` |
| Bank read | at most 4 cycles, equal for every bank | 3 cycles for all eight banks, the farthest (bank 6) 154.2 um from its reader | `checks/bank_read.tcl` on the final tops of runs top 17 and 20 |
| SLVT share | at most 28% of cells | slice 3.6% (routed, after 26 threshold swaps in the ECO), top 11.05% of 106,555 (final), whole design 6.15% of 312,975 (run top 17: 11.0% of 105,487) | `checks/vt_mix.tcl`, slice H, top 20 final |
| Slice utilization | 54% at the start | 54.0% floorplan, 61.4% routed | slice D, slice G |
| Outlines | slice at 54%, top about 1.6:1 | slice core 166.4 x 128.0 um (die 167.2 x 129.1), top 444.9 x 271.1 um (1.64:1) | slice D, top 6 |
| Scan chains | at most 700 flops | slice 12 chains of at most 577, top 22 core and 2 APB chains of at most 597 (the scan stage's chain report and the check agree; 592 stood here before); every chain shifts, on run top 20's final netlist too | `checks/scan_shift` |
| Idle power | at most 15% of full load | slice 5.87% (routed slice H); whole design 11.12% (routed top of run top 17, and again of run top 20, with routed slice H, each with its extracted SPEF; standard cells and clock, SRAMs apart; run top 6 with slice G read 8.91%) | `checks/idle_power`, runs top 17 and 20 |
| Static IR drop | 1% slice, 2% top | slice 0.20% (1.40 mV) on VDD, 0.18% on VSS; top 1.67% (11.7 mV) on VDD and 1.69% (11.8 mV) on VSS with the bump-aligned M8/M9 mesh and the 180 source points of the bump array (run top 6's thin straps had 9.07% and 17.19%, `runs/top-power-grid.rst`) | slice G; top 16 and top 17 final, `signoff` whole |
| Power, slice | (no limit) | 37.9 mW on the workload at TT, 25.5 mW of it the SRAMs at 1.2 mW each (estimate) | slice G and slice H, `signoff` |
| DRC, LVS | no class of error beyond a stock block's | slice: DRC pass (0 judged markers on 45 of 221 windows), LVS pass; top: 0 markers after the ECO's detailed route, sign-off's routing (6 of 6 items), DRC (252 of 1,260 windows) and LVS (metal and vias traced to the cells' pins) pass | slice G; top 20 final, `signoff` whole |
| Size, slice | 50,000 planned in the limits, 75,000 allowed | 45,506 cells | slice D synthesis |
| Size, top | 36,000 planned in the limits, 54,000 allowed | 82,392 counted by sign-off (buffers and ties aside) on run top 14's synthesis, **missed**; the solver is 53% of the cells, its 16 lanes 27% (run top 6's count, `runs/top-size.rst`) | top 20, `signoff`; top 6 synthesis, `make opl_top-size` |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | slice 25 of 30 on its own bench (83.3%) in slice G's run, 26 of 30 (86.7%, two more proved equivalent) in slice H's, 19 of 20 control (95.0%), check passed; top 27 of 30, 18 of 20 | slice G and slice H `signoff`; top `signoff --only bench,mutants`, 363904d |
| Sign-off | `SIGNOFF PASS` at both levels | slice `SIGNOFF PASS` (27 checks passed in slice G's run, 28 with the record check in slice H's); top: **SIGNOFF OPEN**, 26 passed, 3 open (size, slack, electrical), 2,034 s (`runs/top-rebuild.rst`); run top 17's whole run read the same verdict | slice G, slice H, top 20 final |

## Status

Closed in this state of the repository:

- Specification, interface, design review and integration notes.
- Bit-exact reference model and its generated tables; the full RTL at 16 lanes; the top-level
  testbench with ten runs, all passing at both levels in `signoff`, on the RTL and on the slice's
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

Open, with the figure that stands:

- Top sign-off (run top 20, whole run): slack, electrical and size stay open, each with its row in
  `signoff/pending`; no other check fails. The top is not signed off.
- Top setup: -20.7 ps at SS on 13 endpoints (0.132 ns in all). The worst is a solver lane product from
  `u_solver.factor_mantissa[0]`, which fans out to every lane (-20.7 ps into lane 4's
  `s1_product[17]`); most of the others are slice 1's ingress skid registers (`skid_data[64]` -18.4 ps), whose
  paths start at `ing1_tvalid`, which drives the enables of 136 flops after a port wire of about 170 um.
  The ECO's repairs read -3.3 ps after legalisation and the routed result -75.0 ps before its swaps,
  so the full route gave back most of what the repair had won. The RTL change that takes the port out
  of the skid register's enable was built in run top 18 and taken back (RTL freeze, below).
- Top hold: -13.8 ps at FF on 2 endpoints and -2.1 ps at TT on 1, in both modes: scan paths from
  `solver_bank_write_data[399]` into lane results' `SI` pins, with no cell between the flops and the
  capturing clock 64 ps later than the launching one. The ECO's delay cells went in before its full
  route, which moves the clock wires too, and the round after the route swaps thresholds only. The
  ingress hold paths that run top 17 missed (-9.4 ps) pass.
- Top slew: 2 pins over the limit at SS (`_085266_/B` 0.3302 ns, `_085269_/A1` 0.33 ns, against 0.32),
  in both modes; TT and FF pass.
- A third ECO round for the top (`make opl_top-eco_trim`: the same repairs on the swapped result, and
  an incremental route of only the changed nets) read setup +2.3 ps after legalisation with 46 cells
  added or moved; its route on run top 20 did not come out clean: it stopped twice in its third pass on a pin
  without an access point (DRT-1231 on `u_channel_core.state[1]`'s `SE`, then on
  `u_solver.g_lane[14].u_lane.weight_zero`'s `D`), each time moved that cell one site and began again,
  each attempt with more violations after its first pass (2,598, 4,017, 5,405), and the third attempt
  was stopped (run top 21 in `runs/top-rebuild.rst`). The final stage reads the second round, as for
  the slice, so run top 20's figures stand.
- `flow/eco.tcl` and `flow/cts.tcl` changed after run slice H (the ECO's constraints after its SPEF and
  its hold search from the stream ports first; the tree stage's constraints after its parasitics), so
  `make` runs the slice's stages again from the tree on. Trials on slice H's databases (three threads)
  read the ECO's input hold 4.9 ps worse, 10 delay cells against 6, setup +12.3 ps after legalisation,
  and the tree and global route within 3 ps of slice H's (`runs/slice-H.rst`); the slice has not been
  routed or signed off with the current flow, and the top's tree of run top 14 predates 351cf46.
- Top: its size is 82,392 cells at sign-off (runs top 17 and 20) against 54,000 allowed (`signoff/pending`). That size is also what
  fills the spine.
- Flat timing across both levels (own check `checks/flat_timing.tcl`, each mode and corner in a
  session of its own, on run top 20's final netlist and SPEF with slice H's netlist and SPEF in each
  slice): `func` at SS setup -20.7 ps at 11 endpoints (the solver lane products and the `ing1_tvalid`
  paths, `ing1_tvalid` -6.8 ps at the port); `func` at FF hold -13.8 ps at 3 endpoints (the two solver
  scan paths that sign-off reads, and `scan_in[46]` into `u_slice3`'s `egr_tdata[37]` `SI` at -1.5 ps);
  `shift` at FF hold -13.8 ps at 2; `shift` at SS passes. The `ing*` ports' hold reads +8.3 ps at FF
  flat, where run top 17 read -25.6 ps at 49 ports: the ECO's 30 ps margin on the paths from the
  stream ports covers the 18 ps by which the flat reference register comes earlier. These four
  sessions ran on their own (`checks/run_all.sh` was not run whole on run top 20); run top 17's whole
  own-check run stands for the other checks (`signoff/pending`, `runs/top-rebuild.rst`).
- At a release only the design's own bench counts, and there the slice's mutant score is 25 of 30
  (83.3%); the check passes.
- The idle-power check starts its gate-level simulation with every flop at 0, because from a random
  start the project's own cell models held `apb_pready` high in APB reset; the same netlist passes
  `signoff`'s gate-level runs from random starts, so the fault is in those models.
- The 8-lane build runs the top-level testbench (`make bench8`, outside CI): 10 of 11 runs pass. The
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
20), so they stay open. The change
stays a candidate for the next build of the top from synthesis.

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
| `make bench` | The ten testbench runs in Verilator, outside `signoff` |
| `make opl_slice-place`, `make opl_top-place` | One level through placement; each stage writes a checkpoint under `build/LEVEL/` |
| `make opl_slice-final`, `make opl_top-final` | One level through clock tree, global route (`6_groute.odb`), detailed route, the two ECO rounds (`6_1_eco.odb`: repairs and a route of the whole block from its guides; `6_2_eco.odb`: threshold swaps; `ECO_REPAIR=0` passes the routed database on unchanged) and the final stage to GDS; the top reads the routed slice's views. `make opl_top-eco_trim` runs a third round on trial (`6_3_eco.odb`, an incremental route), which the final stage does not read |
| `make handoff` | Hand-off views of both levels: LEF, Liberty per corner, GDS, netlist, SPEF and SDC under `build/LEVEL/handoff/` |
| `make signoff` | Both levels from the RTL to GDS, `signoff` whole at each level, slice first, then the own checks (`make checks`) |
| `make checks`, `make checks-bad` | The own checks, and each check against its bad case |

`build/` is a work folder and is never committed. Set `NUM_THREADS` (placement and before, default 8)
and `opl_slice_THREADS`, `opl_top_THREADS` (clock tree and after, 6 and 8) to pin the flow's thread
counts; the detailed route and the ECO rounds that route take `opl_slice_ROUTE_THREADS` and
`opl_top_ROUTE_THREADS` (12 each, since each runs alone). A run repeats exactly at a fixed count. CI
(`.ci/run`, which calls `make test`) passed on a clean clone of 02e51ff with an empty HOME: 13 passed,
0 failed, in 11 min 11 s, beside the top's third ECO round on twelve threads; the later commits change
only this file and run records. Its four step groups run side by side; the top's function checks are
the longest.
