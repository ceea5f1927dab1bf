Release 1.4: the completion queue's tenth entry
================================================

Release 1.4 carries the four layouts of release 1.3, each laid out again from RTL whose completion
queue holds ten entries. The run named release 1.4 sign-off built and judged all four layouts from a
clean clone with an empty HOME.

Cause and fix
-------------

The barrier run of the locked bench ends with 48 collectives of one-chunk windows taken in turn, 24
on each intake, so that every beat ends a step. It failed on the RTL of release 1.3::

  BENCH FAIL at 17689.374 ns (core cycle 19460): beats that each end a step reduced at 900 per 1000 cycles
  FIGURE beats_per_kcycle 900

Each such beat writes a send and a completion at WB. The send transfers at e9, and the completion,
which may be presented only after its send, at e10, so two completions stay queued. The credit rule
(occupancy plus the seven beats in IS to S4 below nine) then stopped issue one cycle in ten. The
completion queue now has a head and nine stored entries, each stored entry behind its own root gate,
and its credit counts below ten. The send queue keeps nine entries. The bin's two timing patches
were generated again on the new builder, with the same changes. With the fix the barrier run reads
``FIGURE beats_per_kcycle 1000`` on the 1.0 RTL (``signoff run signoff/coe.toml --only bench``).

The change was reviewed against the requirements and the plan by worked cases (design review, rows
R6-01 to R6-06). The plan now states when a completion is presented, the count of sends ahead that
orders it, and the root gates group by group (60 of ``core_clk`` and 5 of ``hclk``).

The locked backpressure run
---------------------------

The backpressure run bounds the completions held while ``cpl_ready`` is low at 9 to 13, which
follows nine entries and the four beats of the intake buffers. With ten entries 14 are held::

  BENCH FAIL at 8865.932 ns (core cycle 9753): cpl_ready low: 14 completions held, expected 9 to 13

The run fails on every layout, in bench and on both netlists, and coverage and the mutant run,
which need every bench run to pass, stop with it. Each stays in ``signoff/pending`` until the run's
bound follows the depth, so sign-off of every layout is open on bench, coverage, mutants and
gatesim. ``make depth-bench`` stands in for those three checks: it runs them through the sign-off
command on a build copy of the bench in which that bound alone reads 14 (``signoff/coe_depth.toml``).

====================  =====================  =====================  =====================
depth stand-in        1.0 RTL                ECO 1's RTL            the bin's RTL
====================  =====================  =====================  =====================
bench runs            15 of 15 passed        16 of 16 passed        16 of 16 passed
line coverage         98.92% (643 of 650)    98.93% (647 of 654)    98.94% (653 of 660)
branch coverage       98.09% (308 of 314)    98.10% (310 of 316)    98.26% (338 of 344)
mutants, all          28 of 30 (93.3%)       28 of 30 (93.3%)       28 of 30 (93.3%)
mutants, control      18 of 20 (90.0%)       18 of 20 (90.0%)       18 of 20 (90.0%)
====================  =====================  =====================  =====================

The 1.0 RTL's column is from the CI run of ``c42cf52`` (``make depth-bench``), the others from
``make eco-depth-bench`` and ``make bin-depth-bench`` in the working tree. The survivors are 14,
15, 103 and 106 (104 and 107 in ECO 1's draw, 105 and 108 in the bin's), as in every release.

Layouts
-------

Every layout was laid out again from the sources. ``--only slack,electrical`` in the working tree
judged each before the release run:

==============  =============================  ==========================================
Layout          First result                   Fix
==============  =============================  ==========================================
1.0             setup +29.3 ps, hold +6.3 ps   none
ECO 1           no copy of the inverse of      the decode nets found again by
                ``u_tracker/_05899_``          ``make eco-decode-nets``; see below
ECO 1, second   setup -3.7 ps, slew 137.7 ps   AND gates beside their drivers, an
                                               inverter of its own; +29.7 ps, +5.1 ps
the bin         setup +22.9 ps, hold +0.4 ps   none
the base        ``lc_tvalid`` meets logic      port nets held through the repair after
                with no buffer                 the tree; +37.0 ps, +4.7 ps
==============  =============================  ==========================================

ECO 1 reads decode nets of the routed 1.0 netlist by name. The new synthesis of 1.0 gave them other
names, and format_ok no longer stands on one net: it is the match of ``haddr[31:20]`` (``_0210_``)
and the absence of a low-field fault (``_0218_``), which the ECO now joins in an AND gate. Word 3 of
the counter region exists only inverted and takes a new inverter. Its routed netlist was proved
equal to the patched RTL.
Its first route missed setup by 3.7 ps at the service error and state registers, where each spliced
AND gate sat at the register and a small gate drove the long wire to it, and the progress bubble's
copy went to 137.7 ps of slew with the ECO's load. Each AND gate now starts beside its driver, and
the bubble's gate takes an inverter of its own.

On the base, the repair after the clock tree rebuilt a cone of the local intake around
``lc_tvalid``'s own buffer (``u_lc_intake/remap30013`` and two more on the port net, seen in
``4_cts.odb``), and sign-off electrical failed on port_buffers. The base's clock hook now holds the
port nets with ``set_dont_touch`` around the bin's tree and repair, and its routed setup repair does
the same.

The first full rebuild of layout 10 came out two rows larger (212.220 x 141.480 um, 30,025 um2
against the locked 29,797 um2). The floorplan worked the die out from the synthesized area at 62%
on an even number of rows, and the tenth entry's 1.8 um2 of cells tipped the rounding, while the
bin's netlist stayed below it. The flow now sets the die frozen with the RTL (``FLOORPLAN_DIE``).
The bin and the base rebuilt byte-identical (bin DEF ``946acf19...``), and layout 10 and ECO 1
were laid out again at the frozen die, ECO 1 with its decode nets found once more (the ERRCNT
offset now only inverted, word 2 on ``_06083_``; 109 cells added, 217 nets touched).

Own checks that follow the structure
------------------------------------

The idle-gate check runs the locked bench with a probe in each root gate, and the bench counts
64 gates. With the tenth entry there are 65, so the check failed on every layout
(``idle: 65 root clock gates found, expected 64``). It now runs a copy of the bench in which that
count alone reads 65, and it passed on the 1.0 RTL and ECO 1's, its bad case failing as before.

The timing-model check failed on layout 10 at 4.4 to 6.0 ps on ``rx_`` and ``lc_`` setup and
hold, against input limits of 4.5 ps at SS and 4.0 ps at FF. Its largest term is the lumped port
net, and the longest port net is now ``rx_tuser[21]``, 77 um and 12.6 fF to its first cell.
``make port-net-delay`` reads its driver at 24.1 ps on the RC and 18.1 ps lumped at SS, 14.5 and
8.7 ps at FF, so the limits became 6.8 and 6.6 ps (integration notes, section Timing models
against flat timing). The bad case shifts the ``rx_`` hold arcs by 20 ps in place of 10, which the
wider limit would no longer catch. All four layouts then passed, with the largest difference
7.3 ps on a late ``tx_`` output (views of release 1.4, in the working tree at ``c42cf52``).

Release 1.4 sign-off
--------------------

The run used a clean clone of commit ``c42cf52``, with HOME an empty folder and ``build/`` a new
empty folder. ``make signoff SIGNOFF_FLAGS=--record`` built the four layouts from the sources and
judged each with the sign-off command, recording its figures, and with the own checks. It ended
after 8,674 s (145 min) on eight threads for the flows::

  SIGNOFF OPEN coe (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF ERROR: build/signoff/coe_eco holds files that signoff did not write; give another --out
  SIGNOFF OPEN coe_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN coe_spare (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record
  make signoff: release 1.0 layout exit 2, ECO 1 layout exit 2, 1.2 GHz bin exit 2, base exit 2

Each ``exit 2`` comes from the open verdict, since ``make signoff`` passes only on ``SIGNOFF
PASS``. The ECO's sign-off command stopped before its first check: a stopped earlier start of
this run, on commit ``0ee54d5``, had written ``build/signoff/coe_eco/drc.traceback`` into the new
clone by its absolute path. With that folder removed, ``make eco-signoff SIGNOFF_FLAGS=--record``
ran again in the same clone after ``make signoff`` ended, in 2,551 s (43 min)::

  SIGNOFF OPEN coe_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record

The open items are those of the locked backpressure run (section The locked backpressure run).
Every other check passed on every layout, frozen among them (ECO 1 against layout 10, 6 of 6; the
bin and the base against ECO 1, 5 of 5), and goals (die area, reduce rate, latency). Every own
check passed: 14 steps on layout 10, 16 on ECO 1, 19 on the bin and 21 on the base.

=====================================  ============  ============  ============  ============
Figure                                 Layout 10     ECO 1         The bin       The base
=====================================  ============  ============  ============  ============
Period of ``core_clk``                 909 ps        909 ps        833 ps        833 ps
Setup, func SS                         +26.8 ps      +27.3 ps      +22.9 ps      +37.0 ps
Hold, FF, both modes                   +3.6 ps       +3.2 ps       +0.4 ps       +4.7 ps
Worst data transition, SS              103.2 ps      103.2 ps      106.4 ps      97.7 ps
Power, workload at TT                  196.2 mW      196.2 mW      204.8 mW      205.5 mW
Static drop, VDD / VSS                 1.29 / 1.26%  1.29 / 1.26%  1.33 / 1.30%  1.33 / 1.30%
Logic cells routed                     93,554        93,663        92,961        93,874
SLVT share                             7.61%         7.60%         10.34%        7.24%
Clock slew at SS                       51.6 ps       51.6 ps       51.8 ps       52.4 ps
Idle to workload ratio                 2.43%         2.43%         2.91%         2.92%
Global routing, edges over             12            (layout 10)   10            18
Reduce rate, lowest run                1,000/1,000   1,000/1,000   1,000/1,000   1,000/1,000
=====================================  ============  ============  ============  ============

The base's spare check: 77 of 77 clusters, 1,232 spares, reach 6.27 um at the median, 10.30 um at
the 95th percentile and 17.20 um at most. ``make bin-hold-on-setup`` and ``make
spare-hold-on-setup`` on this run's parasitics: of 2,095 and 2,145 setup ends within 100 ps, 923
and 928 start at a register, and 279 and 223 of those pass hold buffers, 205 and 61 of them
without needing them at FF.

The routed DEFs are sha256 ``3f752bbf...`` (layout 10), ``8442ccc8...`` (ECO 1), ``946acf19...``
(the bin) and ``baa4b033...`` (the base), equal to those of the working tree. The worst setup and
hold path of each path group stand in ``runs/paths/release14_*.rst``, generated by
``scripts/worst_paths.py`` from this run's timing reports, and ``runs/signoff.csv`` holds the
figures that the run recorded.

Not run in release 1.4: the views in the clone (they ran in the working tree on the same DEFs), a
clock report of ECO 1's layout, and ``make hold-on-setup`` on layout 10 and ECO 1.

CI
--

``make ci`` now also runs the routed check in both modes on ECO 1's layout and on the base, each
with its own constraints, and the depth stand-in on the 1.0 RTL. ``.ci/run`` in a clean clone of
``c42cf52`` with an empty HOME, beside the release run, gave ``ci: 43 passed, 0 failed`` in
1,395 s, with ``eco-routed-func``, ``eco-routed-shift``, ``spare-routed-func`` and
``spare-routed-shift`` among the steps.
