# Orsayn-COE

`coe` is the collective offload engine of an HPC DPU. It adds each peer's
contribution to a partial sum per 64-byte chunk and, once every child and the
local rank have contributed to a chunk, posts the next-stage send as a work
request. It takes two 512-bit AXI4-Stream intakes, reduces one beat per cycle
in sixteen FP32 and INT32 lanes behind sixteen partial-sum register files, and
is configured through a 32-bit AHB-Lite register window. It is built in ASAP7
at a 1.1 GHz core clock with the long-life grade applied.

![routed layout](runs/coe_routed.png)

## Status

The block is **signed off** at release 1.0 (tag `v1.0`, commit `f7f8c4d`):
`make signoff` in a clean clone of that commit with an empty HOME rebuilt
layout 9 to GDS, ended with `SIGNOFF PASS coe: 28 passed` and passed all 14
own-check steps after it, in 115 min (`runs/2026-12-24_signoff5.rst`). Lock
is not applicable in such a clone and passes in the working tree. Layout 9
feeds the macros on M8 and M9 only, as the specification asks, through via
stacks from their M4 supply stripes to the M9 straps
(`runs/2026-12-24_macro_stacks.rst`).

Two misses stand in `signoff/pending` under the project's own keys:

- `ir_block_share`: the static drop reads 1.29% on VDD and 1.26% on VSS at
  the progress macro. That meets the specification's 2% per rail but is over
  the plan's 1% share of the block, so the chip's grid must keep its drop to
  0.71%. Layout 8, with M5 straps over the macros, read 1.02%.
- `grt_overflow`: global routing ends with 1 gcell edge one track over, at the
  progress macro's pin edge (22 after its first pass). Detailed routing leaves
  no violation.

**RTL freeze.** The RTL is frozen at commit `748d8ae`, on the floorplan of a
211.410 x 140.940 um die and a 209.250 x 138.780 um core, which the locked
limits now hold as a goal (die area at most 29,797 um2). Later RTL changes
need a reason from a report, a review or a failing test, given in the commit.

The figures below come from layout 9 (commit `f7f8c4d`) and its whole
sign-off run of the release, `runs/2026-12-24_signoff5.rst`, unless a row says
otherwise.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps, slack >= 0 | +26.6 ps | sign-off slack, func SS |
| Hold at every corner, both modes | slack >= 0 | +3.3 ps (FF) | sign-off slack |
| Fabric clock | 2.0 ns | met in both modes | sign-off slack |
| Sustained reduce rate | >= 95% of one beat per cycle | 100% (1,000 beats per 1,000 cycles) | bench run workload |
| Last contribution to first payload beat | <= 9 cycles | 9 cycles | bench run workload |
| Chunk-interleaved rate | stated, not bounded | 400 beats per 1,000 cycles | bench run interleave |
| Size | about 78,000 cells, 20 macros | 80,862 placed, 92,404 logic cells routed, 20 macros | placement report; SLVT check |
| Outline | 1.5:1, 62% starting utilization | 211.4 x 140.9 um, 1.500, 62.2% | floorplan |
| SLVT share | <= 35% of cells | 4.71% of 92,404 logic cells | `scripts/check_slvt_share.tcl`, routed layout |
| Data transition at SS | <= 110 ps | 0 pins over, worst 101.8 ps | sign-off electrical |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supplies on M1 rails, M8 and M9, no supply wire on M2 to M7 | sign-off routing; floorplan check |
| Static IR drop | <= 2% per rail | 1.29% VDD, 1.26% VSS (plan's block share 1%: missed) | sign-off ir |
| DRC, LVS | clean | clean in the sampled windows; LVS passes | sign-off drc, lvs |
| Router DRC, overflow | 0 | 0 after detailed routing; 1 edge at the end of global routing | routing; `runs/2026-12-24_macro_stacks.rst` |
| Clock trunk below M6 | 0 um outside vias and pin access | 0.000 um | grade layer check |
| Equivalence | routed netlist equal to the RTL | proved | sign-off equiv, rtl; `make equiv` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off mutants (`runs/2026-12-24_mutants3.rst`) |
| Clock slew at every tree pin | <= 60 ps at SS | 55.0 ps (TT 49.4, FF 47.3), both modes | `scripts/check_clock_slew.tcl`, sign-off extraction |
| Idle power ratio | <= 15% of full load | 2.26% (idle 1.145 mW, workload 50.663 mW, standard cells at TT) | `make idle-power`, routed netlist simulated |

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through the sign-off command, the lane unit test, the four-state simulation, the idle clock-gate run, the trunk layer check on its bad and good cases, the flow through routing, the early sign-off, the floorplan and scan check, the routed-layout check in both modes, the SLVT share, equivalence, the scan-shift simulation and the hand-off views with their check, each with its bad case where it has one; it ends with one `ci: N passed, N failed` line |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages; each reruns only when its inputs' content changes |
| `make signoff` | the layout from the sources, the whole sign-off command, and the own checks on the routed layout |
| `make views` | the hand-off views from the routed layout into `build/coe/views/`: GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at SS, TT and FF, one standalone SDC per mode (`doc/integration.rst`) |
| `make check-views`, `views-bad` | the views against the RTL ports, the die and the pin edges, and the same check on damaged copies |
| `make clock-report` | insertion delay and skew of both clocks at SS, TT and FF |
| `make ir-estimate` | static drop estimate of the global-routed layout, to judge a power grid before detailed routing |
| `make check-routed`, `equiv`, `four-state`, `scan-shift`, `check-clock-slew`, `check-idle-gates`, `idle-power` | the project's own checks on the RTL and the routed layout |

Results go to `build/`, which may be a link to a cache folder. A whole
sign-off run of the block takes over an hour on ten cores.

## Open items and known weaknesses

- The static drop (1.29% VDD, 1.26% VSS) is over the plan's 1% share of the
  block, at the step-state macros, whose 19 stripes a net meet their stacks
  every 3.2 um through a single V5 cut. Three grids of stacks were tried, each
  judged at global routing (`runs/2026-12-24_macro_stacks.rst`); the M5
  straps of layout 8 read 1.02% but put supply wire on M5, against the
  specification's power layers.
- Global routing ends with one gcell edge one track over (22 after its first
  pass); detailed routing leaves no violation.
- Four mutants survive the sign-off bench (28 of 30 and 18 of 20 are caught).
  14 and 15 keep a clock gate or the topology macro's enable open; the own
  check `make check-idle-gates` fails on 14's change, and 15 differs only
  during a core reset. 103 and 106 show no legal input
  (`runs/2026-12-24_mutants3.rst`). The gate check is not run on the
  netlists, since it binds into the kit's gate cell.
- Seven lines and six branches of `coe_step_tracker.v` are not covered
  (98.9% and 98.1% are). No input reaches them.
- The idle-power check leaves out the switching of the 1,536 nets on the
  macros' read ports (about 0.2% of workload power, so the ratio is slightly
  pessimistic), and the simulation starts from unknown values.
- The drop estimate does not follow sign-off at the step-state macros, because
  sign-off takes each macro at the specification's power on top of its own
  Liberty power.
- The DRC deck runs on 66 of the die's 330 windows in each sign-off run.
- The timing models rest on the macros' typical-only Liberty and are
  estimates; TT and FF carry the grade's derates, as sign-off times them.

## Release

Release 1.0 is the annotated tag `v1.0` on commit `f7f8c4d`. From a clean
checkout of it with an empty HOME, `make signoff` ended with exit 0 and
`SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults`, every own check passed, and `make views` with
`make check-handoff` built the hand-off views and passed their check
(`check_views: PASS 19 checks`) and its bad cases, in the same clone
(`runs/2026-12-24_signoff5.rst`). Two misses stay open with it, in
`signoff/pending`: the block's share of static drop and one global-routing
edge (see Status). Later commits on main hold only records and documents.

## Required tools

- `signoff`, the sign-off command. It judges the block, and only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which gives their versions and the
  step each one runs.
- OpenROAD with the OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`,
  Verilator, tclsh and ImageMagick.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's Verilog, one module per file |
| `macros/` | behavioural models of the four SRAM macros |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `tests/` | the lane unit testbench, the four-state and scan-shift testbenches, and small test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `grade/` | the long-life grade and its clock-trunk layer check |
| `flow/` | the flow's settings and Tcl library |
| `scripts/` | the floorplan and scan check, and other own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything that names the tools |
