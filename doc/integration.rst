Orsayn-COE integration notes
============================

``coe`` is the collective offload engine of the DPU, hardened as one block of
211.410 x 140.940 um in ASAP7 with 20 SRAM macros. The DPU carries two
instances, one for each 400G port. Each has its own register window, clocks,
resets and scan chains, and both are built from the same views. What the
block does at its ports and registers is given in the interface
specification (Orsayn-COE interface), and how it is built in the design plan
(Orsayn-COE design plan).

These notes describe release 1.4 and its four layouts. Its RTL gives the
completion queue a tenth entry, and every layout was laid out again from the
sources on the frozen die. Layout 10 carries the 1.0 function and replaces
layout 9. ECO 1, made again on the routed database of layout 10, carries the
1.1 function: a write to ``ERRCNT1`` to ``ERRCNT5`` clears that counter, and
``ID`` reads 0x434F4502 (interface specification, section Engine registers).
The ECO adds 109 cells, touches 217 nets and moves or removes no cell (release
1.4 sign-off), so the outline, pins, macros, power grid, clock tree and scan
chains of layout 10 below hold for both. The 1.2 GHz bin is the 1.1 function
with ``core_clk`` at 833 ps, laid out again on the same die and pins (section
The 1.2 GHz bin), and the base for metal-only changes is the bin laid out
again with spare cells (section The base for metal-only changes). Each figure
below names the run that made it, by its name in the table of runs (Runs),
where what was not run is also listed. The README names each release's commit
and sign-off run.

Instances
---------

The two instances differ only in the ties that the chip makes outside them.

=====================================  ===================================================  ==============
Port                                   Connection                                           Per instance
=====================================  ===================================================  ==============
``hbase[15:0]``                        constant, the window base, ``haddr[31:16]``          different
``scan_in[35:0]``, ``scan_out[35:0]``  the chip's scan network, or ``scan_in`` tied 0 and   as the chip's
                                       ``scan_out`` left open                               test plan
``scan_en``, ``test_mode``             the chip's test controls, 0 in functional operation  same
``hprot``, ``hmastlock``,              connected as usual, ignored by the block             same
``htrans[0]``, ``rx_tlast``,
``lc_tlast``
=====================================  ===================================================  ==============

Each instance answers a 64 KiB window at ``hbase`` x 0x10000 and compares the
full ``haddr[31:16]`` with ``hbase``, so the fabric must pass all 32 address
bits. The two ``hbase`` values must differ, because neither instance can see
the other's window (Orsayn-COE design review, MAP-02). ``hbase`` is read in
the ``hclk`` domain only and must not change while the fabric can select the
block. Sign-off takes it as a static input and times it at 800 ps on
``hclk``. Its pins lie on the north edge between 36.6 and 41.1 um, so the
tie cells belong near the north-west corner.

Some outputs are constant and may be left open: ``tx_tlast`` (1),
``tx_tuser[63:40]``, ``wr_desc[15:10]``, and ``cpl_data`` bits 7:2, 55:51 and
127:57 (0).

Hand-off views
--------------

``make views`` builds the views from the routed database of layout 10 into
``build/coe/views/``, which is never committed.

==================  =============================================  ==============================================
View                Contents                                       Use
==================  =============================================  ==============================================
GDS                 the layout with its fill and decap cells,      chip assembly, DRC and LVS
                    merged with the cells' layouts
LEF                 abstract: outline, pins, obstructions, the     chip floorplan and routing
                    M9 supply pins
Liberty, SS         0.63 V, 100 C, with the long-life grade's      chip setup timing
                    derates in its arcs
Liberty, TT and FF  0.7 V, 25 C and 0.77 V, 0 C                    power at TT, hold at FF
Netlist             routed netlist without supply pins, and a      timing and simulation, and LVS or
                    copy with them                                 power-aware checks
SPEF                extracted parasitics at SS, TT and FF, the     timing the block flat from its netlist
                    sign-off extraction corners
SDC                 one standalone file per mode (``func``,        timing the block alone, and the port
                    ``shift``), sourcing no other file             budgets that it was closed against
==================  =============================================  ==============================================

The three Liberty views carry each clock's insertion delay from its pin to
the registers (section Clocks). Their arcs through the macros rest on the
macros' typical-only Liberty (0.7 V, 25 C), so every figure of the block's
Liberty views is an estimate, at SS and FF too. Sign-off used one set of RC
rules for the slow and the fast corner, so the SS and FF SPEF of a layout are
the same (release 1.4 second sign-off).

The macros are the kit's placeholder memories, which have no layout. The GDS
holds them as empty cells, and sign-off DRC and LVS took them as their LEF
pins (release 1.4 second sign-off).

The views of ECO 1's layout, which carry the 1.1 function, come from its
routed database with ``make views BUILD=build/eco`` into ``build/eco/views/``,
and those of layout 10 with ``make views`` into ``build/coe/views/``. The file
names are the same, and so are those of the bin and the base (sections The
1.2 GHz bin and The base for metal-only changes).

==================  ===============================================
View                File in ``build/coe/views/`` or ``build/eco/views/``
==================  ===============================================
GDS                 ``coe.gds``
LEF                 ``coe.lef``
Liberty             ``coe_SS.lib``, ``coe_TT.lib``, ``coe_FF.lib``
Netlist             ``coe.v``, ``coe_pg.v`` (with supply pins)
SPEF                ``coe_SS.spef``, ``coe_TT.spef``, ``coe_FF.spef``
SDC                 ``coe_func.sdc``, ``coe_shift.sdc``
==================  ===============================================

Timing models against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-timing-model`` holds the SS and FF Liberty views to flat timing of the routed
netlist with the SPEF of the same corner under the standalone ``func`` constraints. Each side is
timed in a session of its own. The model side times a top that holds one instance of the model.
Both sides read the same constraints without their port delays, whose reference pins lie inside
the block, and give every port a delay of 0 on its own clock. Each required time and arrival
then counts from the clock edge at the clock pin, as the model does. The model side is read
without derates, because the model carries them. For every port the check compares the setup
and hold required times of an input and the latest and earliest arrival of an output. It fails
on a difference beyond the limits below, on a port that only one side times, and on any view
that it cannot read. ``make timing-model-bad`` runs it on a fast model whose ``rx_`` hold
constraints are 20 ps later and on the slow model in place of the fast one, and it must fail
on both.

The limit is the sum of what differs between the two sides. Only the late output arcs carry a
known bias, and it errs late.

==========================================================  =====  =====  =======  =======
Cause of a difference                                       Input  Input  Output   Output
                                                            SS     FF     SS       FF
                                                            (ps)   (ps)   (ps)     (ps)
==========================================================  =====  =====  =======  =======
Interpolation in the model's tables at the port's slew and  0.5    0.5    0.5      0.5
the 10 fF load (second differences of the tables near
those points are at most 0.35 ps)
Driver of a port net, which sees the lumped net in the      6.0    5.8
model and its RC flat (``rx_tuser[21]``, 12.6 fF over 77
um on the 1.0 layout of release 1.4: 24.1 against 18.1 ps
at SS, 14.5 against 8.7 ps at FF, ``make port-net-delay``)
Driver of the clock pin, the same effect (``core_clk``,     0.3    0.3    0.3      0.3
3.3 fF)
Output pin net, lumped in the model and RC flat, at 10 fF                 1.0      1.0
(largest difference with the derates removed on both
sides)
Late output arcs derated by 1.134 on their nets too, where                6.5      6.5
flat timing takes 1.05 (8% of up to 80 ps of wire delay
on the clock and data path to an output pin)
Setup, hold and early output arcs, whose derates are        0      0      0        0
exact, and common path pessimism, which port paths from
the clock pin do not have
**Limit**                                                   6.8    6.6    8.3      8.3
==========================================================  =====  =====  =======  =======

The worst difference of each group is given below for inputs and outputs. A positive
difference is a later required time or arrival in the model. The models were written by the
model script with derated clock-to-output arcs from the routed database of ECO 1's layout of
release 1.4 (views of release 1.4). On the 1.0 layout the largest difference was 7.3 ps, on the
bin 7.0 ps and on the base 6.3 ps, each on a late ``tx_`` output.

============  ======  ==============  ========  ========  ==========  ================
Ports         Corner  Quantity        Model     Flat      Difference  Worst port
                                      (ps)      (ps)      (ps)
============  ======  ==============  ========  ========  ==========  ================
``rx_``       SS      hold            258.9     264.9     -6.0        ``rx_tuser[21]``
``rx_``       SS      late output     709.7     704.9     +4.8        ``rx_tready``
``rx_``       FF      hold            168.2     172.6     -4.4        ``rx_tuser[21]``
``rx_``       FF      late output     414.9     410.6     +4.3        ``rx_tready``
``lc_``       SS      hold            258.3     262.9     -4.7        ``lc_tuser[0]``
``lc_``       SS      late output     682.0     677.9     +4.1        ``lc_tready``
``lc_``       FF      hold            165.2     168.8     -3.6        ``lc_tuser[0]``
``lc_``       FF      late output     398.9     395.0     +3.9        ``lc_tready``
``wr_``       SS      setup           795.8     795.4     +0.4        ``wr_ready``
``wr_``       SS      late output     657.1     652.2     +4.9        ``wr_desc[51]``
``wr_``       FF      setup           839.7     839.5     +0.2        ``wr_ready``
``wr_``       FF      late output     377.9     373.2     +4.7        ``wr_desc[51]``
``tx_``       SS      hold            282.8     283.8     -0.9        ``tx_tready``
``tx_``       SS      late output     693.8     686.4     +7.3        ``tx_tdata[304]``
``tx_``       FF      hold            179.1     179.7     -0.6        ``tx_tready``
``tx_``       FF      late output     417.2     410.3     +6.9        ``tx_tdata[302]``
``cpl_``      SS      hold            291.7     292.5     -0.8        ``cpl_ready``
``cpl_``      SS      late output     721.8     717.7     +4.1        ``cpl_valid``
``cpl_``      FF      hold            178.2     178.7     -0.5        ``cpl_ready``
``cpl_``      FF      late output     422.7     418.9     +3.8        ``cpl_valid``
AHB-Lite      SS      hold            99.3      99.8      -0.5        ``hresetn``
AHB-Lite      SS      late output     354.5     353.2     +1.3        ``hresp``
AHB-Lite      FF      hold            69.5      69.8      -0.3        ``hresetn``
AHB-Lite      FF      late output     203.2     201.9     +1.2        ``hreadyout``
``hbase``     SS      hold            20.9      21.5      -0.6        ``hbase[8]``
``hbase``     FF      hold            24.3      24.6      -0.3        ``hbase[8]``
scan ports    SS      hold            269.0     271.1     -2.2        ``scan_in[25]``
scan ports    SS      late output     678.5     672.2     +6.3        ``scan_out[25]``
scan ports    FF      hold            171.1     172.7     -1.6        ``scan_in[25]``
scan ports    FF      late output     397.5     391.8     +5.8        ``scan_out[25]``
============  ======  ==============  ========  ========  ==========  ================

``scan_en`` and ``test_mode`` are constant in ``func``, so neither side times them.
``core_rst_n`` has no port delay in ``func``, only the bound of 909 ps to its synchronizer, which
the model turns into a setup arc on ``core_clk``, so it is not compared. The ``shift`` mode and
the TT model are not compared either.

The models of release 1.0 carried the derates in their setup and hold arcs but not in their
clock-to-output arcs. Against flat timing they were early on the latest output arrival by up to
84.4 ps at SS (``wr_valid``) and late on the earliest by up to 30.9 ps (``tx_tdata[150]``), and
the check fails on them. The model script now scales those arcs by the grade's cell derates,
1.134 for the late arcs and 0.95 for the early ones. A clock-to-output path through a macro would
take 1.134 in place of the macros' 1.247, but no output has one, since every late output
difference is positive.

Pins
----

Positions are those of the routed layout 10 (release 1.4 second sign-off) with the
block in R0, measured from the lower-left corner of the die. Pins of one edge
alternate between its two layers in the order below. The south edge has no
pins.

=====  ==============  ========================================================  ======
Edge   Span (um)       Ports, in order                                           Layers
=====  ==============  ========================================================  ======
West   1.0 to 62.4     ``rx_tdata`` and ``lc_tdata`` of lanes 0 to 7, bit by     M4, M6
                       bit, so ``rx_tdata`` is on M4 and ``lc_tdata`` on M6
West   62.5 to 70.4    ``rx_tvalid``, ``rx_tready``, ``rx_tlast``, ``rx_tuser``  M4, M6
West   70.5 to 78.5    ``lc_tvalid``, ``lc_tready``, ``lc_tlast``, ``lc_tuser``  M4, M6
West   78.6 to 139.9   ``rx_tdata`` and ``lc_tdata`` of lanes 8 to 15            M4, M6
East   1.0 to 43.3     ``tx_tdata`` of lanes 0 to 7                              M4, M6
East   43.5 to 64.8    ``wr_valid``, ``wr_ready``, ``wr_desc``                   M4, M6
East   65.0 to 75.9    ``tx_tvalid``, ``tx_tready``, ``tx_tlast``, ``tx_tuser``  M4, M6
East   76.1 to 97.5    ``cpl_valid``, ``cpl_ready``, ``cpl_data``                M4, M6
East   97.7 to 139.9   ``tx_tdata`` of lanes 8 to 15                             M4, M6
North  2.1 to 41.1     ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,   M5, M7
                       ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
                       ``hmastlock``, ``hready``, ``hwdata``, ``hrdata``,
                       ``hreadyout``, ``hresp``, ``hbase``
North  42.1 to 42.6    ``scan_in[35]``, ``scan_out[35]``                         M5, M7
North  45.1 to 99.7    ``scan_in`` and ``scan_out`` of chains 0 to 16, in pairs  M5, M7
North  103.7 to 106.7  ``core_rst_n``, ``test_mode``, ``core_clk``, ``scan_en``  M5, M7
North  111.7 to 207.4  ``scan_in`` and ``scan_out`` of chains 17 to 34           M5, M7
=====  ==============  ========================================================  ======

The west edge holds 1,158 pins, the east 839 and the north 208. Lane ``l``
carries bits 32l to 32l+31 of each data bus. ``core_clk`` is on M7 at
105.680 um, ``hclk`` on M5 at 2.076 um, and ``core_rst_n``, ``test_mode`` and
``scan_en`` on M5. Every ``scan_in`` is on M5 and every ``scan_out`` on M7.

=====  ==========================
Layer  Pin shape (um)
=====  ==========================
M4     0.084 x 0.024
M5     0.024 x 0.084
M6     0.070 x 0.032
M7     0.032 x 0.070
=====  ==========================

An instance mirrored about its vertical axis (MY) has its receive side on the
east. A mirrored instance must be placed so that its pins stay on the chip's
routing tracks.

Clocks
------

============  ===========  ================  =========  ===========================================
Clock         Pin          ``func``          ``shift``  Serves
============  ===========  ================  =========  ===========================================
``core_clk``  north, M7    909 ps (1.1 GHz)  10 ns      the engine and its data ports
``hclk``      north, M5    2.0 ns (500 MHz)  10 ns      the register window, asynchronous to
                                                        ``core_clk``
============  ===========  ================  =========  ===========================================

The block was closed with 27 ps of setup and 8 ps of hold uncertainty on
every clock in both modes, and the jitter of the chip's clocks at the block's
pins must fit within them. Inside the block the clocks reach 65 root clock
gates, 60 on ``core_clk`` and 5 on ``hclk``, through 38 trunk nets on M6 and
M7 on layout 10 and on ECO 1's layout (release 1.4 second sign-off). The slowest
clock transition at any pin of the trees of layout 10 was 51.6 ps at SS,
45.0 ps at TT and 43.0 ps at FF (own check clock-slew, release 1.4 second sign-off).

The insertion delay runs from the clock pin to the clock pins of the registers and memories,
with propagated clocks and no derate, on the routed layout 10 and the parasitics of its sign-off
(``make clock-report``, clock report of release 1.4). ECO 1 keeps this tree. Both modes give the
same figures, since the trees are the same. Skew is the spread of the arrivals over all sinks of
the clock.

============  ======  ======  =====  =====  =====  ====
Clock         Corner  Sinks   Min    Max    Mean   Skew
                              (ps)   (ps)   (ps)   (ps)
============  ======  ======  =====  =====  =====  ====
``core_clk``  SS      18,411  341.0  376.1  357.1  35.1
``core_clk``  TT      18,411  255.1  282.8  266.8  27.7
``core_clk``  FF      18,411  205.4  229.2  215.5  23.8
``hclk``      SS      171     128.5  149.2  142.9  20.7
``hclk``      TT      171     95.5   111.1  106.3  15.6
``hclk``      FF      171     77.0   89.6   85.5   12.6
============  ======  ======  =====  =====  =====  ====

With the grade's derates at SS the mean insertion is 401.3 ps on ``core_clk`` and 160.9 ps on
``hclk``. The Liberty views carry the insertion delays of their own corner.

Port budgets count from the mean arrival of the clock at the block's
registers. The chip must therefore balance its clock to the block's
registers, and not to its clock pins, and the mean insertion delay above is
the offset between the two. Sign-off holds every port register within 5% of
the period of that mean (45.5 ps on ``core_clk`` and 100 ps on ``hclk`` in
``func``), and every one was within it on layout 10 in release 1.4 second sign-off (worst 18.5 ps on
``core_clk`` and 14.4 ps on ``hclk`` at SS).

Port budgets
------------

The input and output delays below are the time that the chip may take
outside the block, from the clock edge at the block's mean arrival to the pin
for an input, and from the pin to the chip's capturing edge for an output.
They apply to every port of an interface, ready signals included. Minimum
delays are 0. The time left inside the block is derived in the design plan
(section Sizes and margins).

=======================================  ============  ===================  ===========================
Ports                                    Clock         Delay outside,       Left inside the block
                                                       ``func`` (ps)        (ps)
=======================================  ============  ===================  ===========================
``rx_``                                  ``core_clk``  410                  472 to the first register
``lc_``                                  ``core_clk``  455                  427 to the first register
``wr_``, ``tx_``                         ``core_clk``  365                  517 from the queue register
``cpl_``                                 ``core_clk``  410                  472 from the queue register
AHB-Lite, ``hresetn``                    ``hclk``      1,000                973
``scan_en``, ``test_mode``, scan ports   ``core_clk``  363.6 (40%)
of chains 0 to 34
``hbase``, scan ports of chain 35        ``hclk``      800 (40%)
``core_rst_n``                           none          asynchronous, at
                                                       most 909 to the
                                                       synchronizer
=======================================  ============  ===================  ===========================

In ``shift`` every port has 4.0 ns each way at the 10 ns period, and
``core_rst_n`` is timed on ``core_clk`` with 4.0 ns and a hold check, because
the tester drives it in step with the clock.

The budgets assume of the chip:

* every input is driven by a ``BUFx4_ASAP7_75t_L`` or a stronger driver,
* every output carries at most 10 fF, its wire included,
* every net into the block's pins meets the grade's transitions (section
  Long-life grade),
* the clock edge from which the chip counts is the block's mean arrival.

A weaker driver or a heavier load needs the block to be timed again with the
chip's values. The port paths are the tightest of the block. On layout 10 (release 1.4 second
sign-off) the worst setup path at SS ran from ``cpl_ready`` to a completion-entry clock gate
(+26.8 ps), the worst output path at SS ended at ``tx_tdata[171]`` (+148.1 ps), and the closest
output hold at FF was at ``scan_out[22]`` (+47.3 ps against the zero minimum delay).

Resets
------

==============  ====================================  =====================  ==================================
Reset           Kind                                  Minimum length         First transfer after it
==============  ====================================  =====================  ==================================
``core_rst_n``  active low, asserted and deasserted   32 ``core_clk`` and 8  ``rx_tready`` and ``lc_tready``
                asynchronously, synchronized by two   ``hclk`` cycles        rise within four ``core_clk``
                stages inside                                                cycles, and the first beat is
                                                                             served normally
``hresetn``     active low, deasserted synchronously  8 ``hclk`` and 16      an address phase in the first
                to ``hclk`` as AHB-Lite requires      ``core_clk`` cycles    ``hclk`` cycle after it is served
==============  ====================================  =====================  ==================================

The lengths are those of the interface specification (section Resets). They
count cycles of both clocks, so both clocks must run while either reset is
asserted. The resets may be asserted alone or together and released in
either order. ``test_mode`` bypasses the core reset synchronizer, so it must
be 0 whenever ``core_rst_n`` is driven asynchronously. What each reset clears
is stated in the same section. Bench run resets applies each reset at its
minimum length alone and together, in mid-traffic and in every cycle of a
core-side register access, and passed in release 1.4 second sign-off on the RTL of
layout 10 and on that of the bin and the base.

Power
-----

======================================  ===========  =========================================================
Figure                                  Value        Run and conditions
======================================  ===========  =========================================================
Whole block, sustained workload         196.2 mW     release 1.4 second sign-off, power check on bench run workload,
                                                     ``func`` at TT, macros at their stated power (estimate)
Macros, stated                          84 mW        4 mW for each 1R1W macro and 6 mW for each single-port
                                                     macro, the specification's figures
Standard cells, sustained workload      50.659 mW    release 1.4 second sign-off, own check idle-power, routed
                                                     netlist simulated, TT
Standard cells, idle                    1.231 mW     the same run
Idle to workload ratio                  2.43%        the same run, against the specification's 15%
======================================  ===========  =========================================================

The figures are those of layout 10. On ECO 1's layout the sign-off command read 196.2 mW, and the
own check 50.606 mW at workload and 1.231 mW idle, also 2.43% (release 1.4 second sign-off).

The whole-block figure is the power with which sign-off judged the grid. Its
activity comes from a run without cell delays, so glitch power is left out,
and its macro share rests on stated figures, so it is an estimate. The
standard-cell figures come from the routed netlist's own simulation and
serve the idle ratio.

The supply pins are the block's M9 straps, which run north to south over the
whole core. The two nets alternate every 1.6 um. The chip's grid must join
every strap. The positions below are those of layout 10 (release 1.4 second
sign-off).

=====  =====  ======  ==========  ==========  ======================  ================
Net    Layer  Straps  Width (um)  Pitch (um)  x, first to last (um)   y (um)
=====  =====  ======  ==========  ==========  ======================  ================
VDD    M9     65      0.8         3.2         3.28 to 208.88          1.07 to 139.87
VSS    M9     66      0.8         3.2         1.68 to 210.48          1.04 to 139.90
=====  =====  ======  ==========  ==========  ======================  ================

The block routes signals on M1 to M7 and its power grid on M1 rails, M8 and M9. Each macro's M4
supply stripes reach the M9 straps through via stacks, which leave on M2 to M7 only their pads
(plan, section Power grid). No other supply wire of the block lies on M2 to M7, which the
floorplan check verifies.

The specification's static IR-drop limit of 2% per rail is shared between the
levels, since their drops add. The plan holds the block to 1% of the supply
from its M9 pins to any cell and leaves 1% to the chip's grid down to those
pins. Sign-off, with ideal supplies at the M9 pin shapes, read 1.29% on VDD
(9.01 mV) and 1.26% on VSS (8.81 mV) on layout 10, both at the progress
macro (``u_tracker/u_progress.u_macro``), at 0.7 V (release 1.4 second sign-off).
The block is therefore 0.29 points over its share, and the chip's grid must
hold its own drop to 0.71% unless the share is agreed again.
Sign-off takes each macro at the specification's power on top of its own
Liberty power, 8.1 mW for a partial-sum macro, so the figure is on the safe
side.

Scan and test
-------------

Scan is full. Every flip-flop is a scan flip-flop on one of 36 chains, and
the 65 root clock gates take ``scan_en`` as their test enable.

=======  ============  ===============================  ===================================
Chains   Clock         Flip-flops per chain             Ports
=======  ============  ===============================  ===================================
0 to 34  ``core_clk``  524 (2 chains) or 525 (33)       ``scan_in[34:0]``, ``scan_out[34:0]``
35       ``hclk``      171                              ``scan_in[35]``, ``scan_out[35]``
=======  ============  ===============================  ===================================

On layout 10 and ECO 1's layout the chains hold 18,544 flip-flops, and
chains 0 and 13 are the two of 524 (release 1.4 second sign-off). No chain mixes clocks, none
holds more than 600 flip-flops, and none ends on one of the five synchronizer
first stages. Each link is taken from the flip-flop's inverted output, so the
chains differ in polarity. At ``scan_out`` of chains 0 and 13 the shifted bits
come out true, and at every other chain they come out inverted (own check
scan-shift on both layouts, release 1.4 second sign-off). The order of the
flip-flops in each chain is written by the layout flow to its report
``scan_chains.txt`` and is not among the hand-off views.

==============  ============  ===========================================================
Port            ``func``      ``shift``
==============  ============  ===========================================================
``scan_en``     0             1, which opens every clock gate; a tree of 528 buffers
                              carries it to 18,609 scan-enable pins
``test_mode``   0             1, which bypasses the core reset synchronizer, so that
                              ``core_rst_n`` acts on the registers directly
clocks          as above      ``core_clk`` and ``hclk`` each at 10 ns, both pulsed
==============  ============  ===========================================================

In ``func`` both controls must come from registers or constants, since they
are timed at 40% of the core period. Sign-off times ``func`` and ``shift``
only, so capture has no mode of its own. The scan-shift check shifted a
random pattern through all 36 chains of the routed netlist of every layout
in release 1.4 second sign-off. No test patterns were generated.

Long-life grade
---------------

The part is qualified for ten years of continuous service, and every layout
is timed and judged with the long-life grade that a build-time script writes
from the installed kit into the constraints.

==============================================  ================================================
Item                                            Value
==============================================  ================================================
Late cell derate, setup                         1.134 (1.05 for OCV x 1.08 for aging)
Early cell derate                               0.95
Net derate, late and early                      1.05 and 0.95
Typical-only macros, late and early             1.247 (1.10 x 1.05 x 1.08) and 0.855
Maximum transition at SS, data                  110 ps
Maximum transition at SS, clock paths           60 ps
Clock nets from the clock pins to the root      M6 and M7 only, outside vias and pin access
gates' clock inputs
==============================================  ================================================

On layout 10 (release 1.4 second sign-off) the worst data transition at SS was 103.2 ps and the slowest
clock transition 51.6 ps. On it and on ECO 1's layout the layer check read 0.000 um of trunk wire
below M6, with 1,693.1 um on M6 and M7 and 6.6 um of pin access. The bin's and the base's figures
are given in their own sections.

When the chip times the block from its views, it must apply the grade as
follows.

* The SS Liberty view holds the grade's derates in its arcs, which the chip
  must not derate again. Views written before the timing-model check (release
  1.0 as handed over) lacked them on the clock-to-output arcs and must be
  written again with ``make views``. The chip's own cells and nets on every path to and
  from the block's ports take the late cell derate of 1.134 for setup, on top
  of OCV.
* Timed flat from the routed netlist and SPEF, the block takes every derate
  of the table, the macros' included.
* The transition limits hold at the block's pins, so every chip net into an
  input meets 110 ps at SS, and the nets into ``core_clk`` and ``hclk`` meet
  60 ps.
* The chip's clock nets from its clock source to ``core_clk`` and ``hclk`` are
  part of the trunk and stay on M6 and M7. The ``hclk`` pin is on M5, so the
  via down to it counts as pin access.

The 1.2 GHz bin
---------------

The bin is the 1.1 function with ``core_clk`` at 833 ps, laid out again from synthesis. It takes
the place of the 1.1 block without a change to the chip's floorplan. Its die, core, pins (shape,
layer, edge and order) and M9 supply straps are those of ECO 1's layout, and so of layout 10
(frozen check of release 1.4 second sign-off), and its LEF abstract is the same as ECO 1's, pin for
pin and obstruction for obstruction (view check lef-same, views of release 1.4). Every port
budget stays in nanoseconds, so the chip's delays outside the block are as in section Port
budgets, and every other figure of these notes holds for both bins unless the table below gives
it. ``core_rst_n`` is bounded by the bin's period (833 ps) to its synchronizer.

The bin has two timing changes in the work-request builder, applied after ECO 1's patch. The entry
under the write pointer of each queue takes every new entry, and the counts that the ready inputs
decide are chosen last. Neither changes the block's behaviour at its ports (design review, rows
R4-01 to R4-04).

=============================================  ======================  ======================
Figure                                         Layout 10, 909 ps       Bin, 833 ps
=============================================  ======================  ======================
``core_clk`` insertion at SS, min to max       341.0 to 376.1 ps       326.0 to 363.5 ps
``core_clk`` mean insertion, SS / TT / FF      357.1 / 266.8 / 215.5   344.0 / 257.3 / 207.8
``core_clk`` mean insertion at SS, grade       401.3 ps                386.6 ps
``core_clk`` skew, SS / TT / FF                35.1 / 27.7 / 23.8 ps   37.5 / 33.1 / 31.9 ps
``hclk`` mean insertion at SS, skew            142.9 ps, 20.7 ps       138.5 ps, 25.4 ps
Clock trunk nets on M6 and M7                  38                      223
Setup at SS with the grade, hold at FF         +26.8 ps, +3.6 ps       +22.9 ps, +0.4 ps
Power, workload at TT                          196.2 mW                204.8 mW
Standard cells, workload / idle at TT          50.659 / 1.231 mW       55.982 / 1.629 mW
Idle to workload ratio                         2.43%                   2.91%
Static drop, VDD / VSS                         1.29% / 1.26%           1.33% / 1.30%
SLVT share of logic cells                      7.61%                   10.34%
=============================================  ======================  ======================

The insertion figures come from the clock report of release 1.4 (``make clock-report`` on layout
10, whose tree ECO 1 keeps, and ``make bin-clock-report`` on the bin), without derates unless the
row says grade. All other figures come from release 1.4 second sign-off: the trunk nets from the layer
check of each layout, slack, power and drop from the sign-off command, and the standard-cell
figures and the SLVT share from the own checks, with the testbench run at each bin's own period.
On the bin the layer check read 0.000 um of trunk wire below M6 (1,735.6 um on M6 and M7,
22.7 um of pin access). Its transitions are given with the base's (section The base for
metal-only changes).

The timing models differ in every arc, because the bin's netlist, placement and tree are its own.
Each bin's models are held to flat timing of its own routed netlist by the timing-model check,
within the limits of section Timing models against flat timing. On the bin the largest
difference was 7.0 ps, on a late ``tx_`` output (views of release 1.4).

A chip that takes either bin must balance its clock to the mean arrival of the bin it holds, since
the bin's registers take ``core_clk`` about 13 ps earlier at SS than those of layout 10. The
Liberty views of each bin carry its own insertion delays, so a chip timed from the views sees the
difference without a change to its constraints. The chip's grid must hold its own drop to 0.67%
with the bin, against 0.71% with layout 10, to keep the specification's 2% per rail.

The bin's views come from its routed database with ``make bin-views`` into ``build/1200/views/``,
with the file names of section Hand-off views, and ``make bin-check-views`` runs the view check,
with the abstract held equal to ECO 1's, and the timing-model check at 833 ps.

The base for metal-only changes
-------------------------------

The base is the 1.2 GHz bin laid out again with spare cells, so that a later fix of the function
can be made in the metal and via layers alone. It is a drop-in for the 1.1 block as the bin is.
Its die, core, pins and M9 supply straps are those of ECO 1's layout (frozen check of release 1.4 second
sign-off), and its LEF abstract must equal ECO 1's (view check lef-same). Its function, period,
constraints and port budgets are the bin's, so section The 1.2 GHz bin holds for it except where
the table below differs.

The base holds 77 clusters of 16 spare cells, 1,232 cells (spare check, release 1.4 second sign-off),
named ``spare_NN_<cell>_<k>`` with the cluster's number NN. Each cluster has two NAND2, two NOR2,
an AOI21, an OAI21, an AOI22, an XOR2, an INVx1 and an INVx3, a BUFx2 and a BUFx4, two DFFHQNx1
flip-flops, a TIEHI spare and the TIELO that holds all other inputs of the cluster on net
``spare_NN_tie``. The clusters lie on a grid of 16 um in the west and east bands and in the lane
band between the macro rows, 24 um elsewhere, with at least two clusters down each macro pin
channel but the two east-end ones (section Spare cells of the plan). Every spare is fixed, on the
rows and on the supply rails like any cell, and joins no scan chain.

A metal-only change uses the spares as follows. The functional patch is written as gates from the
cluster mix, and each gate is mapped onto a spare of the nearest cluster with one of its kind
free. Each used input comes off the tie net and goes to its new net, and each used output is
wired to its loads. A used flip-flop takes its clock from a leaf net below the root gate of
the logic that it joins, never from a trunk net, whose wires stay on M6 and M7, and its added load
goes into the change's clock and hold figures. The change is made on the
routed base with incremental global routing and detailed routing of the touched nets, and is
signed off with a [frozen] table that keeps the base layers (placement and base_layers), as ECO 1
was with its own. A used flip-flop is not scanned. The script that maps a change onto the spares
comes with the first such change.

=============================================  ======================  ======================
Figure                                         Bin, 833 ps             Base, 833 ps
=============================================  ======================  ======================
Spare cells                                    none                    1,232 in 77 clusters
Logic cells, spares aside                      92,961                  93,874
SLVT share of logic cells                      10.34%                  7.24%
Setup at SS with the grade, hold at FF         +22.9 ps, +0.4 ps       +37.0 ps, +4.7 ps
Power, workload at TT                          204.8 mW                205.5 mW
Standard cells, workload / idle at TT          55.982 / 1.629 mW       56.927 / 1.660 mW
Idle to workload ratio                         2.91%                   2.92%
Static drop, VDD / VSS                         1.33% / 1.30%           1.33% / 1.30%
Worst data transition at SS                    106.4 ps                97.7 ps
Slowest clock transition at SS                 51.8 ps                 52.4 ps
Clock trunk nets on M6 and M7                  223                     231
Global routing, edges one track over           10                      18
Largest timing-model difference                7.0 ps                  6.3 ps
=============================================  ======================  ======================

All figures but the last row come from release 1.4 second sign-off, the sign-off command and the own
checks of each layout, and the last from views of release 1.4. On both layouts both drops lie
at the progress macro. The spares draw leakage only and are counted in the standard-cell power of the idle
figures. On the base the layer check read 0.000 um of trunk wire below M6 (1,778.1 um on M6 and
M7, 22.9 um of pin access). The chip's grid must hold its own drop to 0.67% with the base, as
with the bin. The base's views come from its routed database with ``make spare-views`` into
``build/spare/views/``, and ``make spare-check-views`` runs the view check, with the abstract
held equal to ECO 1's, and the timing-model check at 833 ps.

Departures and open items
-------------------------

The sign-off list of open misses holds the first two rows under the project's own keys.

===============================  ====================================================  ================================
Item                             Figure                                                Run or source
===============================  ====================================================  ================================
Block share of static drop       1.29% on VDD and 1.26% on VSS at the progress         release 1.4 second sign-off
                                 macro on layout 10, 1.33% and 1.30% on the bin and
                                 the base, against the plan's 1% share (the
                                 specification's 2% is met)
Global routing                   ends with 12 gcell edges one track over on layout     release 1.4 second sign-off
                                 10 (49 after its first pass), 10 on the bin and 18
                                 on the base; detailed routing leaves no violation
Placeholder memories             no layout, typical-only Liberty, so timing and        release 1.4 second sign-off
                                 power through them are estimates
Scan chain order and polarity    not among the views                                   layout flow report, own check
                                                                                       scan-shift
DRC deck                         66 of the die's 330 windows are sampled; markers in   release 1.4 second sign-off
                                 the rules that stock blocks break too are not judged
LVS                              the kit has no LVS deck, so metal and vias were       release 1.4 second sign-off
                                 traced to the cells' pins and no device was
                                 extracted
Antenna                          the kit has no antenna rules, so no check ran         release 1.4 second sign-off
RC rules                         one set for the slow and the fast corner              release 1.4 second sign-off
Surviving mutants                see the README; the idle clock-gate check runs        own check idle-gates
                                 as an own check, since the sign-off bench may not
                                 reach inside the block
Coverage                         98.9% of lines and 98.1% of branches on the 1.0       release 1.4 second sign-off
                                 RTL and ECO 1's; 7 lines and 6 branches of the
                                 step tracker are not covered, since no input
                                 reaches them
Idle-power check                 leaves out the 1,536 nets of the macros' read         README (section Open items and
                                 ports, about 0.2% of workload power, so the ratio     known weaknesses)
                                 is slightly pessimistic
===============================  ====================================================  ================================

Runs
----

===========================  ====================================  ============================================
Run                          Record                                What ran
===========================  ====================================  ============================================
release 1.4 second sign-off  Release 1.4: second sign-off from a   ``make signoff SIGNOFF_FLAGS=--record`` in a
                             clean checkout                        clean clone of commit ``5bf5105``: all four
                                                                   layouts laid out again, the whole sign-off
                                                                   command on each and the own checks on each.
                                                                   ``SIGNOFF PASS`` on layout 10 (27 passed),
                                                                   ECO 1 (28), the bin (28) and the base (28),
                                                                   and every own check passed
release 1.4 sign-off         Release 1.4: the completion queue's   ``make signoff`` in a clean clone of commit
                             tenth entry                           ``c42cf52``, on the same layouts, open on
                                                                   the locked backpressure run, which then
                                                                   followed nine completion entries
clock report of release 1.4  Release 1.4: the completion queue's   ``make clock-report`` on layout 10 and
                             tenth entry                           ``make bin-clock-report`` on the bin, in the
                                                                   clone of release 1.4 sign-off and on the
                                                                   parasitics of that run
views of release 1.4         Release 1.4: the completion queue's   ``make views check-views
                             tenth entry                           check-timing-model`` on the 1.0 layout and
                                                                   on ECO 1's, ``make bin-check-views`` and
                                                                   ``make spare-check-views``, in the working
                                                                   tree at commit ``c42cf52``: every view
                                                                   check and timing-model check passed
===========================  ====================================  ============================================

Where these notes give layout 10's figures for ECO 1, the ECO keeps
its placement, tree and grid and adds 109 cells.

Not run: a clock report on ECO 1's layout, DRC outside the sampled windows, LVS with device
extraction, an antenna check, test pattern generation, and any analysis of the
chip's grid above the block's M9 pins.
