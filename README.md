# Ouistreham-OPL

Ouistreham-OPL is the transmit overpower limiter of a 64T64R massive-MIMO radio unit. It sits between
crest-factor reduction and predistortion, meters every antenna over 16-sample windows, solves the PA
module caps and the radio cap by weighted water-filling, and trims each antenna's gain before a peak
leaves its 256-sample delay line. Four hardened slices (`opl_slice`, 16 antennas each) sit around a
budget top (`opl_top`) with the window store and the solver, in ASAP7 at 1.125 GHz (889 ps at SS).

![The routed slice: eight delay-line SRAMs in two groups on the west edge, logic towards the pins on the east edge](runs/opl_slice_route.png)

The design is **not signed off**. The slice is routed, has its GDS and hand-off views, and has run
`signoff` whole in both modes, with the misses listed below. The top is built through `make` to its
global route (no overflow, -44.5 ps after repair); its detailed route, GDS and whole sign-off are the
next work.

## Targets and results

Figures come from the RTL and flow of commit bb0cd1b unless the row names another run. The slice
database that `signoff` judged was built by that flow through detailed routing and the final stage,
without an ECO round (ECO_REPAIR=0). The run table and records in `runs/` give the reports behind each
figure. "Estimate" marks a figure that rests on unextracted wires or on the SRAM's typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 889 ps at SS, 27 ps uncertainty, 5% derate | setup +2.4 ps (sign-off, SS, extracted); hold -27.1 ps at FF, **missed** | slice D, `signoff` |
| Core clock, top | same | -22.3 ps after placement (ideal clocks); -96.4 ps after the clock tree and repair, hold +14.8 ps; -44.5 ps (TNS -1.9 ns) and hold +4.7 ps after global route and repair, **missed** | top 5 (placement 101cc90, tree and global route e9bd231; `runs/top-clock-tree.rst`, `runs/top-route.rst`) |
| Port skew, slice | at most 5% of the period (44.45 ps) from the registers' mean | 48.6 ps at FF, **missed** (ingress flops); passes in the slice F trial (`signoff --only timing`: hold -9.7 ps at FF on one endpoint, but setup -23.2 ps and 61 slew pins on one placement buffer's nets, for want of an ECO round) | slice D, `signoff`; slice F (e9bd231) |
| Slew | Liberty limits | six pins at 0.3216 ns against the FF library's 0.32 ns, **missed** | slice D, `signoff` |
| Throughput | 8 samples per cycle | 8.000 (workload run, 20 windows after the delay lines fill) | `signoff` bench, both levels |
| Pass length | at most 128 cycles from a window's last record | 125 cycles (`PASS_MAX`), 126 from the record at the slice pins | `checks/bisection` |
| Bisection step | at most 8 cycles | module 4, radio 8 | `checks/bisection` |
| Bank read | at most 4 cycles, equal for every bank | 3 cycles for all eight banks | `checks/bank_read.tcl` on the synthesised top |
| SLVT share | at most 28% of cells | slice 3.7% (routed), top 3.4% (placed) | slice D, top 4 |
| Slice utilization | 54% at the start | 54.0% floorplan, 61.4% routed | slice D |
| Outlines | slice at 54%, top about 1.6:1 | slice core 166.4 x 128.0 um (die 167.2 x 129.1), top 444.9 x 271.1 um (1.64:1) | slice D, top 4 |
| Scan chains | at most 700 flops | slice 12 chains of at most 577, top 22 core and 2 APB chains of at most 592; every chain shifts | `checks/scan_shift` |
| Idle power | at most 15% of full load | slice 6.05% (estimate, clock-tree database); whole design 6.76% (dry run: unplaced top) | `checks/idle_power` |
| Static IR drop | 1% slice, 2% top | slice 0.20% (1.39 mV) | slice D, `signoff` |
| Power, slice | (no limit) | 37.9 mW on the workload at TT, 25.5 mW of it the SRAMs at 1.2 mW each (estimate) | slice D, `signoff` |
| DRC, LVS | no class of error beyond a stock block's | slice: DRC pass (0 judged markers), LVS pass | slice D, `signoff` |
| Size, slice | 50,000 planned in the limits, 75,000 allowed | 45,506 cells | slice D synthesis |
| Size, top | 36,000 planned in the limits, 54,000 allowed | 86,070 cells, **missed** | top 4 synthesis |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 of 30 with the clock gate monitor bench (25 on its own bench, which alone counts at a release), 19 of 20 control; top 27 of 30, 18 of 20 | `signoff --only bench,mutants`, 363904d |
| Sign-off | `SIGNOFF PASS` at both levels | slice `SIGNOFF OPEN` (23 checks passed; hold, port skew, slew and mutants open in `signoff/pending`); top not run whole | slice D |

## Status

Closed in this state of the repository:

- Specification, interface, design review and integration notes.
- Bit-exact reference model and its generated tables; the full RTL at 16 lanes; the top-level
  testbench with ten runs, all passing at both levels in `signoff`, on the RTL and on the slice's
  synthesised and routed netlists; coverage of every line and branch at both levels.
- Constraints by mode, the flow from synthesis to GDS and hand-off views with content-stamped
  checkpoints, the floorplans of both levels, scan insertion, and CI.
- The trial netlist: both levels placed on their floorplans within 5% of the period at SS.
- The slice to GDS: detailed route with no marker, DRC and LVS passing in `signoff`, hand-off views
  (LEF, Liberty per corner each in its own session, GDS, netlist, SPEF, SDC).
- Own checks, each seen to fail on its bad case: scan shift, four-state reset, bank read, Vt mix,
  clock tree, idle power, bisection step and pass length, flat timing.
- Mutants: every survivor of both draws at both levels is answered, by a new test (clock gate
  monitors, the exact pass length, pads under hold) or by the reason that it changes no output
  (`runs/mutants-survivors.rst`).
- RTL freeze, declared below.
- The top through `make` to a global route with no overflow: placement -22.3 ps, clock tree -96.4 ps,
  global route -44.5 ps after repair (run top 5, `runs/top-clock-tree.rst`, `runs/top-route.rst`).

Open, with the figure that stands:

- Slice: hold at FF -27.1 ps and port skew 48.6 ps at the ingress flops, which clock about
  80 ps after the registers' mean (`signoff/pending`). The clock stage now takes delay buffers off the
  ungated branch until the latest port register is within 3% of the period, and the slice F trial
  passes port skew in `signoff`'s timing groups with hold at -9.7 ps at FF, but its setup fell to
  -23.2 ps and 61 pins exceed the slew limit on one placement buffer's nets (`runs/slice-F.rst`). The ECO round still fails in
  incremental detailed routing: the router loses a pin's access where a routed wire ends on a pin
  across the edge of one of its regions (DRT-1231). Its rework routes the first pass through but hits
  the same fault in the third, so the ECO stays off by default (`ECO_REPAIR=0`).
- Slice: at a release only the design's own bench counts, and there the mutant score is 25 of 30
  against 26, since the root gate's test-pin mutant shows only in the clock gate monitor bench.
- Slice: six pins over the FF library's slew limit by 1.6 ps. The ECO's slew repair has not reached
  the signed-off database.
- Top: the first detailed route did not finish (out of memory beside another run, then stopped at
  30% of its first pass for the session's end), so the top has no routed database, GDS or whole
  `signoff` run. Setup stands at -44.5 ps after global route, on SRAM write data, the solver's factor
  registers and a lane product; the stream register slices' clock gate enables missed by up to 45 ps at
  the tree stage. Global placement of the top still diverges and reverts to its best snapshot.
- The committed clock stage builds the slice as the slice F trial did, with its port-register fix, so
  a rebuild from a clean checkout does not give the signed-off slice D, whose figures this table
  quotes and whose views the top reads.
- Top: its size is 86,070 cells against 54,000 allowed (`signoff/pending`).
- Flat timing across both levels and the whole design's idle power on a placed or routed top have not
  run (`signoff/pending`). The idle-power check starts its gate-level simulation with every flop at 0,
  because from a random start the project's own cell models held `apb_pready` high in APB reset; the
  same netlist passes `signoff`'s gate-level runs from random starts, so the fault is in those models.
- The 8-lane build has been tested only by the solver and slice unit benches, not at the top.

## RTL freeze

The RTL is frozen at commit 3017ac5, its last change, and this declaration stands from the commit that
added this section. Coverage is 100% of lines and branches at both levels and runs in CI
(`tests/coverage.sh`). From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The results read so far call for no RTL change. The slice's ingress credit path (387 ps of logic after
a 400 ps input budget) meets setup at sign-off, and its hold and port-skew misses come from the clock
tree's ungated branch. At the top's clock tree stage (run top 5), the fine clock gates of the stream
register slices take their enables from `egr*_tready` and `ing*_tvalid` through two gates and a long
port wire, and miss setup by up to 45 ps, because a gate clocks about 100 ps before its registers. The
flow can answer that (gate placement beside the ports, or no fine gate on those banks in synthesis),
and the top's routed timing decides whether the stream register slice must change instead.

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
| `make opl_slice-final`, `make opl_top-final` | One level through clock tree, global route (`6_groute.odb`), detailed route, ECO and the final stage to GDS; the top reads the routed slice's views |
| `make handoff` | Hand-off views of both levels: LEF, Liberty per corner, GDS, netlist, SPEF and SDC under `build/LEVEL/handoff/` |
| `make signoff` | Both levels from the RTL to GDS, `signoff` whole at each level, slice first, then the own checks (`make checks`) |
| `make checks`, `make checks-bad` | The own checks, and each check against its bad case |

`build/` is a work folder and is never committed. Set `NUM_THREADS` (placement and before, default 8)
and `opl_slice_THREADS`, `opl_top_THREADS` (clock tree and after, 6 and 8) to pin the flow's thread counts; a run repeats
exactly at a fixed count. CI (`.ci/run`, which calls `make test`) passed on a clean clone of e9bd231: 12 passed, 0 failed, in
20.4 minutes against an aim of 20, on a machine that was running a global route and a slice's final
stage beside it. Its four step groups run side by side, and the slice's placement (19 minutes) with its early
sign-off is the longest, beside the top's function run (15 minutes).
