# Orsayn-COE

`coe` is the collective offload engine of an HPC DPU. It adds each peer's
contribution to a partial sum per 64-byte chunk and, once every child and the
local rank have contributed to a chunk, posts the next-stage send as a work
request. It takes two 512-bit AXI4-Stream intakes, reduces one beat per cycle
in sixteen FP32 and INT32 lanes behind sixteen partial-sum register files, and
is configured through a 32-bit AHB-Lite register window. It is built in ASAP7
at a 1.1 GHz core clock with the long-life grade applied, and in a 1.2 GHz
speed bin of the same function, die and pins, which is also laid out with
spare cells as a base for metal-only changes.

![routed layout](runs/coe_routed.png)

![routed layout of the 1.2 GHz bin](runs/coe_1200_routed.png)

## Status

Release 1.4 carries the four layouts of release 1.3, each laid out again from
RTL whose completion queue holds ten entries, so that beats that each end a
step are reduced at one per cycle (plan, sections Credit rule and Queue
depth; design review, rows R6-01 to R6-06; `runs/2026-12-26_release14.rst`).
They are layout 10 (the 1.0 function, in place of layout 9), ECO 1 made again
on it (the 1.1 function), the 1.2 GHz bin and the base for metal-only
changes, all on the die frozen with the RTL.

Release 1.4 is signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of commit `5bf5105` with an empty HOME ended with `SIGNOFF PASS` on
`coe` (27 passed), `coe_eco` (28), `coe_1200` (28) and `coe_spare` (28),
and every own check passed (14, 16, 19 and 21 steps) (release 1.4 second
sign-off; `runs/2026-12-26_release14_second.rst`). The locked testbench
follows the ten-entry completion queue: its backpressure run allows 14 held
completions and expects at least 10 with `cpl_ready` low, and its gate probe
counts 65 root gates.

Releases 1.0 to 1.3 were signed off from clean checkouts in the same way,
each with `SIGNOFF PASS` on every layout it carried (table below and their run
records). Their layouts rebuild from their commits. Release 1.0 is layout 9.
Release 1.1 is ECO 1 made on the routed database of release 1.0: a write to
`ERRCNT1` to `ERRCNT5` clears that counter, and `ID` reads 0x434F4502
(`doc/interface.rst`, section Engine registers; `runs/2026-12-24_eco1.rst`).
Release 1.2 adds the 1.2 GHz bin, the function of release 1.1 laid out again
with `core_clk` at 833 ps as a drop-in for the 1.1 block, with the same die,
core, pins and M9 straps, held by a [frozen] table against the routed 1.1
layout and by the view check, which finds its LEF abstract equal to that of
1.1. Its settings are in `bin1200/` and `constraints/1200/`, with two timing
patches in the work-request builder and a hold trim at the end of its
detailed routing (`runs/2026-12-25_bin1200.rst`). Release 1.3 adds the base
for metal-only changes, the bin laid out again with 1,232 spare cells in 77
clusters placed and fixed ahead of the logic (`spare/`, plan section Spare
cells; `runs/2026-12-25_spare_base.rst`).

Two misses stand in `signoff/pending` under the project's own keys, for
every layout:

- `ir_block_share`: the static drop reads 1.29% on VDD and 1.26% on VSS at the progress macro on layout 10 and the ECO,
  1.33% on VDD and 1.30% on VSS at the same macro on the bin and the same as the bin's on the base. That meets the
  specification's 2% per rail but is over the plan's 1% share of the block,
  so the chip's grid must keep its drop to 0.71%, or 0.67% with the bin or the base. Layout 8, with M5
  straps over the macros, read 1.02%.
- `grt_overflow`: global routing of layout 10 ends with 12 gcell edges one
  track over (49 after its first pass), that of the bin with 10 and that of
  the base with 18 (`make congestion-picture`, `runs/*_congestion.png`).
  Detailed routing leaves no violation on any layout.

**RTL freeze.** The RTL of release 1.0 was frozen at commit `748d8ae`, on the
floorplan of a 211.410 x 140.940 um die and a 209.250 x 138.780 um core,
which the locked limits hold as a goal (die area at most 29,797 um2) and the
flow sets directly (`FLOORPLAN_DIE`). Functional changes come as ECOs: the
patches in `eco/`, applied by make to a copy, and a scripted stage on the
routed database. The 1.2 GHz bin is laid out again from the 1.1 RTL with its
own timing patches, and keeps the die, pins and M9 straps. The RTL was
changed once after the freeze, for release 1.4: the completion queue's tenth
entry and its credit, in `rtl/` itself, since every layout carries it, and
every layout was laid out again.

## Releases

| Release | Commit | Sign-off run | Open items |
|---|---|---|---|
| 1.0 | `f7f8c4d` | whole sign-off 5: `make signoff` in a clean clone, `SIGNOFF PASS coe: 28 passed` (`runs/2026-12-24_signoff5.rst`) | `ir_block_share`, `grt_overflow` |
| 1.1 | `4376d59` | release 1.1 sign-off: `make signoff` in a clean clone, `SIGNOFF PASS coe: 28 passed` and `SIGNOFF PASS coe_eco: 29 passed` (`runs/2026-12-25_release11.rst`) | `ir_block_share`, `grt_overflow` |
| 1.2 | `3149884` | release 1.2 second sign-off: `make signoff` in a clean clone, `SIGNOFF PASS` on `coe` (28 passed), `coe_eco` (29) and `coe_1200` (29) (`runs/2026-12-25_release12_second.rst`); it replaces the first sign-off at `963310a` (`runs/2026-12-25_release12.rst`) | `ir_block_share`, `grt_overflow` |
| 1.3 | `4ee5368` | release 1.3 sign-off: `make signoff` in a clean clone, `SIGNOFF PASS` on `coe` (28 passed), `coe_eco` (29), `coe_1200` (29) and `coe_spare` (29) (`runs/2026-12-25_release13.rst`) | `ir_block_share`, `grt_overflow` |
| 1.4 | `5bf5105` | release 1.4 second sign-off: `make signoff SIGNOFF_FLAGS=--record` in a clean clone, `SIGNOFF PASS` on `coe` (27 passed), `coe_eco` (28), `coe_1200` (28) and `coe_spare` (28) (`runs/2026-12-26_release14_second.rst`); it replaces the first sign-off at `c42cf52`, open on the backpressure run of the locked testbench that then followed nine completion entries (`runs/2026-12-26_release14.rst`) | `ir_block_share`, `grt_overflow` |

At hand-off each release is tagged on its commit:

```
git tag -a v1.0 f7f8c4d -m "Orsayn-COE release 1.0"
git tag -a v1.1 4376d59 -m "Orsayn-COE release 1.1, ECO 1"
git tag -a v1.2 3149884 -m "Orsayn-COE release 1.2, 1.2 GHz bin"
git tag -a v1.3 4ee5368 -m "Orsayn-COE release 1.3, base for metal-only changes"
git tag -a v1.4 5bf5105 -m "Orsayn-COE release 1.4, completion queue of ten entries"
```

## Targets and results

The figures are those of release 1.4 from release 1.4 second sign-off, the run of `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit `5bf5105` (`runs/2026-12-26_release14_second.rst`),
unless a row says otherwise. The 1.1 GHz column is ECO 1 on layout 10. Coverage and mutants of the
bin and the base are those of the bin's RTL, which the base shares. The spares are counted apart
from the logic cells.

| Target | Specification | 1.1 GHz, ECO 1 on layout 10 | Layout 10, where it differs | 1.2 GHz bin | Base for metal-only changes | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps (bin: 833 ps), slack >= 0 | +27.3 ps | +26.8 ps | +22.9 ps | +37.0 ps | sign-off slack, func SS |
| Hold at every corner, both modes | slack >= 0 | +3.2 ps (FF) | +3.6 ps (FF) | +0.4 ps (FF) | +4.7 ps (FF) | sign-off slack |
| Fabric clock | 2.0 ns | met in both modes |  | met in both modes | met in both modes | sign-off slack |
| Sustained reduce rate | >= 95% of one beat per cycle | 100% (1,000 beats per 1,000 cycles, the lowest of the workload and barrier runs) |  | 100% | 100% | sign-off goal `reduce_rate_pct`, bench runs workload and barrier |
| Last contribution to first payload beat | <= 9 cycles | 9 cycles |  | 9 cycles | 9 cycles | bench run workload |
| Chunk-interleaved rate | stated, not bounded | 400 beats per 1,000 cycles |  | 400 | 400 | bench run interleave |
| Size | about 78,000 cells, 20 macros | 93,663 logic cells routed, 20 macros | 93,554 | 92,961, 20 macros | 93,874 logic cells and 1,232 spare cells (77 clusters), 20 macros | SLVT check |
| Outline | 1.5:1, 62% starting utilization | 211.4 x 140.9 um, 1.500, 62.2% |  | the same die and core | the same die and core | floorplan check; sign-off goals |
| SLVT share | <= 35% of cells | 7.60% of 93,663 logic cells |  | 10.34% | 7.24% (spares apart) | `scripts/check_slvt_share.tcl` |
| Data transition at SS | <= 110 ps | 0 pins over, worst 103.2 ps | 0 pins over, worst 103.2 ps | 0 pins over, worst 106.4 ps | 0 pins over, worst 97.7 ps | sign-off electrical |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supplies on M1 rails, M8 and M9, no supply wire on M2 to M7 |  | the same | the same | sign-off routing; floorplan check |
| Static IR drop | <= 2% per rail | 1.29% VDD, 1.26% VSS (plan's block share 1%: missed) | 1.29% VDD, 1.26% VSS | 1.33% VDD, 1.30% VSS (share missed) | the same as the bin's (share missed) | sign-off ir |
| DRC, LVS | clean | clean in the sampled windows; LVS passes |  | the same | the same | sign-off drc, lvs |
| Router DRC, overflow | 0 | 0 after the ECO's routing; layout 10 ends global routing 12 edges over |  | 0; global routing ends 10 edges over | 0; global routing ends 18 edges over | routing |
| Clock trunk below M6 | 0 um outside vias and pin access | 0.000 um |  | 0.000 um | 0.000 um | grade layer check |
| Equivalence | routed netlist equal to the RTL | proved against the patched RTL | against the 1.0 RTL | proved against the bin's RTL | proved against the bin's RTL | sign-off equiv, rtl; `make equiv` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches (ECO 1's RTL) | the same on the 1.0 RTL | 98.9% lines, 98.3% branches | the bin's | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (ECO 1's RTL) | the same on the 1.0 RTL | 28 of 30, 18 of 20 | the bin's | sign-off mutants |
| Clock slew at every tree pin | <= 60 ps at SS | 51.6 ps (TT 45.0, FF 43.0), both modes | 51.6 ps (TT 45.0, FF 43.0) | 51.8 ps (TT 45.0, FF 43.2) | 52.4 ps (TT 46.0, FF 44.1) | `scripts/check_clock_slew.tcl` |
| Idle power ratio | <= 15% of full load | 2.43% (idle 1.231 mW, workload 50.606 mW, standard cells at TT) | 2.43% (idle 1.231 mW, workload 50.659 mW) | 2.91% (idle 1.629 mW, workload 55.982 mW) | 2.92% (idle 1.660 mW, workload 56.927 mW) | `make idle-power`, routed netlist simulated |
| Power, workload at TT | stated | 196.2 mW | 196.2 mW | 204.8 mW | 205.5 mW | sign-off power |
| ECO size (the ECO's own goals) | at most 157 cells added, none removed or moved, at most 331 nets rerouted | 109 added, 0 removed, 0 moved, 0 resized, 231 nets rerouted | n/a | n/a | n/a | sign-off frozen, goals |
| Drop-in (the bin's [frozen] table) | ports, pins, pin order, outline and M9 of the routed 1.1 layout | n/a | n/a | 5 of 5 items passed; LEF abstract equal to 1.1's | 5 of 5 items passed; LEF abstract equal to 1.1's | sign-off frozen; `make bin-check-views` |

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through the sign-off command, the lane unit test, the four-state simulation, the idle clock-gate run, the trunk layer check on its bad and good cases, the flow through routing, the early sign-off, the floorplan and scan check, the routed-layout check in both modes, the SLVT share, equivalence, the scan-shift simulation, the hand-off views with their check and the timing-model check, ECO 1 (its bench through the sign-off command, its layout, the routed-layout check of that layout in both modes, its decode nets and the equivalence of its routed netlist with the patched RTL), the 1.2 GHz bin (its bench through the sign-off command and the builder comparison with its bad cases), and the base for metal-only changes in place of the bin's layout (its flow through detailed routing, the routed-layout check in both modes, its early sign-off, the equivalence of its routed netlist with the bin's RTL, and the spare check with its two bad cases), each with its bad case where it has one; it ends with one `ci: N passed, N failed` line (42 steps, 1,265 s in a fresh clone of commit `5bf5105` with an empty HOME, beside part of the release 1.4 second sign-off) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages; each reruns only when its inputs' content changes |
| `make signoff` | (`SIGNOFF_FLAGS=--record` records the figures) all four layouts from the sources: layout 10 (the 1.0 function) with the whole sign-off command (`signoff/coe.toml`) and the own checks (`make signoff-base`), then ECO 1 on it with its own sign-off configuration (`signoff/coe_eco.toml`) and the same own checks (`make eco-signoff`), then the 1.2 GHz bin with `signoff/coe_1200.toml` and its own checks (`make bin-signoff`), then the base for metal-only changes with `signoff/coe_spare.toml` and its own checks (`make spare-signoff`); it passes only when all four read `SIGNOFF PASS` and every own check passes |
| `make bin` | the 1.2 GHz bin: ECO 1's patched RTL with the patches in `bin1200/` applied to a copy in `build/1200/src/`, laid out with the stages of release 1.0 and the bin's settings into `build/1200/`; its detailed routing ends with the hold trim (`bin1200/hold_trim.tcl`) |
| `make bin-signoff`, `bin-checks` | the bin's layout, the sign-off command with the bin's configuration, and the own checks on the bin's layout (those of release 1.0, the idle clock gates, the floorplan and scan check and the builder comparison) |
| `make bin-views`, `bin-check-views`, `bin-abstract-bad` | the views of release 1.1 and of the bin, the view check with the bin's abstract held equal to release 1.1's and the timing-model check at 833 ps, and the abstract check on a copy with one pin moved, which must fail |
| `make spare` | the base for metal-only changes: the bin's RTL laid out with the bin's settings and `spare/config.mk` into `build/spare/`, with the spare clusters fixed ahead of the logic (`spare/spares.tcl`), the east-end pin channels kept free of logic at global placement (`spare/channels.tcl`), and a setup repair after the bin's routed repair and hold trim (`spare/post_route.tcl`) |
| `make spare-signoff`, `spare-checks` | the base's layout, the sign-off command with `signoff/coe_spare.toml`, and the bin's own checks on the base with the spare check |
| `make check-spares`, `spares-bad` | the spares against the plan (count of each kind and of whole clusters, inputs on tie cells, open outputs, fixed places, reach from every register to the nearest cluster, clusters within reach of each unit), and the same check on a copy with a floating spare input and on one without a cluster, which must fail |
| `make spare-views`, `spare-check-views` | the views of the base, the view check with the abstract held equal to release 1.1's and the timing-model check at 833 ps |
| `make congestion-picture`, `spare-congestion-picture` | the overflowed gcell edges of a layout's last global route over its macros and cell density, into `runs/` |
| `make builder-compare`, `builder-compare-bad` | the bin's work-request builder against release 1.1's on random traffic, and the same run on two broken copies, which must fail |
| `make bin-clock-report` | insertion delay and skew of the bin's clocks on its sign-off parasitics |
| `make hold-on-setup`, `bin-hold-on-setup`, `spare-hold-on-setup` | the hold buffers on the setup paths within 100 ps at SS, whether each end that starts at a register needs them for its hold at FF, and where its branch could leave from ahead of them |
| `make eco` | ECO 1: the patches in `eco/` applied to a copy in `build/eco/src/`, the patched RTL synthesized for the proofs, and the change made on the routed 1.0 database by `flow/lib/eco.tcl` into `build/eco/` |
| `make eco-signoff`, `eco-checks` | the ECO's layout, the sign-off command with the ECO's configuration, and the own checks on the ECO's layout with the patched RTL and bench |
| `make eco-decode-nets` | the 1.0 decode nets that the ECO's gates read, found again by simulating the routed 1.0 netlist |
| `make views` | the hand-off views from the routed layout into `build/coe/views/` (release 1.1: `make views BUILD=build/eco` into `build/eco/views/`): GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at SS, TT and FF, one standalone SDC per mode (`doc/integration.rst`) |
| `make check-timing-model`, `timing-model-bad` | the Liberty views against flat timing of the routed netlist with its SPEF at SS and FF, port group by port group, and the same check on damaged models |
| `make check-views`, `views-bad` | the views against the RTL ports, the die and the pin edges, and the same check on damaged copies |
| `make clock-report` | insertion delay and skew of both clocks at SS, TT and FF |
| `make clock-layers` | the routed wire of each layer on the clock trunk and below the root gates |
| `make port-net-delay` | the driving cell's delay into an input port's net on its RC and lumped, at SS and FF, the largest term of the timing-model check's input limit |
| `make ir-estimate` | static drop estimate of the global-routed layout, to judge a power grid before detailed routing |
| `make check-routed`, `equiv`, `four-state`, `scan-shift`, `check-clock-slew`, `check-idle-gates`, `idle-power` | the project's own checks on the RTL and the routed layout |

Results go to `build/`, which may be a link to a cache folder. `make signoff`
of the four layouts took 185 min in release 1.4 second sign-off, and 205 min
in release 1.3 sign-off, of which the sign-off command took 37 to 48 min a
layout.

## Open items and known weaknesses

- The bin's hold trim (`bin1200/hold_trim.tcl`, the end of its detailed
  routing) takes hold delay off branches that do not need it, for setup
  ends within 100 ps that start at a register. On the bin of release 1.4 it
  took the register ends that pass hold buffers from 648 to 320 in the
  flow's view and stopped after its third round. At sign-off, of 2,095 setup
  ends within 100 ps, 923 start at a register and 279 of those pass hold
  buffers, 205 of them without needing them at FF, and 1,089 of the 1,172
  port ends pass hold buffers (`make bin-hold-on-setup` on the parasitics of
  release 1.4 sign-off). On the bin of release 1.3, 50 register ends passed
  them and 14 without need. On the base the same trim leaves 223 of 928 register ends within 100 ps on hold buffers, 61 of them without need, and 1,128 of 1,217 port ends (`make spare-hold-on-setup`, release 1.4 sign-off).
- The bin's hold keeps +0.4 ps at FF, the least of the four layouts, on the
  repair margin the flow holds.
- The bin's tightest setup ends are the enables of the intake slot clock
  gates, which a valid input reaches within the cycle. A root gate takes its
  clock at the end of the trunk, ahead of its registers, while the port
  budget counts from their mean arrival.
- The base's spare flip-flops are plain flip-flops outside the scan chains,
  so a change that uses one adds an unscanned register, which its record
  must list (design review, R5-05). An unused spare flip-flop is unclocked,
  and the routed check accepts exactly those pins.
- CI builds the base in place of the bin's layout, to stay near 30 minutes;
  the bin's layout is built and judged by `make signoff` (design review,
  R5-08).
- The base reads its constraints again on the routed tree before a setup
  repair, since its flow once read the receive slot gate's enable 16 ps
  early (`runs/2026-12-25_spare_base.rst`). Its repairs hold the port nets,
  since the repair after the tree once folded `lc_tvalid`'s own buffer into
  rebuilt logic (`runs/2026-12-26_release14.rst`).
- The bin's equivalence check proves its routed netlist against its own RTL.
  Its RTL is tied to release 1.1 by the locked bench and by the random
  builder comparison, which is not a proof, because the bin's entry gates
  load free entries that release 1.1 leaves as they are (design review,
  R4-02).
- The static drop is over the plan's 1% share of the block on every layout,
  at the progress macro, whose 19 stripes a net meet their stacks every
  3.2 um through a single V5 cut. Three grids of stacks were tried, each
  judged at global routing (`runs/2026-12-24_macro_stacks.rst`); the M5
  straps of layout 8 read 1.02% but put supply wire on M5, against the
  specification's power layers.
- Global routing ends with 12 gcell edges one track over on layout 10, 10 on
  the bin and 18 on the base, each with free tracks; detailed routing leaves
  no violation on any.
- Four mutants survive the bench in every release (28 of 30 and 18 of 20
  are caught in release 1.4 second sign-off). 14 and 15 keep a clock gate or
  the topology macro's enable open; the own check `make check-idle-gates`
  fails on 14's change, and 15 differs only during a core reset. 103 and
  106 (104 and 107 in the ECO's draw, 105 and 108 in the bin's) show no legal
  input (`runs/2026-12-24_mutants3.rst`). None lies in the ECO's or the
  bin's logic. The gate check is not run on the netlists, since it binds into
  the kit's gate cell.
- Seven lines and six branches of `coe_step_tracker.v` are not covered
  (98.9% and 98.1% are). No input reaches them, because the register window
  refuses those offsets before they cross.
- No bench run holds a completion while more than nine sends pass it; the
  count of sends ahead that orders a completion is shown only by review
  (design review, R6-05).
- ECO 1's gates read decode nets of the routed 1.0 netlist by name. The
  names come from synthesis, but the flow's repairs change which of them
  carry a function and in which polarity, so any change to layout 10 can
  move them; release 1.4 found them again with `make eco-decode-nets`, which
  simulates the routed netlist and stops the ECO's use of a moved name.
- A write to `ERRCNT` across a change of `hresetn` is not in the bench
  (review table, MAP-21). Rejections counted between software's read of a
  counter and its clearing write are cleared unread; each still has its
  error completion (MAP-19).
- The views of release 1.0 as handed over lacked the grade's derates on
  their clock-to-output arcs (up to 84.4 ps early at SS); views written now
  carry them, and `make check-timing-model` compares them with flat timing
  (`doc/integration.rst`). Its input limit grew to 6.8 ps at SS and 6.6 ps
  at FF with release 1.4's longest port net.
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

Release 1.4 is commit `5bf5105`, signed off. Releases 1.3, 1.2, 1.1 and 1.0
are commits `4ee5368`, `3149884`, `4376d59` and `f7f8c4d`, each signed off.
No tag is in the repository as carried: the commands under Releases make
them at hand-off. From a clean checkout of `5bf5105` with an empty HOME,
`make signoff SIGNOFF_FLAGS=--record` built all four layouts from the
sources and judged them: `SIGNOFF PASS` on `coe` (27 passed), `coe_eco`
(28), `coe_1200` (28) and `coe_spare` (28), and every own check passed on
each (14, 16, 19 and 21 steps) (release 1.4 second sign-off). The routed
DEFs are sha256 `3f752bbf...` (layout 10), `8442ccc8...` (ECO 1),
`946acf19...` (the bin) and `baa4b033...` (the base), equal to those of
the working tree. `make views` with the view and timing-model checks passed
on all four layouts in the working tree on the same DEFs, the bin's and
the base's abstracts equal to ECO 1's (views of release 1.4). `.ci/run` in a
clean clone of `5bf5105` gave `ci: 42 passed, 0 failed` in 1,265 s. Later
commits on main hold records and documents; none of them changes a layout.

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
| `eco/` | ECO 1 as patches to the RTL, the reference model and the testbench, and the design file of its patched copy |
| `tests/` | the lane unit testbench, the four-state, scan-shift and builder-comparison testbenches, and small test inputs |
| `constraints/` | SDC by mode (`func`, `shift`), and those of the 1.2 GHz bin in `constraints/1200/` |
| `bin1200/` | the 1.2 GHz bin's layout settings, hooks and timing patches |
| `spare/` | the base's layout settings, spare placement and hooks |
| `grade/` | the long-life grade and its clock-trunk layer check |
| `flow/` | the flow's settings and Tcl library |
| `scripts/` | the floorplan and scan check, and other own checks |
| `signoff/` | the sign-off configurations of layout 10 (`coe.toml`), of ECO 1 (`coe_eco.toml`), of the 1.2 GHz bin (`coe_1200.toml`) and of the base (`coe_spare.toml`), the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the run table, run records, layout pictures, the sign-off figures (`signoff.csv`) and the worst paths of each release (`runs/paths/`) |
| `tools/` | everything that names the tools |
