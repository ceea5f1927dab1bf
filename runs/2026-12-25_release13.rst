Release 1.3: sign-off from a clean checkout
===========================================

Release 1.3 is commit ``4ee5368``. It holds four layouts: layout 9 (release 1.0), ECO 1 on it
(release 1.1), the 1.2 GHz bin (release 1.2) and the base for metal-only changes, the bin laid out
again with 1,232 spare cells (base layout 3 of ``runs/2026-12-25_spare_base.rst``). The run named
release 1.3 sign-off built and judged all four layouts from a clean clone with an empty HOME.

Release 1.3 sign-off
--------------------

The run used a clean clone of commit ``4ee5368``, with HOME an empty folder and ``build/`` a new
empty folder. ``make signoff`` built layout 9 from the sources and judged it with the sign-off
command and the own checks, made ECO 1 on it, laid out the bin, and then laid out the base and
judged it with ``signoff/coe_spare.toml``. It ended with exit 0 after 12,316 s (205
min), on eight threads for the flows::

  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS coe_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  make signoff: release 1.0 layout exit 0, ECO 1 layout exit 0, 1.2 GHz bin exit 0, base exit 0

- Lock is not applicable in a clone, which has no lock to compare. It passes in the working tree.
- Record passed 24 of 24 figures on each layout, within 2% of those in ``runs/signoff.csv``.
- The routed DEFs equal those of the working tree: layout 9 sha256 ``4bedec6f...``, the ECO
  ``ea4301c7...``, the bin ``b3765d9d...`` and the base ``940ae4d6...``.
- On the bin and the base, frozen passed its five items against the ECO's routed layout: ports,
  pins, pin order, outline and the M9 straps.

A first start of this run, on commit ``0e6463a``, was stopped after three minutes, when two own
checks of the base failed in the working tree (the base's run record, section Base sign-off 1).

The bin's hold-trim file, its settings and its common constraints lost their opening summaries
before this release (commit ``add21a8``, comment lines only). ``make bin`` in a clean clone of the
committed state with those edits gave the bin's routed DEF ``b3765d9d...`` again, and this run gave
it once more.

Views
-----

These ran in the same clone, after ``make signoff``:

==============================================  ====  ==========================================
Command                                         Time  Result
==============================================  ====  ==========================================
``make views check-views check-timing-model``   40 s  ``check_views: PASS 19 checks``,
                                                      ``check_timing_model: PASS``, largest
                                                      difference 6.4 ps
the same with ``BUILD=build/eco``               37 s  the same, largest difference 6.4 ps
``make bin-check-views``                        40 s  ``check_views: PASS 20 checks`` with
                                                      ``check lef-same: PASS``,
                                                      ``check_timing_model: PASS`` at 833 ps,
                                                      largest difference 7.2 ps
``make bin-abstract-bad``                       13 s  fails as it must: ``check lef-same: FAIL
                                                      pin hresp: shapes differ``
``make spare-check-views``                      41 s  ``check_views: PASS 20 checks`` with
                                                      ``check lef-same: PASS equal to
                                                      build/eco/views/coe.lef``,
                                                      ``check_timing_model: PASS`` at 833 ps,
                                                      largest difference 6.9 ps
==============================================  ====  ==========================================

Each largest difference is on a late output arc of the ``tx_`` group, against the limit of 8.3 ps
derived in the integration notes.

Own checks
----------

Every step passed on each layout (``build/checks``, ``build/checks-eco``, ``build/checks-1200``
and ``build/checks-spare`` of the clone)::

  layout 9 (14 steps)    routed-func, routed-shift, routed-bad-cases, slvt-share,
                         slvt-share-bad-case, clock-slew, idle-power, idle-power-bad-case,
                         equivalence, equivalence-bad-case, scan-shift, scan-shift-bad-case,
                         four-state, four-state-bad-case
  ECO 1 (16 steps)       the same, and idle-gates and idle-gates-bad-case
  the bin (19 steps)     those of ECO 1, floorplan-check, builder-compare and
                         builder-compare-bad-case
  the base (21 steps)    those of the bin, spares and spares-bad-cases

The base's results, equal to those of base sign-off 1 and its own checks in the working tree:

- Spares: 77 of 77 clusters, 1,232 spare cells of the planned kinds and counts, every input on a
  tie cell and every output open; reach 6.21 um at the median, 10.13 um at the 95th percentile
  and 17.19 um at most.
- SLVT: 12,611 of 94,388 logic cells (13.36%), the 1,232 spares counted apart.
- Clock slew at the tree pins: 54.3 ps at SS, 48.4 ps at TT and 46.6 ps at FF in both modes.
- Idle power: 1.680 mW against 56.603 mW of workload at the bin's period, a ratio of 2.97%.
- Equivalence: the routed netlist, spares included, proved equivalent to the bin's RTL with
  ``scan_en`` held at 0; the sign-off command's equiv and rtl checks needed no entry for the
  spares.
- Floorplan and scan check: 14 of 14 passed, the 154 spare flip-flops counted apart.

Figures
-------

=====================================  =========================  =========================
Figure                                 The bin                    The base
=====================================  =========================  =========================
Period of ``core_clk``                 833 ps                     833 ps
Setup, func SS                         +15.9 ps                   +12.1 ps
Hold, FF, both modes                   +6.5 ps                    +3.3 ps
Power, workload at TT                  205.8 mW                   205.3 mW
Static drop, VDD / VSS                 1.41% / 1.30%              1.33% / 1.30%
Cell area, routed wire                 13,646.5 um2, 648,549 um   13,865.2 um2, 648,873 um
Logic cells routed, spares             93,568, none               94,388, 1,232
Global routing, edges over             116                        99
=====================================  =========================  =========================

The figures of layout 9, the ECO and the bin equal those of release 1.2 second sign-off, and the
base's those of base sign-off 1, by the record check. ``runs/paths/spare.rst`` keeps the base's
worst setup and hold path of each path group, from base sign-off 1.

CI
--

``.ci/run`` ran in a clean clone of ``0e6463a``, the commit of base sign-off 1's record, and again
in one of ``20ba5d0``, which adds to the release only the base's hold report target and a comment,
each with an empty HOME and beside this run. They gave ``ci: 38 passed, 0 failed`` in 1,410 s and 1,215 s. The base takes the bin's place
in CI: its flow through detailed routing, its early sign-off, the equivalence of its routed netlist
with the bin's RTL and the spare check with its two bad cases. The bin keeps its bench and the
builder comparison.

Not run
-------

As for the earlier releases, none of these ran: DRC outside the sampled windows, LVS with device
extraction, an antenna check (the kit has no antenna rules) and test pattern generation. No change
was made from the base's spares, so the route of a metal-only change is not yet tried.
