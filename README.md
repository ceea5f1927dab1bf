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

The block is **signed off**: `make signoff`, run as one command in a fresh
clone of commit `9b7eec2` with an empty HOME, rebuilt the layout to GDS, ran
the whole sign-off command to `SIGNOFF PASS coe: 28 passed` and passed every
own check after it, in 106 min (`runs/2026-12-24_signoff4.rst`). Lock is not
applicable in such a clone, and it passes in a working tree beside the
locked originals. Both modes meet setup and hold at SS, TT and FF, and the layout
passes slew, DRC, IR drop, LVS, routing, equivalence, gate-level simulation,
coverage and mutants. Global routing ends with no overflow and detailed routing
with no violation. `signoff/pending` is empty. A fresh clone of commit
`02913f4` passes `.ci/run` with an empty HOME (`make ci`: 18 of 18 steps,
22 min). One departure from the
specification stays open: M5 straps over the macros (see below).

**RTL freeze.** The RTL is frozen at commit `748d8ae`, on the floorplan of a
211.410 x 140.940 um die and a 209.250 x 138.780 um core. Later RTL changes
need a reason from a report, a review or a failing test, given in the commit.

The figures below come from the layout of commit `9b7eec2` (layout 8) and
its whole sign-off run, recorded in `runs/2026-12-24_signoff4.rst` and
`runs/2026-12-24_routing_reserve.rst`, unless a row says otherwise.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps, slack >= 0 | +17.7 ps | sign-off slack, func SS |
| Hold at every corner, both modes | slack >= 0 | +4.9 ps (FF) | sign-off slack |
| Fabric clock | 2.0 ns | met in both modes | sign-off slack |
| Sustained reduce rate | >= 95% of one beat per cycle | 100% (1,000 beats per 1,000 cycles) | bench run workload |
| Last contribution to first payload beat | <= 9 cycles | 9 cycles | bench run workload |
| Chunk-interleaved rate | stated, not bounded | 400 beats per 1,000 cycles | bench run interleave |
| Size | about 78,000 cells, 20 macros | 65,055 synthesized, 80,902 placed, 94,233 logic cells routed, 20 macros | sign-off size; placement report; SLVT check |
| Outline | 1.5:1, 62% starting utilization | 211.4 x 140.9 um, 1.500, 62.2% | floorplan |
| SLVT share | <= 35% of cells | 1.48% of 94,233 logic cells | `scripts/check_slvt_share.tcl`, routed layout |
| Data transition at SS | <= 110 ps | 0 pins over, worst 105.2 ps | sign-off electrical |
| Static IR drop | <= 2% per rail | 1.02% VDD, 0.98% VSS | sign-off ir |
| DRC, LVS | clean | clean in the sampled windows; LVS passes | sign-off drc, lvs |
| Router DRC, overflow | 0 | 0 after detailed routing; 0 at the end of global routing (11 after its first pass) | routing; `runs/2026-12-24_routing_reserve.rst` |
| Clock trunk below M6 | 0 um outside vias and pin access | 0.000 um | grade layer check |
| Equivalence | routed netlist equal to the RTL | proved | sign-off equiv, rtl; `make equiv` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | sign-off mutants |
| Clock slew at every tree pin | <= 60 ps at SS | 51.1 ps (FF 42.7, TT 44.6), both modes | `scripts/check_clock_slew.tcl`, sign-off extraction |
| Idle power ratio | <= 15% of full load | 2.21% (idle 1.129 mW, workload 51.141 mW, standard cells at TT) | `make idle-power`, routed netlist simulated |

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through the sign-off command, the lane unit test, the four-state simulation, the trunk layer check on its bad and good cases, the flow through routing, the early sign-off, the floorplan and scan check, the routed-layout check in both modes with its bad cases, the SLVT share, equivalence and the scan-shift simulation, each with its bad case where it has one; it ends with one `ci: N passed, N failed` line |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages; each reruns only when its inputs' content changes |
| `make signoff` | the layout from the sources, the whole sign-off command, and the own checks on the routed layout (106 min from a fresh clone) |
| `make check-routed`, `equiv`, `four-state`, `scan-shift`, `check-clock-slew` | the project's own checks on the RTL and the routed layout |

Results go to `build/`, which may be a link to a cache folder. A whole
sign-off run of the block takes over an hour on ten cores.

## Open items and known weaknesses

- Five mutants survive the bench (27 of 30 and 18 of 20 are caught, above
  the bars). Each is listed with its reason in
  `runs/2026-12-24_signoff2.rst`. Two of them (a hold term in the decode
  cycle, and the wait states of ERROR for reserved words) could be caught by
  a bench that steps through the synchronizer's phases or by a specified
  ERROR latency.
- Seven lines and six branches of `coe_step_tracker.v` are not covered
  (98.9% and 98.1% are). No input reaches them: an idle service state with
  no request, a PROGRESS write that the window refuses before it crosses,
  word codes 6 and 7 that the decoder refuses, and a release state in which
  the handshake holds the request low.
- Over each macro the power grid has M5 straps that join the macro's M4
  supply stripes, where the specification puts power on M8 and M9 only. A
  grid that joins each stripe straight to M9 overflowed global routing
  (73 gcell edges against 5, `runs/2026-12-24_routing_reserve.rst`), so the
  straps stay, inside the macros' outlines, as a departure that needs the
  chip's agreement.
- Global routing's first pass leaves 11 gcell edges one track over the
  reserve (on M6 at the pin edges of partial-sum word 7 and the template
  macro); the reroutes after the repairs clear them, and the stage ends
  with none.
- The idle-power check leaves out the switching of the 1,536 nets on the
  macros' read ports, which the power reader ignores even when annotated
  (about 0.2% of workload power, so the ratio is slightly pessimistic), and
  the simulation starts from unknown values.
- The DRC deck runs on 66 of the die's 330 windows in each sign-off run.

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
