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

The block is **not signed off**. The RTL, reference model, testbench,
constraints by mode, the grade and the flow through routing and GDS are in
place, and the routed layout meets setup and hold in the functional mode at
every corner. The first whole sign-off run still fails on IR drop, on slew at
the top of the scan-enable tree, on one shift-mode hold path, on one DRC rule,
and it judged mutants and coverage against an earlier testbench. Its clock,
gate-level and goal checks had not reported when the run was cut off. Every open
item stands in `signoff/pending` with its figure. The RTL is not yet frozen.

The figures below come from commit `7a68470` (layout and whole sign-off run)
and commit `4104b89` (testbench), unless a row says otherwise.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps, slack >= 0 | +16.1 ps | sign-off slack, func SS |
| Hold at FF | slack >= 0 | +2.6 ps in func; -10 ps in shift (one path, open) | sign-off slack |
| Fabric clock | 2.0 ns | met in both modes | sign-off slack |
| Sustained reduce rate | >= 95% of one beat per cycle | 100% (1,000 beats per 1,000 cycles) | bench run workload |
| Last contribution to first payload beat | <= 9 cycles | 9 cycles | bench run workload |
| Chunk-interleaved rate | stated, not bounded | 400 beats per 1,000 cycles | bench run interleave |
| Size | about 78,000 cells, 20 macros | 64,765 synthesized, 78,431 placed, 20 macros | sign-off size; floorplan check |
| Outline | 1.5:1, 62% starting utilization | 211.4 x 140.9 um, 1.500, 62.2% | floorplan check |
| SLVT share | <= 35% of cells | 5.39% of logic cells | `scripts/check_slvt_share.tcl`, routed layout |
| Clock slew at every tree pin | <= 60 ps at SS | 52.2 ps (FF 44.8, TT 46.4), both modes | `scripts/check_clock_slew.tcl`, sign-off extraction |
| Clock trunk below M6 | 0 um outside vias and pin access | 0.000 um | grade layer check, routed layout |
| Router DRC, overflow | 0 | 0, 0 | routing |
| Data transition at SS | <= 110 ps | 90 pins over, worst 431 ps (open) | sign-off electrical |
| Static IR drop | <= 2% per rail | 22.3% VDD, 22.9% VSS (open) | sign-off ir |
| DRC, LVS | clean | LVS passes; DRC V1.S.3 92 markers (open) | sign-off drc, lvs |
| Equivalence | routed netlist equal to the RTL | proved | sign-off equiv, rtl; `make equiv` |
| Idle power ratio | <= 15% of full load | not measured (open) | `scripts/idle_power_ratio.py` fails on low annotation |

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench through the sign-off command, the lane unit test, the four-state simulation, the trunk layer check on its bad and good cases, the flow through routing, the early sign-off, the floorplan and scan check, equivalence and the scan-shift simulation, each with its bad case; it ends with one `ci: N passed, N failed` line |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages; each reruns only when its inputs' content changes |
| `make equiv`, `four-state`, `scan-shift` | the project's own checks on the RTL and the routed netlist |
| `signoff run signoff/coe.toml` | the whole sign-off, after `make route` |

Results go to `build/`, which may be a link to a cache folder.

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
