The base for metal-only changes: layout runs
============================================

The base is the 1.2 GHz bin laid out again with spare cells (``make spare``, into
``build/spare/``): the bin's RTL, constraints and settings, with ``spare/config.mk`` on top. Every
run started from synthesis and ran the bin's stages at eight threads, about seven minutes to the
routed layout. Slack at sign-off is ``signoff run signoff/coe_spare.toml --only
slack,electrical``. The spare plan is section Spare cells of the plan.

Routing room
------------

The bin's global routing ends with 116 gcell edges one track over the adjusted capacity. The
congestion picture (``make congestion-picture`` on the bin, ``runs/coe_1200_congestion.png``)
puts 100 of them over the north-east partial-sum macro (``u_psum/word[15]``, x 150.7 to 159.1 um)
and 9 over the south-east one, all horizontal and on M6:

::

  tile x 150-160 y 130-140 um: 43 edges, 43 tracks over, 43 horizontal, 0 vertical
  tile x 150-160 y 120-130 um: 41 edges, 41 tracks over, 41 horizontal, 0 vertical
  tile x 150-160 y 110-120 um: 13 edges, 13 tracks over, 13 horizontal, 0 vertical

Over a macro M2 and M4 are blocked, so M6 is the only horizontal layer, and the pad of each
supply stack closes a track in every gcell of a stack column, which leaves 5 tracks to the edge
after the 15% reserve. A query of the first base's global-routed database counted 484 nets with
pins on both sides of ``word[15]`` within its rows, against 377 for ``word[13]``. The pin channel
west of ``word[15]`` held 1,144 cells, of which 399 were lane 12's, 184 the builder's and 173 the
tracker's, and hardly any of lanes 14 and 15, whose macros face it. Those cells talked to the east
band across the end macro.

Four attempts were made at global routing, on the first base's spares:

============================================  ========  =================================
Attempt                                       Overflow  Result
============================================  ========  =================================
none (base layout 1, 63 clusters)             74        first pass 211
a1: no reserve on M5 to M7 over the macros    1,911     region cuts over the cells took
beyond their pin bands, 15% cut by region                 far more than 15%; dropped
over the cells
a2: soft blockage over the pin channel west   44        channel 1,144 cells to 117; kept
of each east-end macro
a3: soft blockage over every pin channel of   110       the tracker's logic moved west and
both rows                                                 overflowed over the step-state
                                                          macros
a4: soft blockage over the two east channels  58        worst slack at global routing
of each row                                               -34.9 ps
============================================  ========  =================================

Attempt a1 set the layer cut of M5 to M7 to 0 and cut 15% back in 49 regions over the cells. The
router's reports printed the old capacities with over 5,000 tracks over, mostly over the other
macros, so the region cuts did not act as a plain share. Attempt a2 is kept in
``spare/channels.tcl``. The base with the final spare plan (77 clusters, layout 3) ends with 99
edges over, 74 over ``word[15]`` and 18 over ``word[7]`` (``runs/coe_spare_congestion.png``), so
the item stays in the pending list with the best figure of 44 (layout 2) and the base's own of 99.
Detailed routing leaves no violation on any layout, and the nearest overflowed edge of layout 3
lies 8.0 um from a cluster's centre (a query of the congestion report against the routed DEF).

Setup at the receive slot gate
------------------------------

Layout 1 missed setup at sign-off by 4.0 ps on one end, the enable of the receive intake's slot
gate, which is also the bin's worst end (+15.9 ps):

::

  setup/func/SS: -0.003969 ns (at least 0), rx_tvalid to u_rx_intake/u_gate_slot_0.u_cell/ENA;
  1 of 39838 endpoints miss, by 0.003969 ns in all

The flow read +9.8 ps on the same path after the hold trim. The port budget counts from the
register nearest the mean clock arrival, which the flow chose on the tree before routing, while
sign-off chooses it on the extracted routed tree. Layout 2 added a setup repair on the routed
design aimed at 20 ps, which gained nothing there (the flow read +11.9 ps, sign-off -4.4 ps).
Layout 3 reads the constraints again on the routed tree before that repair (``spare/post_route.tcl``),
and the flow then read -0.6 ps worst, with 31 ends under the repair's aim of 10 ps. The repair
resized 64 cells, and sign-off read
+12.1 ps setup and +3.3 ps hold at FF. Reading the constraints without the tree flag first gave
-314.6 ps, because the budgets then fell back to the ideal clock; that run was stopped before
detailed routing.

Spare plan
----------

Layout 1 had 63 clusters (1,008 cells). The plan's review (design review rows R5-01 to R5-09)
found that the middle lanes had two clusters within 25 um, the channels at x 84 and 114 um one,
four clusters lay in the soft blockages and seven had twins. Layout 3 has 77 clusters (1,232
cells) with the lane band and the channels at the 16 um pitch, and the spare check gave:

::

  reach of 18487 registers (64 clock gates aside) to 77 cluster centres: median 6.21 um,
  p95 10.13 um (limit 18), largest 17.19 um (limit 25) at u_tracker/rd_data\[493\]$_DFF_P_
  check_spares: PASS 77 of 77 clusters, 1232 spares (TIELOx1 77, NAND2x1 154, NOR2x1 154, ...)

============================  ============  ============  ============
Figure                        Layout 1      Layout 2      Layout 3
============================  ============  ============  ============
Clusters, spare cells         63, 1,008     63, 1,008     77, 1,232
Reach, p95 / largest          16.5 / 22.5   16.6 / 22.2   10.1 / 17.2
Global routing overflow       74            44            99
Setup / hold at sign-off      -4.0 / +5.2   -4.4 / +5.2   +12.1 / +3.3
Router violations             0             0             0
============================  ============  ============  ============

Not run on layouts 1 and 2: the whole sign-off command and the own checks other than the spare
check.

Base sign-off 1
---------------

``signoff run signoff/coe_spare.toml --record`` on layout 3 in the working tree at commit
``15a985b`` ended with ``SIGNOFF PASS coe_spare: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and wrote 22 figures into ``runs/signoff.csv``:

::

  setup/func/SS: 0.012109 ns, rx_tvalid to u_rx_intake/u_gate_slot_0.u_cell/ENA
  ir drop/VDD 1.3337 % (at most 2), 9.34 mV at u_tracker/u_config.u_macro
  frozen ports, pins, pin_order, outline, layer/M9: 0 changes
  rtl registers 18494 of 18494 registers' next states proved equal to the RTL

The sign-off command's equivalence and rtl checks proved the routed netlist, spares included,
against the synthesized netlist and the bin's RTL with no entry for the spares: their outputs
drive nothing, so no output or register depends on them. The spares draw 1.34 uW of leakage in
the workload at TT (sum of ``spare_*`` in the sign-off's power by instance).

The base's own checks (``make spare-checks``) then passed on 19 of 21 steps. Two failed and were
mended in the checks, not in the layout:

- idle-power: ``over 1% of nets lack parasitics in workload and idle``, 1.41%. Of the 1,384
  drivers without parasitics, 1,155 were the spares' open outputs. The check now leaves out open
  outputs (1,184 with the adders' unused carries), which have no wire, and reads 0.20% and
  ``idle_power_ratio: PASS 2.97% (idle 1.680 mW, workload 56.603 mW)``.
- floorplan-check: ``scan_cells: FAIL 18487 scan flops, 64 clock gates, 154 other flops``, the
  spare flip-flops. The check now counts them apart and passes 14 of 14.

Both steps and the idle-power bad case passed when run again on the same layout. The spare check
passed with its two bad cases, and the routed check in both modes with its bad cases, accepting
the 154 unclocked pins of the spare flip-flops.
