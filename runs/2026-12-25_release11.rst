Release 1.1: sign-off from a clean checkout
===========================================

Release 1.1 is ECO 1 (``runs/2026-12-24_eco1.rst``) on the routed database of release 1.0, at
commit ``4376d59``. It was built and judged from clean clones with an empty HOME. The run named
release 1.1 sign-off is the release's run; ECO 1 sign-off, an earlier run of the ECO's half
alone, is kept below.

Release 1.1 sign-off
--------------------

``make signoff`` in a clean clone of commit ``4376d59``, with HOME an empty folder and
``build/`` a new empty folder, built both layouts from the sources and judged each: layout 9
with the sign-off command (``signoff/coe.toml``) and the own checks, then ECO 1 on it
(``make eco``) with the sign-off command under the ECO's configuration
(``signoff/coe_eco.toml``) and the own checks with the patched RTL and bench. It ended with
exit 0 after 6,577 s (110 min) on eight threads::

  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  make signoff: release 1.0 layout exit 0, ECO 1 layout exit 0

Lock is not applicable in a clone, which has no lock to compare; it passes in the working tree.
The routed DEFs equal those of the working tree and of the earlier runs: layout 9 sha256
``4bedec6f...``, the ECO ``ea4301c7...``. In the ECO's run, frozen passed its six items with 0
changes each, goals passed 7 of 7, and record passed 24 of 24 figures within 2% of those
recorded at ``3a7c31b``. The sign-off command took 2,656 s on layout 9 and 2,203 s on the ECO,
most of it in the sdc, constrained, exceptions and clocks checks.

``make views``, ``make check-views`` and ``make check-timing-model`` then ran in the same clone
for each layout, release 1.0's into ``build/coe/views/`` (43 s) and release 1.1's with
``BUILD=build/eco`` into ``build/eco/views/`` (45 s). Both ended with
``check_views: PASS 19 checks`` and ``check_timing_model: PASS``. The largest difference between
model and flat timing was 6.4 ps, a late clock-to-output arc of the ``tx_`` group at SS, in both
(the limits are derived in the integration notes, section Timing models against flat timing).

Own checks
----------

Each step of the own checks passed, on each layout::

  layout 9 (14 steps)    routed-func, routed-shift, routed-bad-cases, slvt-share,
                         slvt-share-bad-case, clock-slew, idle-power, idle-power-bad-case,
                         equivalence, equivalence-bad-case, scan-shift, scan-shift-bad-case,
                         four-state, four-state-bad-case
  ECO 1 (16 steps)       the same, and idle-gates and idle-gates-bad-case

On the ECO's layout: SLVT 4,348 of 92,510 logic cells (4.70%); clock slew at the tree pins
55.0 ps at SS, 49.4 ps at TT and 47.3 ps at FF in both modes; idle power 1.146 mW against
50.615 mW of workload, a ratio of 2.26%; the routed netlist proved equivalent to the patched RTL
with ``scan_en`` held at 0; 36 chains of 18,487 flops shift; no control output unknown in the
200 cycles after reset.

Figures
-------

Every figure below comes from release 1.1 sign-off and equals that of ECO 1 sign-off.

=====================================  =================================================
Figure                                 Release 1.1 (the ECO's layout)
=====================================  =================================================
Setup, func SS                         +25.3 ps (layout 9: +26.6 ps)
Hold, FF, both modes                   +3.3 ps
Worst data slew, SS                    101.8 ps at ``lane[5].u_lane/_2391_/A``, 0 pins over
Clock port skew, func SS               20.8 ps
Static drop, VDD / VSS                 1.29% / 1.26% at the progress macro
Power, workload at TT                  196.2 mW
Cell area, routed wire                 13,669.4 um2, 652,187 um, 0 router violations
Frozen figures                         106 cells added, 0 removed, 0 resized, 0 moved,
                                       228 nets rerouted (goals 157, 0, 0, 331)
Coverage                               98.93% of lines, 98.10% of branches
Mutants                                28 of 30, control 18 of 20
DRC, LVS                               0 violations in the sampled windows; LVS passes
Bench                                  1,000 beats per 1,000 cycles, 9 cycles, 400
                                       interleaved beats per 1,000 cycles, 16 items
=====================================  =================================================

The surviving mutants are those of release 1.0, renumbered: 14 and 15 (a clock gate and the
topology macro's enable held open) and 104 and 107 (``decode_slot`` and ``collective_word`` in
the register window), none in the ECO's logic. The seven uncovered lines and six branches lie in
the step tracker's service state machine, among them the default state and its new branch that
answers ERROR outside the counters' region: the register window refuses such offsets before they
cross, so no input reaches them.

CI
--

``.ci/run`` in another clean clone of ``4376d59``, with an empty HOME, ran ``make ci`` while the
sign-off command's timing checks of layout 9 ran: ``ci: 30 passed, 0 failed`` in 996 s.

ECO 1 sign-off
--------------

Before the release run, ``make eco-signoff`` in a clean clone of commit ``b4fabad`` rebuilt
layout 9 from the sources, made the ECO on it, ran the sign-off command with the ECO's
configuration and the own checks on the ECO's layout, and ``make views BUILD=build/eco`` with
the view and timing-model checks followed. The sign-off command ended::

  PASS  frozen       6 of 6 items passed, 807 s
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for coe_eco: run once with --record, and commit it
  SIGNOFF FAIL coe_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every check passed but record, because no ECO figures had been recorded at that commit. They
were recorded next (commit ``3a7c31b``) by a run of design, bench, size, sdc, constrained,
exceptions, frozen, slack, placement, routing, power, ir and goals with ``--record`` on the same
layout. A clean rerun of the ECO's half at ``3a7c31b`` was stopped with its machine and gave no
result; release 1.1 sign-off replaces it.

Worst paths
-----------

The worst setup and hold path of each path group, in each mode at SS and FF, are in
``runs/paths/release11_coe_eco.rst`` for the ECO's layout and ``runs/paths/release11_coe.rst`` for
layout 9, generated by ``scripts/worst_paths.py`` from this run's timing reports. On the ECO's
layout the tightest setup end is the enable of ``u_builder/cpl_entry[5].u_gate`` from ``cpl_ready``
(+25.3 ps at SS), and lane 8's loop from ``s4_sum[13]`` to ``s1_pick_big`` follows at +32.5 ps,
about 190 ps of it in five hold buffers.

Not run
-------

DRC outside the sampled windows, LVS with device extraction, an antenna check (the kit has no
antenna rules) and test pattern generation, as for release 1.0. A write to ``ERRCNT`` across a
change of ``hresetn`` is not in the bench.
