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

Releases 1.0 and 1.1 stand on one layout. Release 1.0 is layout 9, signed off from a
clean checkout (`runs/2026-12-24_signoff5.rst`). Release 1.1 is ECO 1 made on
the routed database of release 1.0: a write to `ERRCNT1` to `ERRCNT5` clears
that counter, and `ID` reads 0x434F4502 (`doc/interface.rst`, section Engine
registers). The ECO adds 106 gates on the D pins of the changed registers and
moves, removes or resizes no cell (`runs/2026-12-24_eco1.rst`).

Releases 1.0 and 1.1 are **signed off**. `make signoff` in a clean clone of commit
`4376d59` with an empty HOME built both layouts from the sources and ended
with `SIGNOFF PASS coe: 28 passed` on layout 9, `SIGNOFF PASS coe_eco: 29
passed` on the ECO's layout, and every own check passed on each, in 110 min
(release 1.1 sign-off, `runs/2026-12-25_release11.rst`). `make views` with the
view and timing-model checks passed on both layouts in the same clone. Lock is
not applicable in a clone and passes in the working tree.

The 1.2 GHz bin is the function of release 1.1 laid out again with
`core_clk` at 833 ps, as a drop-in for the 1.1 block: the same die, core,
pins and M9 straps, held by a [frozen] table against the routed 1.1 layout
and by the view check, which finds its LEF abstract equal to that of 1.1.
Its settings are in `bin1200/` and `constraints/1200/` (the period is set once,
in `constraints/1200/period.sdc`), and it builds into `build/1200/`. Two timing
patches in the work-request builder are applied after ECO 1's
(`runs/2026-12-25_bin1200.rst`, design review rows R4-01 to R4-04). Its
detailed routing ends with a hold trim, which takes hold delay off the
branches toward setup-critical register ends that do not need it (run 7 of
the same record).

Release 1.2 holds all three layouts and is **signed off**. `make signoff` in
a clean clone of commit `3149884` with an empty HOME built the three layouts
from the sources and ended with `SIGNOFF PASS coe: 28 passed`,
`SIGNOFF PASS coe_eco: 29 passed` and `SIGNOFF PASS coe_1200: 29 passed`,
and every own check passed on each, in 150 min (release 1.2 second sign-off,
`runs/2026-12-25_release12_second.rst`). `make views` with the view and
timing-model checks passed on all three in the same clone. The first
sign-off of release 1.2, at commit `963310a`, judged the bin before the hold
trim (`runs/2026-12-25_release12.rst`), and this run replaces it.

The base for metal-only changes is the bin laid out again with 1,232 spare
cells in 77 clusters, placed and fixed ahead of the logic on a grid that
follows the registers (`spare/`, plan section Spare cells). It takes the
bin's RTL, constraints and limits, and keeps its die, pins and M9 straps and
its LEF abstract equal to release 1.1's. Base sign-off 1, the whole sign-off
command with `signoff/coe_spare.toml --record` on base layout 3 in the
working tree at commit `15a985b`, ended with `SIGNOFF PASS coe_spare: 29
passed`, and the base's own checks, the spare check among them, passed
(`runs/2026-12-25_spare_base.rst`). Its global routing still ends with edges
over (see below).

Release 1.3 holds all four layouts and is **signed off**. `make signoff` in a
clean clone of commit `4ee5368` with an empty HOME built the four layouts
from the sources and ended with `SIGNOFF PASS` on `coe` (28 passed),
`coe_eco` (29), `coe_1200` (29) and `coe_spare` (29), and every own check
passed on each, in 205 min (release 1.3 sign-off,
`runs/2026-12-25_release13.rst`). `make views` with the view and
timing-model checks passed on all four in the same clone, the bin's and the
base's abstracts equal to release 1.1's.

Two misses stand in `signoff/pending` under the project's own keys, for every
layout, since ECO 1 leaves the grid and the global routing of layout 9 as
they are and the bin keeps the grid:

- `ir_block_share`: the static drop reads 1.29% on VDD and 1.26% on VSS at
  the progress macro, and on the bin 1.41% on VDD (at a clock buffer at
  x 118 um, y 33 um) and 1.30% on VSS (at the step tracker's configuration
  macro). That meets the specification's 2% per rail but is over the plan's
  1% share of the block, so the chip's grid must keep its drop to 0.71%, or
  0.59% with the bin. The base reads 1.33% on VDD and 1.30% on VSS, both at
  the configuration macro.
  Layout 8, with M5 straps over the macros, read 1.02%.
- `grt_overflow`: global routing of layout 9 ends with 1 gcell edge one track
  over, at the progress macro's pin edge (22 after its first pass), that
  of the bin with 116 edges one track over, and that of the base with 99,
  over the two east-end partial-sum macros on M6. Four attempts on the base
  reached 44 at best, and the item stays open with that figure
  (`runs/2026-12-25_spare_base.rst`). Detailed routing leaves no violation
  on any layout.

**RTL freeze.** The RTL of release 1.0 is frozen at commit `748d8ae`, on the
floorplan of a 211.410 x 140.940 um die and a 209.250 x 138.780 um core,
which the locked limits hold as a goal (die area at most 29,797 um2). Later
changes come as ECOs: the patches in `eco/`, applied by make to a copy, and
a scripted stage on the routed database. The 1.2 GHz bin is laid out again
from the 1.1 RTL with its own timing patches, and keeps the die, pins and M9
straps.

## Releases

| Release | Commit | Sign-off run | Open items |
|---|---|---|---|
| 1.0 | `f7f8c4d` | whole sign-off 5: `make signoff` in a clean clone, `SIGNOFF PASS coe: 28 passed` (`runs/2026-12-24_signoff5.rst`) | `ir_block_share`, `grt_overflow` |
| 1.1 | `4376d59` | release 1.1 sign-off: `make signoff` in a clean clone, `SIGNOFF PASS coe: 28 passed` and `SIGNOFF PASS coe_eco: 29 passed` (`runs/2026-12-25_release11.rst`) | `ir_block_share`, `grt_overflow` |
| 1.2 | `3149884` | release 1.2 second sign-off: `make signoff` in a clean clone, `SIGNOFF PASS` on `coe` (28 passed), `coe_eco` (29) and `coe_1200` (29) (`runs/2026-12-25_release12_second.rst`); it replaces the first sign-off at `963310a` (`runs/2026-12-25_release12.rst`) | `ir_block_share`, `grt_overflow` |
| 1.3 | `4ee5368` | release 1.3 sign-off: `make signoff` in a clean clone, `SIGNOFF PASS` on `coe` (28 passed), `coe_eco` (29), `coe_1200` (29) and `coe_spare` (29) (`runs/2026-12-25_release13.rst`) | `ir_block_share`, `grt_overflow` |

At hand-off each release is tagged on its commit:

```
git tag -a v1.0 f7f8c4d -m "Orsayn-COE release 1.0"
git tag -a v1.1 4376d59 -m "Orsayn-COE release 1.1, ECO 1"
git tag -a v1.2 3149884 -m "Orsayn-COE release 1.2, 1.2 GHz bin"
git tag -a v1.3 4ee5368 -m "Orsayn-COE release 1.3, base for metal-only changes"
```

## Targets and results

The figures are those of release 1.1 (the ECO's layout) from release 1.1 sign-off, the run of
`make signoff` in a clean clone of commit `4376d59` (`runs/2026-12-25_release11.rst`), unless a
row says otherwise. Release 1.0's figures are in `runs/2026-12-24_signoff5.rst`; they differ only where
the release 1.0 column says so. The bin's figures come from release 1.2 second sign-off, the run
of `make signoff` in a clean clone of commit `3149884` (`runs/2026-12-25_release12_second.rst`),
which gave the same figures as bin sign-off 2 in the working tree at commit `84722da`
(`runs/2026-12-25_bin1200.rst`). The base's figures come from base sign-off 1 and its own checks,
on base layout 3 in the working tree at commit `15a985b` (`runs/2026-12-25_spare_base.rst`), and
release 1.3 sign-off, the run of `make signoff` in a clean clone of commit `4ee5368`
(`runs/2026-12-25_release13.rst`), gave them again; its bench, coverage and mutants are those of
the bin's RTL, which it shares. The spares are counted
apart from the logic cells, and their power (0.0013 mW of leakage at TT) is inside the idle
figure.

| Target | Specification | Release 1.1 | Release 1.0, where it differs | 1.2 GHz bin | Base for metal-only changes | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps (bin: 833 ps), slack >= 0 | +25.3 ps | +26.6 ps | +15.9 ps | +12.1 ps | sign-off slack, func SS |
| Hold at every corner, both modes | slack >= 0 | +3.3 ps (FF) |  | +6.5 ps (FF) | +3.3 ps (FF) | sign-off slack |
| Fabric clock | 2.0 ns | met in both modes |  | met in both modes | met in both modes | sign-off slack |
| Sustained reduce rate | >= 95% of one beat per cycle | 100% (1,000 beats per 1,000 cycles) |  | 100% | 100% | bench run workload |
| Last contribution to first payload beat | <= 9 cycles | 9 cycles |  | 9 cycles | 9 cycles | bench run workload |
| Chunk-interleaved rate | stated, not bounded | 400 beats per 1,000 cycles |  | 400 | 400 | bench run interleave |
| Size | about 78,000 cells, 20 macros | 92,510 logic cells routed, 20 macros | 92,404 | 93,568, 20 macros | 94,388 logic cells and 1,232 spare cells (77 clusters), 20 macros | SLVT check |
| Outline | 1.5:1, 62% starting utilization | 211.4 x 140.9 um, 1.500, 62.2% |  | the same die and core | the same die and core | floorplan; sign-off frozen |
| SLVT share | <= 35% of cells | 4.70% of 92,510 logic cells | 4.71% | 14.11% | 13.36% (spares apart) | `scripts/check_slvt_share.tcl` |
| Data transition at SS | <= 110 ps | 0 pins over, worst 101.8 ps |  | 0 pins over, worst 102.1 ps | 0 pins over, worst 104.1 ps | sign-off electrical |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supplies on M1 rails, M8 and M9, no supply wire on M2 to M7 |  | the same | the same | sign-off routing; floorplan check |
| Static IR drop | <= 2% per rail | 1.29% VDD, 1.26% VSS (plan's block share 1%: missed) |  | 1.41% VDD, 1.30% VSS (share missed) | 1.33% VDD, 1.30% VSS (share missed) | sign-off ir |
| DRC, LVS | clean | clean in the sampled windows; LVS passes |  | the same | the same | sign-off drc, lvs |
| Router DRC, overflow | 0 | 0 after the ECO's routing; layout 9 ends global routing 1 edge over |  | 0; global routing ends 116 edges over | 0; global routing ends 99 edges over | routing; `runs/2026-12-24_macro_stacks.rst` |
| Clock trunk below M6 | 0 um outside vias and pin access | 0.000 um |  | 0.000 um | 0.000 um | grade layer check |
| Equivalence | routed netlist equal to the RTL | proved against the patched RTL | against the 1.0 RTL | proved against the bin's RTL | proved against the bin's RTL | sign-off equiv, rtl; `make equiv` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches |  | 98.9% lines, 98.3% branches | 98.9% lines, 98.3% branches (the bin's RTL) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 |  | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (the bin's RTL) | sign-off mutants |
| Clock slew at every tree pin | <= 60 ps at SS | 55.0 ps (TT 49.4, FF 47.3), both modes |  | 51.3 ps (TT 42.1, FF 40.3) | 54.3 ps (TT 48.4, FF 46.6) | `scripts/check_clock_slew.tcl` |
| Idle power ratio | <= 15% of full load | 2.26% (idle 1.146 mW, workload 50.615 mW, standard cells at TT) | 2.26% | 2.93% (idle 1.683 mW, workload 57.373 mW) | 2.97% (idle 1.680 mW, workload 56.603 mW, the spares' 0.0013 mW in each) | `make idle-power`, routed netlist simulated |
| ECO size (the ECO's own goals) | at most 157 cells added, none removed or moved, at most 331 nets rerouted | 106 added, 0 removed, 0 moved, 0 resized, 228 nets rerouted | n/a | n/a | n/a | sign-off frozen, goals |
| Drop-in (the bin's [frozen] table) | ports, pins, pin order, outline and M9 of the routed 1.1 layout | n/a | n/a | 5 of 5 items passed; LEF abstract equal to 1.1's | 5 of 5 items passed; LEF abstract equal to 1.1's | sign-off frozen; `make bin-check-views` |

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through the sign-off command, the lane unit test, the four-state simulation, the idle clock-gate run, the trunk layer check on its bad and good cases, the flow through routing, the early sign-off, the floorplan and scan check, the routed-layout check in both modes, the SLVT share, equivalence, the scan-shift simulation, the hand-off views with their check and the timing-model check, ECO 1 (its bench through the sign-off command, its layout, its decode nets and the equivalence of its routed netlist with the patched RTL), the 1.2 GHz bin (its bench through the sign-off command and the builder comparison with its bad cases), and the base for metal-only changes in place of the bin's layout (its flow through detailed routing, its early sign-off, the equivalence of its routed netlist with the bin's RTL, and the spare check with its two bad cases), each with its bad case where it has one; it ends with one `ci: N passed, N failed` line (38 steps, 1,215 s in a fresh clone of commit `20ba5d0` with an empty HOME, beside part of the release 1.3 run) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages; each reruns only when its inputs' content changes |
| `make signoff` | all four layouts from the sources: release 1.0's layout with the whole sign-off command (`signoff/coe.toml`) and the own checks (`make signoff-base`), then ECO 1 on it with its own sign-off configuration (`signoff/coe_eco.toml`) and the same own checks (`make eco-signoff`), then the 1.2 GHz bin with `signoff/coe_1200.toml` and its own checks (`make bin-signoff`), then the base for metal-only changes with `signoff/coe_spare.toml` and its own checks (`make spare-signoff`); it passes only when all four read `SIGNOFF PASS` and every own check passes |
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
| `make ir-estimate` | static drop estimate of the global-routed layout, to judge a power grid before detailed routing |
| `make check-routed`, `equiv`, `four-state`, `scan-shift`, `check-clock-slew`, `check-idle-gates`, `idle-power` | the project's own checks on the RTL and the routed layout |

Results go to `build/`, which may be a link to a cache folder. `make signoff`
of the four layouts took 205 min (release 1.3 sign-off), of which the
sign-off command took 37 to 48 min a layout.

## Open items and known weaknesses

- Lane 8's loop in release 1.1 carries five hold buffers (`hold29080`,
  `hold29081`, `hold34508`, `hold35027`, `hold35516`, 192.8 ps at SS with the
  release's parasitics) on the segment from `s4_sum[13]` that the setup-critical
  load `_2220_/A2` shares with a hold-critical branch to the builder's send
  entries. The path to `lane[8].u_lane/s1_pick_big` keeps +32.5 ps of setup at
  SS (release 1.1 sign-off), but most of its delay is hold repair on the wrong
  side of the fork: the hold paths to `s1_pick_big` through those buffers keep
  216.8 ps at FF, against their 85.5 ps (`make hold-on-setup BUILD=build/eco`
  on the parasitics of release 1.2's first sign-off). The bin, laid out again, met that
  path with +71.0 ps (bin sign-off 1). After its hold trim, the worst
  setup path to lane 8's `s1_pick_big` keeps +114.3 ps, from `s4_sum[15]`
  (func SS with the grade, on bin sign-off 2's parasitics).
- The bin's hold trim (`bin1200/hold_trim.tcl`, the end of its detailed
  routing) takes hold delay off branches that do not need it, for setup
  ends within 100 ps that start at a register. After it, 50 of the 484 such
  ends still run through hold buffers (288 of 709 before), and for 14 the
  hold paths through them keep more slack than the buffers add (211
  before). Thirteen of those 14 would keep less than the trim's 10 ps margin
  without their buffer, and the last sits at +100.0 ps, on the window's
  edge. Paths from the ports keep their buffers: 1,422 of the 1,522 port
  ends within 100 ps run through hold buffers. Their hold budgets are the
  neighbours' delays, and after a move there the flow read hold up to 5 ps
  above sign-off. The trim moved 282 branches, copied 5 gates and took out
  400 buffers. Its third round still moved two branches, and it stops
  there (`make bin-hold-on-setup`, bin sign-off 2; run 7 of
  `runs/2026-12-25_bin1200.rst`). On the base the same trim moved 218
  branches and took out 250 buffers, and more ends stay behind: of the
  2,778 setup ends within 100 ps, 896 start at a register and 368 of those
  run through hold buffers, 46 of them without needing them at FF, and
  1,786 of the 1,882 port ends run through hold buffers
  (`make spare-hold-on-setup`, base sign-off 1).
- The bin's tightest setup ends are the enables of the intake slot clock
  gates, which a valid input reaches within the cycle (+15.9 ps at
  `u_rx_intake/u_gate_slot_0`, bin sign-off 2). A root gate takes its clock
  at the end of the trunk, ahead of its registers, while the port budget
  counts from their mean arrival.
- The base's spare flip-flops are plain flip-flops outside the scan chains,
  so a change that uses one adds an unscanned register, which its record
  must list (design review, R5-05). An unused spare flip-flop is unclocked,
  and the routed check accepts exactly those pins.
- CI builds the base in place of the bin's layout, to stay near 30 minutes;
  the bin's layout is built and judged by `make signoff` (design review,
  R5-08).
- The base's tightest setup end is the receive slot gate's enable, as on the
  bin. Its flow reads the constraints again on the routed tree before a
  setup repair, since the flow had read that path 16 ps early (+12.1 ps at
  sign-off; `runs/2026-12-25_spare_base.rst`). Its hold keeps +3.3 ps at FF.
- The bin's equivalence check proves its routed netlist against its own RTL.
  Its RTL is tied to release 1.1 by the locked bench and by the random
  builder comparison, which is not a proof, because the bin's entry gates
  load free entries that release 1.1 leaves as they are (design review,
  R4-02).
- The static drop (1.29% VDD, 1.26% VSS) is over the plan's 1% share of the
  block, at the step-state macros, whose 19 stripes a net meet their stacks
  every 3.2 um through a single V5 cut. Three grids of stacks were tried, each
  judged at global routing (`runs/2026-12-24_macro_stacks.rst`); the M5
  straps of layout 8 read 1.02% but put supply wire on M5, against the
  specification's power layers.
- Global routing ends with one gcell edge one track over on layout 9 (22
  after its first pass) and with 116 edges one track over on the bin, each
  with free tracks; detailed routing leaves no violation on either.
- Four mutants survive the sign-off bench in every release (28 of 30 and 18
  of 20 are caught). 14 and 15 keep a clock gate or the topology macro's
  enable open; the own check `make check-idle-gates` fails on 14's change,
  and 15 differs only during a core reset. 103 and 106 (104 and 107 in the
  ECO's draw, 105 and 108 in the bin's) show no legal input
  (`runs/2026-12-24_mutants3.rst`). None lies in the ECO's or the bin's
  logic. The gate check is not run on the netlists, since it
  binds into the kit's gate cell.
- Seven lines and six branches of `coe_step_tracker.v` are not covered
  (98.9% and 98.1% are). No input reaches them, because the register window
  refuses those offsets before they cross.
- ECO 1's gates read decode nets of the 1.0 netlist by name. The names are
  those of the 1.0 synthesis, which rebuilds byte-identical, and
  `make eco-decode-nets` checks their functions again; a change to the 1.0
  flow that renamed them would stop the ECO stage with an error.
- A write to `ERRCNT` across a change of `hresetn` is not in the bench
  (review table, MAP-21). Rejections counted between software's read of a
  counter and its clearing write are cleared unread; each still has its
  error completion (MAP-19).
- The views of release 1.0 as handed over lacked the grade's derates on
  their clock-to-output arcs (up to 84.4 ps early at SS); views written now
  carry them, and `make check-timing-model` compares them with flat timing
  (`doc/integration.rst`).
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

Release 1.3 is commit `4ee5368`; release 1.2 is commit `3149884`, release 1.1
commit `4376d59` and release 1.0 commit `f7f8c4d`. No tag is in the
repository as carried: the commands under Releases make them at hand-off.
From a clean checkout of `4ee5368` with an empty HOME, `make signoff` ended
with exit 0 after building and judging all four layouts (`SIGNOFF PASS coe:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`,
`SIGNOFF PASS coe_eco: 29 passed`, `SIGNOFF PASS coe_1200: 29 passed` and
`SIGNOFF PASS coe_spare: 29 passed; not applicable: lock, antenna, rebuilt,
levels, faults`), all 14, 16, 19 and 21 own-check steps passed, and `make
views` with the view and timing-model checks passed for each layout, the
bin's and the base's abstracts equal to release 1.1's. `.ci/run` in clean
clones of `0e6463a` and `20ba5d0` gave `ci: 38 passed, 0 failed` in 1,410 s
and 1,215 s. The routed DEFs of layout 9, the ECO and the bin equal those of
releases 1.0, 1.1 and 1.2 (sha256 `4bedec6f...`, `ea4301c7...`,
`b3765d9d...`), and the base's that of base sign-off 1 (`940ae4d6...`). Two
misses stay open with every release, in `signoff/pending`: the block's share
of static drop and the global-routing edges (see Status). Later commits on
main hold records and documents; none of them changes a layout.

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
| `signoff/` | the sign-off configurations of release 1.0 (`coe.toml`), of ECO 1 (`coe_eco.toml`), of the 1.2 GHz bin (`coe_1200.toml`) and of the base (`coe_spare.toml`), the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the run table, run records, layout pictures, the sign-off figures (`signoff.csv`) and the worst paths of each release (`runs/paths/`) |
| `tools/` | everything that names the tools |
