# Ouistreham-OPL

Ouistreham-OPL is the transmit overpower limiter of a 64T64R massive-MIMO radio unit. It sits between
crest-factor reduction and predistortion, meters every antenna over 16-sample windows, solves the PA
module caps and the radio cap by weighted water-filling, and trims each antenna's gain before a peak
leaves its 256-sample delay line. Four hardened slices (`opl_slice`, 16 antennas each) sit around a
budget top (`opl_top`) with the window store and the solver, in ASAP7 at 1.125 GHz (889 ps at SS).

![The routed slice: eight delay-line SRAMs in two groups on the west edge, logic towards the pins on the east edge](runs/opl_slice_route.png)

## State

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff` command counts as signed off.

- **Slice.** Signed off. On this machine, whose build folder started empty, run slice O built it from
  synthesis with the first ECO round in held mode (5b0046a); the router counted 0 markers, but
  `signoff` failed its routing and DRC checks on 19 corner-spacing markers between the nets that the
  round routed and nets that it held (`runs/slice-O.rst`). The slice's round routes in full again
  (f2aad77), and run slice P took run slice O's routed slice through it, with every stage figure of
  runs slice K and N. Its whole `signoff` run gives `SIGNOFF PASS` in both modes, with 28 checks
  passed, the record check among them (`runs/slice-P.rst`). The stamps of its ECO rounds hash flow
  files changed since (`flow/held_route.tcl`, `flow/held_check.tcl`), so a clean build runs the rounds
  again, with the same code path; run top 31 kept run slice P's databases (`make -o`).
- **Top of the current RTL.** The top's RTL changed at 6a208a7 (the reload after a core reset, see
  "RTL freeze"). No top of that RTL has a finished layout. Run top 31 builds it on run slice P's views
  on this machine (synthesis, then the power grid on, since 80183d2 made every stage after the
  floorplan hash the slice's views). When this README was written it stood in its global route, with
  run top 30's figures at placement (-3.5 ps) and after the tree (-46.6 ps, TNS -20,967.5 ps); run top
  30 reached setup -13.6 ps and hold +12.0 ps at the global route with no overflow. The detailed route (three
  passes, about three hours on fourteen threads), the first ECO round (a full route again from the
  guides, see "ECO stages"), the later rounds, the final stage, the hand-off views with the func and
  shift SDCs, the whole `signoff` run and the own checks have not run on this RTL.
- **Whole run of 6fc551b.** A whole `make signoff` of 6fc551b from a clean checkout, run on two other
  machines (their logs are not in the repository), reached the top's first ECO round, whose full route
  left 7 markers; the stage stopped on them and neither level was signed off. Since 4cce074 the make
  signs off each level once it is built, and markers that the first round leaves go on to `signoff`'s
  routing check (`runs/route-repair.rst`).
- **Last finished top.** The last top layout that reached GDS and a whole `signoff` run is run top 24.
  It is built from the RTL of 3017ac5, before the mend, and carries both defects that 6a208a7 mends.
  A shadow write in the cycle in which the reload after a core reset issues is carried into the core
  and then counted as committed. STATUS reads busy = 0 for one cycle as the core's reset ends, so a
  CMD write in that cycle is taken ahead of the reload. Its `signoff` run gives **SIGNOFF OPEN** (27
  checks passed, size and electrical open), and no hand-off SDC of it was written with the current
  hand-off flow (one SDC per mode, both corners' extracted parasitics loaded). Its figures in the
  table below stand for that RTL only.

![The routed top of run top 20, whose wires run top 24 keeps: the four slices' abstracts west and east, the spine with the eight SRAMs, the channel band across the middle](runs/opl_top_route.png)

## Targets and results

Slice figures are those of the signed-off slice (runs slice I to K, N and P give the same figures). Top figures
are those of run top 24's whole `signoff` run, on the RTL before 6a208a7, unless a row says otherwise.
The run records in `runs/` give the reports behind each figure. "Estimate" marks a figure that rests on
unextracted wires or on the SRAM's typical-only model.

| Target | Specification | Slice | Top | Source |
|---|---|---|---|---|
| Core clock | 889 ps at SS, 27 ps uncertainty, 5% derate | setup +1.6 ps (SS), hold +12.0 ps (FF) | setup +1.4 ps (SS), hold +5.1 ps (FF), in both modes | `signoff`, extracted, SS, TT and FF |
| Port skew | at most 44.45 ps from the registers' mean | 29.3 ps | 43.3 ps at SS, 40.0 ps at TT, 39.2 ps at FF | `signoff` |
| Slew | Liberty limits | no pin over (worst 0.2829 ns) | **missed**, 2 pins at SS in both modes (worst 0.3302 ns on `_085266_/B` against 0.32), TT and FF pass | `signoff` |
| Throughput | 8 samples per cycle | 8.000 | 8.000 | `signoff` bench, workload run |
| Pass length | at most 128 cycles from a window's last record | | 125 cycles (`PASS_MAX`), 126 from the record at the slice pins | `checks/bisection` |
| Bisection step | at most 8 cycles | | module 4, radio 8 | `checks/bisection` |
| Bank read | at most 4 cycles, equal for every bank | | 3 cycles for all eight banks, the farthest (bank 6) 154.2 um from its reader | `checks/bank_read.tcl` |
| SLVT share | at most 28% of cells | 3.6% | 11.06% of 106,555, whole design 6.15% of 312,975 | `checks/vt_mix.tcl` |
| Utilization | slice 54% at the start | 54.0% floorplan, 61.4% routed | | slice floorplan and route |
| Outline | slice at 54%, top about 1.6:1 | core 166.4 x 128.0 um | 444.9 x 271.1 um (1.64:1) | floorplan |
| Scan chains | at most 700 flops | 12 chains of at most 577 | 22 core and 2 APB chains of at most 597, every chain shifts | `checks/scan_shift` |
| Idle power | at most 15% of full load | 5.87% | whole design 11.11% (standard cells and clock, SRAMs apart, extracted) | `checks/idle_power` |
| Static IR drop | 1% slice, 2% top | 0.20% (1.40 mV) | 1.67% (11.7 mV) VDD, 1.69% (11.8 mV) VSS | `signoff` |
| Power | no limit | 37.9 mW on the workload at TT, 25.5 mW of it the SRAMs (estimate) | | `signoff` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass, 0 markers after the route | `signoff` |
| Size | slice 75,000, top 54,000 allowed | 45,506 cells | **missed**, 82,392 cells | `signoff` |
| Coverage | 90% lines and branches | 100% | 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 27 of 30, 18 of 20 (26 of 30, 18 of 20 on the RTL of 6a208a7) | `signoff` |
| Flat timing | every mode and corner met across both levels | | **missed**, func FF hold -4.8 ps at 4 endpoints | `checks/flat_timing.tcl` |
| Sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PASS`, 28 passed (runs slice K, N and P) | **SIGNOFF OPEN**, 27 passed, size and electrical open | `signoff` whole |

The top's size is dominated by the solver (53% of the cells, its 16 lanes 27%; `runs/top-size.rst`).
An 8-lane build would save about 12,600 cells and still miss, and reaching 54,000 needs a different
solver datapath, which is not designed.

## Status

Closed:

- Specification, interface, design review and integration notes.
- Bit-exact reference model and its generated tables, the full RTL at 16 lanes, and the top-level
  testbench with eleven runs, which pass at both levels in `signoff` on the RTL and on the netlists.
  Coverage is 100% of lines and branches at both levels.
- The reload after a core reset follows the interface specification in the RTL (6a208a7). Busy stays 1
  from the core's reset to the end of the reload, software commands in that time are refused with
  busy_error, and a shadow write cancels the reload until it is issued. The bench's `reload` run
  sweeps a STATUS read, a capture and a CAP_TOTAL write over every cycle from the release to the end
  of the reload. It fails on the RTL before 6a208a7 and passes at 16 and 8 lanes.
- Constraints by mode (`func`, `shift`), the flow from synthesis to GDS with content-stamped
  checkpoints, the floorplans of both levels, scan insertion, and CI.
- The slice, signed off (runs slice K, N and P), and rebuilt from the committed files on each new
  machine with the same stage figures (runs slice J, K, N and P).
- Hand-off views per level (`make handoff`): LEF, Liberty per corner each in a session of its own,
  GDS, netlist, SPEF, and one SDC per mode written with both corners' extracted parasitics loaded, so
  that the port budgets count from the register that sign-off picks. Proved on the slice (run slice
  K, both SDCs count from `g_lane[0].u_gain.scaled[0][30]`, 506 budgets each, driving cells kept).
- ECO rounds as scripted stages on the routed database (`flow/eco.tcl`, `flow/vt_swap.tcl`,
  `flow/eco_trim.tcl`). See "ECO stages" below.
- Own checks, each seen to fail on its bad case (`make checks-bad`): scan shift, four-state reset, bank
  read, Vt mix, clock tree, idle power, bisection step and pass length, flat timing, and scan inputs in
  functional mode. The last is the proof behind the top's functional-mode exception that times no
  setup from the scan inputs (hold stays timed).
- Mutants: every survivor of both draws at both levels is answered by a test or by the reason that it
  changes no output (`runs/mutants-survivors.rst`).
- The top's clock-domain crossings are listed for `signoff`, which passes them on the routed top.
- Two makes that check one stamp together no longer share its temporary file (a2282b8).
- The top's stages after the floorplan hash the slice's views into their stamps (80183d2), so that a
  top is never placed or routed on views other than those of the slice that it is built on.
- `make signoff` builds and signs off each level in turn, slice first, so that a top whose build
  fails leaves the slice's sign-off standing, and the target still fails (4cce074; run slice N, with
  the top's build replaced by a missing target).
- The first ECO round's marker count is the router's own, and a report that is missing or lists
  another number stops the stage (`make eco_markers-test`, in CI, seen to fail on the count of
  6fc551b, which read a missing report as no marker).
- The cause of the detailed router's one-thread passes, read in OpenROAD's public source. Below 100
  violations the router leaves its optimization passes for "guides tiles" and "stubborn tiles"
  passes, which make one worker per guide box that meets a marker and run overlapping boxes in
  serial batches. Markers in clusters or on long guides therefore give one worker per batch. No
  router setting changes this (`runs/top-rebuild.rst`, "Marker repair").

Open:

- The top of the current RTL has no finished layout (see "State"). The whole chain does not fit in
  one working session here: the slice takes about three hours to its views (run slice O's stages to
  the route, 5,561 s, and run slice P's first round and later stages, 5,054 s, at twelve route
  threads), the top's stages to the global route about two and a half (run top 30: 8,632 s), its
  first detailed route, capped at three passes, about three on fourteen threads with some 30 GB of
  memory (run top 27's pace), and its first ECO round, a full route again, about as long as a route
  of the top to its end (four to five hours in runs top 25 and 27). The top's routing is the cost: at
  89% utilization after its global route (run top 30), its first route left 35,450 violations after
  the first pass. A clean `make signoff` therefore needs the build folder to be kept between working
  sessions, or a top that routes faster, which is not designed.
- The held ECO route (`ECO_ROUTE=held`, `flow/hold.tcl`, `flow/held_route.tcl`) is not clean and no
  level selects it. The router judges no corner spacing between its min-area patches and the held
  wires: on the slice (run slice O) it counted 0 markers where `signoff` found 19. With the patches
  checked after each try (`flow/held_check.tcl`), the tries took them from 18 to 1, but `signoff` still
  found 5 (trial slice O-check, `runs/slice-O.rst`). The top's first ECO round routes in full instead.
- The route repair stage (`make LEVEL-eco_fix`, `flow/eco_fix.tcl`) stays outside the chain. It routes
  the nets about a route's markers with every other net held, one session a trial, and passed its
  trial at d2916b1 (`make eco_fix-trial`, trial slice N-fix2: 59 markers made on purpose, 4 left after
  the first trial and 0 after the second by the router's count, 53 minutes on four threads). No
  `signoff` check read that trial's result, and the held route's blind spot above applies to it; since
  20b1c08 each of its routes runs the patch check too, which has not run in the stage's trial.
- The top's func and shift hand-off SDCs have not been written for the current RTL. They wait for its
  final stage.
- Top size, 82,392 cells against 54,000 (`signoff/pending`, run top 24).
- Top slew, 2 pins over the limit at SS in both modes on run top 24, on one net that a BUFx2 repeater
  drives over about 166 um (`signoff/pending`). Its driver is SLVT already.
- Flat timing across both levels on run top 24 (`signoff/pending`): `func` at FF misses hold by
  -4.8 ps at 4 endpoints, three ingress data ports into their skid registers and `scan_in[46]` into
  `u_slice3`. Sign-off, which times the top alone, reads them met. `func` at SS and `shift` at SS and
  FF pass.
- Port skew at the top has 1.1 ps left at SS (43.3 ps against 44.45, run top 24).
- A detailed route does not go on from a stopped or capped route's database. The router assigns every
  wire's track again and starts as a fresh route, so a top route has to run whole within one working
  day, and the build folder has to be kept between working days.
- At a release only the design's own bench counts, and there the slice's mutant score is 25 of 30
  (83.3%). The check passes.
- The idle-power check starts its gate-level simulation with every flop at 0, because from a random
  start the project's own cell models held `apb_pready` high in APB reset. The same netlist passes
  `signoff`'s gate-level runs from random starts, so the fault is in those models.
- The 8-lane build (`make bench8`, outside CI) passes 11 of 12 runs. The `order` run fails, a listed
  miss of that variant. With a lag of 5 windows, two-window bursts make gains late and the windows
  around the breach leave above their caps (`runs/bench-eight-lanes.rst`). The 16-lane plan of record
  is not affected.

## RTL freeze

The RTL is frozen at 3017ac5. Coverage is 100% of lines and branches at both levels and runs in CI
(`tests/coverage.sh`). An RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. One such change has been made, in the top's APB register file (6a208a7), on the
failing `reload` run. The slice's RTL is unchanged since 3017ac5.

The stream register slices are left ungated by synthesis (`SYNTH_GATE_EXCLUDE`, 1,116 flops with their
enables as multiplexers), since their clock gates took enables from the stream ports through a long
port wire and missed setup. Loading the skid register whenever it is empty would take each
`ing*_tvalid` port off the enables of 136 flops; built from synthesis on that change (run top 18), the
top placed worse over the whole spine, so the RTL stays as frozen.

## ECO stages

Both levels run three rounds after the detailed route, each a scripted stage with its own
checkpoint. Each reads the parasitics of the database before it, extracted in a session of its own.
Markers that the first round's route leaves go on with the database to `signoff`'s routing check.

| Round | Stage, command | What it changes |
|---|---|---|
| First | `6_1_eco`, `make LEVEL-eco` (`flow/eco.tcl`) | Threshold swaps, then buffers for slew and setup and delay cells for hold (at the top, 30 ps of hold on paths from the stream ports and the slices' outputs). Each level then takes every signal and clock wire off and routes again in detail from its guides (the top with its default cap of sixteen passes) |
| Second | `6_2_eco`, `make LEVEL-eco_vt` (`flow/vt_swap.tcl`) | Threshold swaps only, on the first round's extraction. No cell is added or moved and no wire changes |
| Third | `6_3_eco`, `make LEVEL-eco_trim` (`flow/eco_trim.tcl`) | Flavour steps of the flops and clock buffers on the paths that are left, so no wire changes. A clock-buffer step stays only while every port register is within 43.45 ps of the registers' mean clock arrival at both corners. A database without misses goes on unchanged |

The final stage reads the third round's database.

`ECO_ROUTE=held` in `flow/eco.tcl` routes only the changed nets, the nets beside moved cells and the
nets in the input's markers, while every other net is held as fixed special wires (`flow/hold.tcl`,
one session a try in `flow/held_route.tcl`), and since 20b1c08 checks the routed nets' patches against
the held wires after each try (`flow/held_check.tcl`). No level selects it, so neither the build nor
CI runs it. It ran on the slice at 5b0046a (run slice O: the router counted 0 markers, `signoff` found
19) and at 20b1c08 (trial slice O-check: 1 marker by the stage's count after five tries, 5 by
`signoff`), `runs/slice-O.rst`. The first round of both levels took it before: the slice's at
5b0046a, the top's from 64a20ea to 80183d2, where it never ran on the top.

`ECO_ROUTE=incremental` in `flow/eco.tcl` takes off only the wires of nets that changed and routes
those in the routed block while the other nets keep regular wires, which the router rips up about
them. No level selects it, so neither the build nor CI runs it. It last ran at 02e51ff, as a third
round on run top 20's swapped database (run top 21), where its route stopped twice on DRT-1231 and
did not come out clean.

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
| `make test` | The test command, as CI runs it: tables, model, cases, `signoff` function checks and coverage of both levels, the slice through placement, early sign-off of both levels, floorplan and scan checks, and the ECO stage's marker count against its bad inputs |
| `make bench` | The eleven testbench runs in Verilator, outside `signoff` |
| `make bench8` | The testbench on an 8-lane build, twelve runs |
| `make opl_slice-place`, `make opl_top-place` | One level through placement; each stage writes a checkpoint under `build/LEVEL/` |
| `make opl_slice-views` | The slice through its final stage and the views that the top is built on |
| `make LEVEL-groute`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-eco_vt`, `LEVEL-eco_trim` | One level through that stage |
| `make opl_slice-final`, `make opl_top-final` | One level through the final stage to GDS; the top reads the routed slice's views |
| `make handoff` | Hand-off views of both levels under `build/LEVEL/handoff/` |
| `make signoff` | Each level in turn, slice first, from the RTL to GDS with its hand-off views and then `signoff` whole, then the own checks. A level whose build fails is reported as not signed off (a failed slice leaves the top unbuilt) and does not stop the other's sign-off; the target fails if any step failed. Build logs in `build/LEVEL.build.log`, sign-off logs in `build/LEVEL.signoff.log` |
| `make checks`, `make checks-bad` | The own checks, and each check against its bad case |
| `make eco_markers-test` | The ECO stage's marker count against its bad inputs (in CI) |
| `make eco_fix-trial` | The route repair stage, outside the chain, on the routed slice with markers made on purpose (outside CI; passes at d2916b1, trial slice N-fix2) |

`build/` is a work folder and is never committed. Thread counts are pinned, since a run repeats
exactly only at a fixed count: `NUM_THREADS` (placement and before, 8), `opl_slice_THREADS` and
`opl_top_THREADS` (clock tree and after, 6 and 8), and `opl_slice_ROUTE_THREADS` and
`opl_top_ROUTE_THREADS` for the detailed route and the ECO round that routes (12 and 14, each run
alone). Run one make at a time per build folder.

CI (`.ci/run`, which calls `make test`) passed on a clean clone of 6ad51ae (the commit after it
changes the README and the run table only) with an empty HOME: 14 passed, 0 failed, in 11 min 51 s,
beside run top 31's tree stage.
