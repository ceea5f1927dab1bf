Release 1.2: sign-off from a clean checkout
===========================================

This run is the first sign-off of release 1.2. Release 1.2 second sign-off, at commit
``3149884`` (``runs/2026-12-25_release12_second.rst``), replaces it, because the bin now ends its
detailed routing with the hold trim. The figures below are those of ``963310a``.

Release 1.2 holds three layouts at commit ``963310a``: layout 9 (release 1.0), ECO 1 on it
(release 1.1) and the 1.2 GHz bin (``runs/2026-12-25_bin1200.rst``). The run named release 1.2
sign-off built and judged all three from a clean clone with an empty HOME.

Release 1.2 sign-off
--------------------

``make signoff`` in a clean clone of commit ``963310a``, with HOME an empty folder and ``build/``
a new empty folder, built layout 9 from the sources and judged it with the sign-off command
(``signoff/coe.toml``) and the own checks, made ECO 1 on it and judged it with
``signoff/coe_eco.toml``, and laid out the bin and judged it with ``signoff/coe_1200.toml``. It
ended with exit 0 after 10,746 s (179 min) on eight threads for the flows::

  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  make signoff: release 1.0 layout exit 0, ECO 1 layout exit 0, 1.2 GHz bin exit 0

Lock is not applicable in a clone, which has no lock to compare; it passes in the working tree.
Record passed 24 of 24 figures on each layout, within 2% of those in ``runs/signoff.csv``. The
routed DEFs equal those of the working tree: layout 9 sha256 ``4bedec6f...``, the ECO
``ea4301c7...``, the bin ``e906eb84...``. On the bin, frozen passed its five items against the
ECO's routed layout (ports, pins, pin order, outline and the M9 straps). The sign-off command took
2,376 s on layout 9, 2,470 s on the ECO and 2,970 s on the bin, most of it in the sdc,
constrained, exceptions and clocks checks.

Views
-----

In the same clone, after ``make signoff``:

========================================  ====  ==========================================
Command                                   Time  Result
========================================  ====  ==========================================
``make views``, ``check-views``,          47 s  ``check_views: PASS 19 checks``,
``check-timing-model``                          ``check_timing_model: PASS``, largest
                                                difference 6.4 ps
the same with ``BUILD=build/eco``         50 s  the same, largest difference 6.4 ps
``make bin-check-views``                  48 s  ``check_views: PASS 20 checks`` with
                                                ``check lef-same: PASS equal to
                                                build/eco/views/coe.lef``,
                                                ``check_timing_model: PASS`` at 833 ps,
                                                largest difference 7.2 ps
``make bin-abstract-bad``                 15 s  fails as it must: ``check lef-same: FAIL
                                                pin hresp: shapes differ``
========================================  ====  ==========================================

Each largest difference is on a late output arc of the ``tx_`` group, at SS for the 1.1 layouts
and at FF for the bin, against the limit of 8.3 ps derived in the integration notes.

Own checks
----------

Every step passed on each layout::

  layout 9 (14 steps)    routed-func, routed-shift, routed-bad-cases, slvt-share,
                         slvt-share-bad-case, clock-slew, idle-power, idle-power-bad-case,
                         equivalence, equivalence-bad-case, scan-shift, scan-shift-bad-case,
                         four-state, four-state-bad-case
  ECO 1 (16 steps)       the same, and idle-gates and idle-gates-bad-case
  the bin (19 steps)     those of ECO 1, floorplan-check, builder-compare and
                         builder-compare-bad-case

On the bin: SLVT 13,212 of 93,963 logic cells (14.06%); clock slew at the tree pins 51.3 ps at SS,
42.1 ps at TT and 40.3 ps at FF in both modes; idle power 1.683 mW against 57.446 mW of workload
at the bin's period, a ratio of 2.93%; the routed netlist proved equivalent to the bin's RTL with
``scan_en`` held at 0; 36 chains of 18,487 flops shift; the floorplan and scan check passed 14 of
14; the builder comparison found no difference in 50 seeds of one million cycles.

Figures
-------

=====================================  =========================  =========================
Figure                                 Release 1.1 (ECO)          The bin
=====================================  =========================  =========================
Period of ``core_clk``                 909 ps                     833 ps
Setup, func SS                         +25.3 ps                   +16.0 ps
Hold, FF, both modes                   +3.3 ps                    +6.5 ps
Power, workload at TT                  196.2 mW                   205.8 mW
Cell area, routed wire                 13,669.4 um2, 652,187 um   13,669.8 um2, 648,823 um
Synthesized cells (sign-off count)     65,821                     65,779
Coverage, mutants                      98.9% and 98.1%, 28 of     98.9% and 98.3%, 28 of
                                       30 and 18 of 20            30 and 18 of 20
Bench, beats per 1,000 cycles          1,000 (400 interleaved)    1,000 (400 interleaved)
Last contribution to first beat        9 cycles                   9 cycles
=====================================  =========================  =========================

The figures of layout 9 and the ECO equal those of release 1.1 sign-off. The bin's equal those of
bin sign-off 1. Its coverage and mutant figures come from the sign-off command's coverage and
mutants checks on the bin's RTL at commit ``6516374``, which has the same RTL.

Worst paths
-----------

The worst setup and hold path of each path group, in each mode at SS and FF, are in
``runs/paths/bin1200.rst`` for the bin, generated by ``scripts/worst_paths.py`` from this run's
timing reports. The same script on this run's reports of layout 9 and the ECO gives tables equal,
row for row, to ``runs/paths/release11_coe.rst`` and ``runs/paths/release11_coe_eco.rst``. On the
bin the tightest setup end is the enable of ``u_rx_intake/u_gate_slot_0`` from ``rx_tvalid``
(+16.0 ps at SS), and the tightest hold end is ``u_tracker/lane[5].a[7]`` at FF (+6.5 ps).

CI
--

``.ci/run`` in another clean clone of ``963310a``, with an empty HOME, ran ``make ci`` while this
run's sign-off of layout 9 and the ECO's flow ran beside it: ``ci: 36 passed, 0 failed`` in 1,435 s,
the bin's bench, flow through detailed routing, early sign-off, equivalence and builder
comparison among them.

After the release
-----------------

The bin's design file named the 1.0 flow's configuration and constraints as its flow. It now
names ``bin1200/config.mk`` and ``constraints/1200/coe_flow.sdc``, and ``signoff run
signoff/coe_1200.toml --only lock,design,sdc`` passed on it in the working tree (design 14 of 14,
sdc 23 of 23). The sdc check's note that the main mode does not list the flow's constraints stands
as before, since the modes read the bin's ``coe_func.sdc`` and ``coe_shift.sdc``. No layout,
constraint or script of the flow changed.

Not run
-------

DRC outside the sampled windows, LVS with device extraction, an antenna check (the kit has no
antenna rules) and test pattern generation, as for the earlier releases. A write to ``ERRCNT``
across a change of ``hresetn`` is not in the bench.
