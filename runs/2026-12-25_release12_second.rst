Release 1.2: second sign-off from a clean checkout
==================================================

Release 1.2 is commit ``3149884``. It holds three layouts: layout 9 (release 1.0), ECO 1 on it
(release 1.1) and the 1.2 GHz bin with the hold trim at the end of its detailed routing (run 7 and
bin sign-off 2 of ``runs/2026-12-25_bin1200.rst``). The first sign-off of release 1.2, at commit
``963310a`` (``runs/2026-12-25_release12.rst``), judged the bin before the trim, and this run
replaces it. The run named release 1.2 second sign-off built and judged all three layouts from a
clean clone with an empty HOME.

Release 1.2 second sign-off
---------------------------

The run used a clean clone of commit ``3149884``, with HOME an empty folder and ``build/`` a new
empty folder. ``make signoff`` built layout 9 from the sources and judged it with the sign-off
command (``signoff/coe.toml``) and the own checks. It then made ECO 1 on that layout and judged it
with ``signoff/coe_eco.toml``, and laid out the bin and judged it with ``signoff/coe_1200.toml``.
It ended with exit 0 after 8,979 s (150 min), on eight threads for the flows::

  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  make signoff: release 1.0 layout exit 0, ECO 1 layout exit 0, 1.2 GHz bin exit 0

- Lock is not applicable in a clone, which has no lock to compare. It passes in the working tree.
- Record passed 24 of 24 figures on each layout, within 2% of those in ``runs/signoff.csv``.
- The routed DEFs equal those of the working tree: layout 9 sha256 ``4bedec6f...``, the ECO
  ``ea4301c7...``, and the bin ``b3765d9d...``, the layout of bin sign-off 2.
- On the bin, frozen passed its five items against the ECO's routed layout: ports, pins, pin
  order, outline and the M9 straps.
- On each layout most of the sign-off command's time went into the sdc check (2,282 s on the
  bin).

Views
-----

These ran in the same clone, after ``make signoff``:

==============================================  ====  ==========================================
Command                                         Time  Result
==============================================  ====  ==========================================
``make views check-views check-timing-model``   39 s  ``check_views: PASS 19 checks``,
                                                      ``check_timing_model: PASS``, largest
                                                      difference 6.4 ps
the same with ``BUILD=build/eco``               38 s  the same, largest difference 6.4 ps
``make bin-check-views``                        40 s  ``check_views: PASS 20 checks`` with
                                                      ``check lef-same: PASS equal to
                                                      build/eco/views/coe.lef``,
                                                      ``check_timing_model: PASS`` at 833 ps,
                                                      largest difference 7.2 ps
``make bin-abstract-bad``                       13 s  fails as it must: ``check lef-same: FAIL
                                                      pin hresp: shapes differ``
==============================================  ====  ==========================================

Each largest difference is on a late output arc of the ``tx_`` group. It falls at SS for the 1.1
layouts and at FF for the bin, against the limit of 8.3 ps derived in the integration notes. Each
timing model was written in a session of its own, with one corner's libraries loaded.

Own checks
----------

Every step passed on each layout (``build/checks``, ``build/checks-eco`` and
``build/checks-1200`` of the clone)::

  layout 9 (14 steps)    routed-func, routed-shift, routed-bad-cases, slvt-share,
                         slvt-share-bad-case, clock-slew, idle-power, idle-power-bad-case,
                         equivalence, equivalence-bad-case, scan-shift, scan-shift-bad-case,
                         four-state, four-state-bad-case
  ECO 1 (16 steps)       the same, and idle-gates and idle-gates-bad-case
  the bin (19 steps)     those of ECO 1, floorplan-check, builder-compare and
                         builder-compare-bad-case

The bin's results:

- SLVT: 13,201 of 93,568 logic cells (14.11%).
- Clock slew at the tree pins: 51.3 ps at SS, 42.1 ps at TT and 40.3 ps at FF in both modes.
- Idle power: 1.683 mW against 57.373 mW of workload at the bin's period, a ratio of 2.93%.
- Equivalence: the routed netlist, with the trim's moved branches and copied gates, proved
  equivalent to the bin's RTL with ``scan_en`` held at 0.
- Scan: 36 chains of 18,487 flops shift.
- Floorplan and scan check: 14 of 14 passed.

Figures
-------

=====================================  =========================  =========================
Figure                                 Release 1.1 (ECO)          The bin
=====================================  =========================  =========================
Period of ``core_clk``                 909 ps                     833 ps
Setup, func SS                         +25.3 ps                   +15.9 ps
Hold, FF, both modes                   +3.3 ps                    +6.5 ps
Power, workload at TT                  196.2 mW                   205.8 mW
Static drop, VDD / VSS                 1.29% / 1.26%              1.41% / 1.30%
Cell area, routed wire                 13,669.4 um2, 652,187 um   13,646.5 um2, 648,549 um
Logic cells routed                     92,510                     93,568
Synthesized cells (sign-off count)     65,821                     65,779
Coverage, lines and branches           98.9% and 98.1%            98.9% and 98.3%
Mutants                                28 of 30, 18 of 20         28 of 30, 18 of 20
Bench, beats per 1,000 cycles          1,000 (400 interleaved)    1,000 (400 interleaved)
Last contribution to first beat        9 cycles                   9 cycles
=====================================  =========================  =========================

The figures of layout 9 and the ECO equal those of release 1.1 sign-off. The bin's figures equal
those of bin sign-off 2 in the working tree. Its coverage and mutant figures come from this run's
coverage and mutants checks.

Worst paths
-----------

``runs/paths/bin1200.rst`` holds, for the bin, the worst setup and hold path of each path group in
each mode at SS and FF. ``scripts/worst_paths.py`` generated it from this run's timing reports. The
same script on this run's reports of layout 9 and the ECO gives tables equal, row for row, to
``runs/paths/release11_coe.rst`` and ``runs/paths/release11_coe_eco.rst``.

On the bin the tightest setup end is the enable of ``u_rx_intake/u_gate_slot_0`` from
``rx_tvalid``, at +15.9 ps at SS. The tightest hold end is ``u_tracker/lane[5].a[7]``, at +6.5 ps
at FF. Against the first sign-off's tables three rows changed. That setup end lost 0.1 ps. The
worst ``core_clk`` setup path at FF in func lost 0.2 ps, and its reference arrival moved by
0.1 ps. The ``wr_valid`` row in shift at FF shows the same 0.1 ps move of reference arrival.

CI
--

``.ci/run`` ran in another clean clone of ``3149884``, with an empty HOME, beside this run's
sign-off of layout 9. It gave ``ci: 36 passed, 0 failed`` in 1,415 s. The steps included the bin's
bench, its flow through detailed routing (the hold trim among it), early sign-off, equivalence and
builder comparison.

Not run
-------

As for the earlier releases, none of these ran: DRC outside the sampled windows, LVS with device
extraction, an antenna check (the kit has no antenna rules) and test pattern generation. A write to
``ERRCNT`` across a change of ``hresetn`` is not in the bench.
