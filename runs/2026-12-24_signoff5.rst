Release 1.0: whole sign-off and views from a clean checkout
===========================================================

Commit ``f7f8c4d`` (layout 9, the macros fed on M8 and M9 only) was cloned into an empty folder
and built with an empty HOME: ``make signoff`` rebuilt the layout from the sources to GDS, ran the
whole sign-off command and then every own check on the routed layout, and ``make views`` with
``make check-handoff`` built and checked the hand-off views from the same routed layout. The
routed DEF is byte-identical to the working tree's (sha256 ``4bedec6f...``), on which the runs of
the macro-stack record were made.

Sign-off
--------

``make signoff`` started at 18:06 UTC, the sign-off command ended at 19:42, and the whole
command ended with exit 0 at 20:01, after 115 min (the timing audits
of clocks, sdc, constrained and exceptions took 83 min of it on one thread each). Its closing
lines::

  PASS  ir           2 of 2 items passed, 1376 s
  PASS  exceptions   3 of 3 items passed, 4970 s
  PASS  constrained  19 of 19 items passed, 4972 s
  PASS  clocks       16 of 16 items passed, 4972 s
  PASS  sdc          23 of 23 items passed, 4975 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in a clone with no locked originals beside it. In the working tree,
``signoff run signoff/coe.toml --only lock`` passed (2 of 2 items) on the same commit's limits.
The goals include the frozen outline (die area 29,796.1 um2, at most 29,797).

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
setup, func SS (grade)                 +26.6 ps
hold, worst (func FF)                  +3.3 ps
worst data transition, SS              101.8 ps
static drop VDD / VSS                  1.29% / 1.26% (progress macro)
power, workload at TT                  196.2 mW
port-register skew, core_clk SS        20.6 ps (limit 45.5)
mutants                                28 of 30, control 18 of 20
coverage, lines / branches             98.9% / 98.1%
router violations                      0
=====================================  ===============================

Own checks
----------

After the sign-off command, ``make signoff`` ran the own checks on the routed layout, and all
14 steps passed (``build/checks/summary``): routed-func, routed-shift, routed-bad-cases,
slvt-share (4.71%), slvt-share-bad-case, clock-slew (worst 55.0 ps at SS, 49.4 at TT, 47.3 at FF,
both modes), idle-power (``idle_power_ratio: PASS 2.26% (idle 1.145 mW, workload 50.663 mW)``),
idle-power-bad-case, equivalence (exit 0 in 34 s), equivalence-bad-case, scan-shift,
scan-shift-bad-case, four-state and four-state-bad-case. The idle clock-gate run
(``make check-idle-gates``) is not part of ``make signoff``; it passed with its bad case in the
working tree on the same RTL and bench.

Views
-----

``make views check-handoff`` ran in the same clone after the route stage, in 2 min 45 s::

  views passed
  view-check passed
  view-check-bad-case passed

The check passed its 19 items on the views (``check_views: PASS 19 checks``), among them::

  check lef-size: PASS 211.41 by 140.94 um, as the die
  check lef-edges: PASS 1158 west, 839 east, 208 north, none south
  check lef-supplies: PASS VDD and VSS on M9 (131 stripes), obstructions on M1 to M9
  check liberty-corners: PASS rising insertion delay in ps at 0 ps input transition: core_clk SS 279.3 to 332.0,
    TT 206.6 to 249.5, FF 165.7 to 202.8; hclk SS 110.4 to 139.6, TT 83.5 to 105.0, FF 68.2 to 85.4;
    longest clock-to-output SS 899.3, TT 640.4, FF 524.2
  check sdc-func-read: PASS read on the netlist without a warning

and failed on the damaged copies (``check_views: FAIL 5 of 19 checks``). The Liberty models rest
on the macros' typical-only Liberty and are estimates.

Open with this release: the static drop is over the plan's 1% share of the block, and global
routing ends with one edge over (both in the pending list). Not run here: ``make ci`` (it runs at
landing), the clock report (run on the same layout in the working tree).
