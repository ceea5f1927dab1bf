Orsayn-COE design plan
======================

The collective offload engine ``coe`` runs the reduction and barrier trees of
MPI-style collectives for one 400G port of the DPU, which carries two
instances. Contributions arrive as 64-byte beats on two AXI4-Stream intakes,
one from the network (``rx_``) and one from host DMA (``lc_``). Each beat is
checked against its collective, added word by word into a partial sum held in
SRAM, and counted. When a chunk has all the contributions of its step, its sum
leaves as a send descriptor (``wr_``) with a payload beat (``tx_``). When all
chunks of the collective's window are done, a host completion (``cpl_``) is
posted. Software configures the engine through a 32-bit AHB-Lite register
window.

The behaviour at the ports and registers is given in the interface
specification (Orsayn-COE interface). This plan covers the implementation and
derives its main sizes and margins. Figures marked planned are the plan's, and
measured figures are added with the run that made them. Figures that rest on
the typical-only SRAM model are marked as estimates.

Level and clocks
----------------

The block is hardened as one level with ``coe`` as its top. Each lane sits
next to its partial-sum macro, so a partition boundary would add interface
budgets without shortening any path, and the planned size fits one sign-off
run.

=============  ===============================  ==========================================================
Item           Name                             Value
=============  ===============================  ==========================================================
Core clock     ``core_clk``                     909 ps (1.1 GHz) in ``func``
Fabric clock   ``hclk``                         2.0 ns in ``func``, asynchronous to ``core_clk``
Scan shift     ``core_clk``, ``hclk``           10 ns each in ``shift``
Modes          ``func``, ``shift``              ``scan_en`` and ``test_mode`` at 0 in ``func``, at 1 in
                                                ``shift``
Uncertainty                                     27 ps setup and 8 ps hold on all clocks in both modes
Resets         ``core_rst_n``, ``hresetn``      active low, one per clock domain
Lanes          ``LANES``                        16, only 16 is built (8 to 16 accepted, a beat then
                                                takes 16/``LANES`` cycles)
=============  ===============================  ==========================================================

SDC clock names are the port names. The layout flow reads constraints of its
own, the functional clocks with ``scan_en`` free and bounded to the shift
period, so that repair sees the scan-enable tree and the shift paths, and with
a hold check on ``core_rst_n`` from a zero external delay, which the shift mode
needs. Sign-off reads the two modes' constraints.

Units
-----

====================  =====================  =====  ==============================================  ========
Unit                  Module                 Clock  Function                                        Cells
====================  =====================  =====  ==============================================  ========
Intake, two copies    ``coe_intake``         core   two-entry skid buffer, registered ready, tag    4,000
                                                    fields for issue
Step tracker          ``coe_step_tracker``   core   arbitration, hazard, order and credit checks,   7,000
                                                    beat checks, arrival counters, step state,
                                                    enable and disable, error counters, core-side
                                                    register service
Partial-sum buffer    ``coe_psum_buffer``    core   16 partial-sum macros, row and half select,
                                                    write masks
Reduce lane, 16       ``coe_reduce_lane``    core   FP32 and INT32 sum, min and max in four         45,000
                                                    stages, S4 fed back to S1
Work-request builder  ``coe_wr_builder``     core   template macro, send and completion queues and  12,500
                                                    their order, ``wr_``, ``tx_``, ``cpl_``
Register window       ``coe_regs``           hclk   AHB-Lite slave, full decode, fabric registers   2,500
Crossing              ``coe_cdc_handshake``  both   four-phase request and acknowledge
Wrappers, other       ``coe_sram_*``,               kit macros and cells behind fixed ports         2,000
                      ``coe_clock_gate``,           (``coe_sync``, ``coe_reset_sync``), scan
====================  =====================  =====  ==============================================  ========

Cell counts are estimates. The partial-sum buffer's cells are counted with the
lanes and the crossing's with the register window. The planned total is about
73,000 cells against the specification's 78,000.

Memories
--------

====================  ========================  ========================  =====  ============
Memory                Wrapper                   Macro                     Count  Size (um)
====================  ========================  ========================  =====  ============
Partial sums          ``coe_sram_1r1w_128x64``  ``fakeregfile_128x64``    16     8.36 x 33.6
Step state, config    ``coe_sram_1r1w_64x64``   ``fakeregfile_64x64``     1      8.36 x 28.0
Step state, progress  ``coe_sram_1r1w_64x64``   ``fakeregfile_64x64``     1      8.36 x 28.0
Tree topology         ``coe_sram_sp_64x256``    ``fakeram7_64x256``       1      33.25 x 46.8
WR templates          ``coe_sram_sp_256x128``   ``fakeram_256x128``       1      16.72 x 84.0
====================  ========================  ========================  =====  ============

Partial-sum macro ``w`` holds word ``w`` of all 256 chunks. Its row ``r``
holds chunk 2r in bits 31:0 and chunk 2r+1 in bits 63:32, and a write masks
one half. The configuration macro holds the fields of ``CFG`` and ``RANK`` and
is written only by the register window. The progress macro holds the current
step, chunks completed and steps completed, and is read at RD and written at
e4. The topology row holds the parent rank in bits 15:0 and child ``k`` in
bits 16k+15:16k. The template macro is looked up at S3.

The macros cover 7,923 um2. Their Liberty has a typical view only (0.7 V,
25 C, 218 ps read access, 50 ps setup), so paths through them are estimates.
The kit's models of these macros are missing or have other ports, so each has
a behavioural model with the LEF's pins. The single-port macros have no write
mask, and a 32-bit register write into them is a read-modify-write of two
cycles.

Some state is kept in flip-flops because it must be known before a macro can
answer, or must be right whatever the macros hold after a reset:

* the 64 collective enables, so a core reset disables all collectives without
  touching a macro,
* the 64 window bases and sizes (17 bits each), so IS can form the absolute
  chunk, row and half in the cycle before e1,
* the 256 arrival counters (5 bits each), read at RD while the macros sample
  their addresses, and cleared by a core reset in one edge,
* the five error counters.

Pipeline
--------

A register is named by the edge that loads it, and e0 is the edge at which a
beat is accepted at its port. A beat is in stage X during the cycle that ends
with the edge of X.

=====  =========  =================================================================================
Edge   Stage      Work in the cycle before the edge
=====  =========  =================================================================================
e0     IN         intake skid buffer
e1     IS         choice of ``rx_`` or ``lc_``, absolute chunk from the base flip-flops, hazard, order
                  and credit checks, issue
e2     RD         the IS register drives the step-state, topology and partial-sum read addresses
                  (sampled at e2), arrival counter read
e3     OP         reserved, collective, chunk, step and source checks, first and last contribution,
                  counter write, progress word (written at e4 from the OP register), half select
e4-e7  S1 to S4   the four adder stages of each lane, template address driven in S3 (sampled at e7)
e8     WB         S4 drives the partial-sum write (not last) or the send-queue entry (last), and the
                  completion-queue entry
e9                first payload beat at ``tx_`` when ``tx_tready`` is high
=====  =========  =================================================================================

The lanes never stall. A beat that fails a check at OP travels to WB without
writing a sum or a counter and becomes an error completion there.

Hazard rule
^^^^^^^^^^^

A beat at IS is compared by absolute chunk with the beats in flight. Here d is
the number of cycles since the earlier beat of the same chunk was at IS.

==========  ===============  =======  ==========================================================
d           Earlier beat in  At IS    Reason
==========  ===============  =======  ==========================================================
1 to 3      RD, OP, S1       waits    its sum reaches S4 too late to be forwarded
4           S2               issues   its S1 cycle meets the earlier sum in S4 as operand
5           S3               waits    the sum leaves S4 before it is needed, and is written after
                                      the read
6           S4               waits    the read would sample the row at the edge of its write
7 or more   WB or gone       issues   the macro is written before the read
==========  ===============  =======  ==========================================================

Beats of one chunk therefore run at one every four cycles. The arrival
counters need no forwarding, because two beats of one chunk are at least four
cycles apart and the counter is written at e4 from the OP register.

The check compares collective and chunk, which stand for the absolute chunk
while enabled windows do not overlap, and keeps the base lookup out of the
issue decision. The two chunks of one buffer row must not be read and written
at one edge either, so window bases are even and a beat also waits while the
other chunk of its row is in S3 and will be written (d = 6 for the row).

Forwarding
^^^^^^^^^^

The S4 sum of a lane feeds its own S1 operand multiplexer, so the loop through
the four adder registers carries a chunk's running sum. The forward is used
only when the earlier beat passed its OP checks. When it was rejected, the
beat uses the value read from the macro. That value is current, because the
last accepted beat of the chunk issued at least eight cycles earlier and has
been written.

The progress word of a collective is read at RD and written at e4, so the two
beats behind a beat of the same collective would read a stale word. The OP
write data of the beats one and two ahead (the OP register and its copy in
S1) is forwarded to a beat of the same collective, the younger first. A read
that samples a row at the edge of its write is discarded for the forwarded
value.

Order rule
^^^^^^^^^^

Contributions to one chunk are added in the order in which the ports accepted
them, ``rx_`` first when both were accepted at one edge. Each intake issues in
order. A head beat waits at IS while the other intake's buffer holds an
earlier-accepted beat of the same collective and chunk, with ``rx_`` taken as
earlier on a tie. When both heads can issue, the earlier-accepted one issues,
``rx_`` on a tie. When one head waits, the other may issue. At most one beat
issues in a cycle.

Credit rule
^^^^^^^^^^^

A beat issues only when the send queue's registered occupancy plus the beats
in IS to S4 is below nine, and the completion queue's is below ten. A full
queue stops issue, and the intakes' ready falls once their buffers fill.

Register-window slots
^^^^^^^^^^^^^^^^^^^^^

A core-side register access that needs a macro port inserts bubbles at IS and
takes the port when its bubble reaches the stage that owns it, so no lookup
waits. Registers held in flip-flops (``WINDOW``, ``ENABLE``) and reads of
``ERRCNT`` need no bubble. A write to ``ERRCNT`` (from ECO 1) takes the
progress bubble, with its progress write dropped, and clears the counter at
OP, where the counters increment, so that the clear falls between two beats.

=========================  ============================================  =======  ========================
Macro                      Access                                        Bubbles  Port taken at
=========================  ============================================  =======  ========================
Step state, configuration  ``CFG``, ``RANK``                             1        RD read, or write port
Step state, progress       ``STEP``, ``PROGRESS``, the enable            1        RD read, or OP write slot
None (error counters)      ``ERRCNT`` write, from ECO 1                  1        OP
Tree topology              read                                          1        RD
Tree topology              write, as read-modify-write                   2        RD
WR templates               read or write, as read-modify-write           2        S3 (template lookup)
=========================  ============================================  =======  ========================

Clocking
--------

``core_clk`` enters at the middle of the north edge, above the north macro
row. A buffered trunk on M7 and M6 alone carries it to the clock pins of the
60 root clock gates of ``core_clk`` (``ICGx2_ASAP7_75t_L`` inside
``coe_clock_gate``). ``hclk`` has 5 more, for the address phase, the
crossing's request and response and two always open, 65 in all. Each gate is
placed at the centre of the logic it serves. Each register and macro clock pin
is behind exactly one root gate and synthesis infers no further gates, so the
trunk is the whole network from the port to the gates. Below each gate the
tree is routed on M4 to M7, with M2 and M3 only where it reaches the
registers' and macros' clock pins, and is balanced against the other gates'
trees. On the routed layouts of release 1.4, 34 to 35% of the tree's wire lies
on M2 and M3, 26 to 29% on M4 and M5, and 37 to 39% on M6 and M7 (make
clock-layers). The
macros' clock pins are balanced with the flip-flops under the same gate,
because the read path into OP assumes that their clock arrives with the
flops'.

=====================================================  =====  ======================================
Root gates of ``core_clk``                             Count  Open for
=====================================================  =====  ======================================
Reduce lanes                                           16     a beat entering the lane or in a stage
Intake slots, two to an intake                         4      a transfer into that slot
Tracker IS and the stages RD to S3                     2      a beat issuing or in the stage ahead
Tracker tables, service, step state and topology       4      a lookup, write or register slot
Arrival counters                                       1      a count written or cleared
Partial-sum macros, four to a gate                     4      a read from IS or a write from S4
Template macro and its register answer                 2      a lookup or a register slot
Send queue, head and eight stored entries              9      a write to that entry
Completion queue, head and nine stored entries         10     a write to that entry
Crossing request and response                          2      a request taken or answered
Reset synchronizer and the units' control registers    6      always
=====================================================  =====  ======================================

A gate's enable is formed in the cycle before the edge that it passes. The
intake gates are enabled directly by the port transfer (``rx_tvalid`` and
``rx_tready``, and alike for ``lc_``), because a registered enable would miss
the first beat after idle. That path from the port is timed as a clock-gating
check inside the input budget. Each enable is ORed with its domain's
synchronized reset, so that the synchronous resets reach their registers. The
gates' test enable is ``scan_en``.

``hclk`` enters at the north-west corner beside the register window and has
its own short trunk. Its address-phase gate is enabled by ``hsel``,
``htrans[1]`` and ``hready``, and one always-open gate serves the rest of the
domain.

An idle engine runs only the trunks, the gates and the always-open group that
watches the ports. The idle run's standard-cell power must stay at or below
15% of the sustained workload's. Clock slew is limited to 60 ps at the slow
corner. A script of the project reads the slew at each pin of the clock tree
at each corner and mode on the final layout, and a layer check reports trunk
wire below M6 outside vias and pin access, of which there must be none.

Scan
----

Scan is full. Each flip-flop is a plain D flip-flop with a synchronous reset,
because the kit's scan flip-flops have no asynchronous reset. The layout flow
replaces them with their scan equivalents after the floorplan and stitches the
chains by placement after the first global placement, so the RTL ties
``scan_out`` low.

Chains never mix ``core_clk`` and ``hclk``, hold at most 600 flip-flops each,
and never end on a synchronizer's first stage. The parameter ``SCAN_CHAINS``
sets K. It is fixed from the flip-flop count of the first synthesis, as the
sum over the two domains of the domain's count divided by 600, rounded up.
The planned value of 36 covers up to 21,600 flip-flops against about 19,000
expected.

In ``shift``, ``scan_en`` opens all gates and ``test_mode`` bypasses the core
reset synchronizer, so that the tester drives the reset directly. All ports
have 4.0 ns each way. ``scan_en`` reaches the flip-flops and gates through a
buffer tree.

Resets
------

``core_rst_n`` is asserted and deasserted asynchronously at the port. It
passes two flip-flops without reset in ``coe_reset_sync``, so assertion as
well as deassertion takes two edges. The synchronized reset acts on the core
registers at the clock edge and holds the core gates open. While it is
asserted, ``rx_tready``, ``lc_tready``, ``wr_valid``, ``tx_tvalid`` and
``cpl_valid`` are low. The register window sees the core reset through a
synchronizer and answers ERROR for the core-side regions meanwhile.

``hresetn`` resets the register window directly, with no synchronizer,
because AHB-Lite deasserts it synchronously to ``hclk`` and an address phase
in the first cycle after it must be served. It clears the ``hclk`` half of the
crossing. The core half then completes or drops a request already sent, and
the crossing's busy state holds a new request until the core half is idle.
The synchronizer stages of the request and acknowledge have no reset, so they
show the true state after either reset.

The minimum reset lengths are given in the interface specification (section
Resets). They cover the two-stage synchronizer, an edge with the gates open,
the core-reset indication crossing to ``hclk``, and the crossing's return to
idle on each side, with margin.

Power grid
----------

The standard-cell rows have M1 rails, and the block's supply pins are its M9
straps, 0.8 um wide and repeated every 3.2 um for each net. Via stacks join
each rail to every M9 strap of its net that crosses it, so no point of a rail
is more than about 1.6 um of M1 from a stack. This matters in the channels
between macros, where the rows stop 2 um short of each macro and a rail fed
from one end only dropped more than 2%. M8 straps 0.2 um wide lie on every
tenth rail of their net and join the M9 straps. M2 to M7 carry the signals and
the clock trunk.

Each macro's supply pins are M4 stripes 96 nm wide, which run the same way as M8, so the macros
are fed by via stacks from M4 straight to the M9 straps that cross them, two cuts wide like the
rail stacks. Every stack closes M5 to M8 where it stands, and its M6 pad closes an M6 track at
every stripe, where M6 is the only horizontal layer left over a macro. The stacks are therefore
counted from each macro's current, at 0.065 mA a stack for the specification's power at 0.7 V.
A macro with at least twice the stacks that it needs (the template and topology macros) keeps a
checkerboard of them, every other column on each stripe and shifted by one on the next. Then the
stacks within 2.5 um of the pin edge are taken out, nearest first, as long as the macro keeps
what it needs and every stripe keeps one. A partial-sum net with three columns over its macro
thus gives up the column at its pin edge, and the step-state macros keep every stack. The
stacks stay spread over each macro, because the current runs along the thin stripes. No supply
wire of the block lies on M2 to M7, only the pads of the stacks.

The rail vias from M1 to M2 keep 30 nm from the V1 cuts inside scan flip-flops
and clock gates (rule V1.S.3). Where a cell's cut is closer, the rail via keeps
its one clear cut or, if both cuts are close, is removed, as long as the rail
piece keeps another via.

The grid is derived below for the power that sign-off read on the routed layout. Static drop is
at most 2% per rail at sign-off. The chip's grid down to the block's pins adds a drop of its own,
so the plan holds the block to 1% of the supply and leaves 1% to the levels above (planned share,
to be confirmed with chip integration).

Floorplan
---------

The core is a rectangle of 1.5:1, sized so that cells and macros fill 62% of
it at the first synthesis. The planned die is about 220 by 146 um, which holds
0.62 x 220 x 146 - 7,923 = about 12,000 um2 of standard cells beside the
macros.

========================  ==================================================================
Region                    Contents
========================  ==================================================================
West band, about 45 um    both intakes against the west edge, bit-sliced in lane order, the
                          step tracker at mid height with the two step-state macros, the
                          topology macro flush with the south edge, the register window,
                          crossing and AHB-Lite pins in the north-west corner
Middle, south row         partial-sum macros of lanes 0 to 7 flush with the south edge, in
                          four pairs whose pin edges face a common channel of about 12 um
Middle, north row         partial-sum macros of lanes 8 to 15 flush with the north edge,
                          placed alike
Middle, centre            each lane inboard of its macro, the control spine along the
                          centre line from the tracker to the builder
East band, about 60 um    template macro flush with the south edge, the builder and both
                          queues east of it and above it, against the east pins
========================  ==================================================================

In R0 each macro has its signal pins on M4 along its west edge, the data pins
at the south end and the address, enable and clock pins at the north end.
Macros take R0, MX, MY or R180, never a quarter turn.

========================  ======================  ===================================================
Macro                     Orientation             Reason
========================  ======================  ===================================================
Partial sums, south row   MY, R0 in each pair     pin edges face the pair's channel, address ends
                                                  face the centre line
Partial sums, north row   R180, MX in each pair   mirror of the south row about the centre line
Step state                MY                      pin edges face the tracker to the east
Tree topology             MY                      pin edge faces the tracker side, address end north
WR templates              MY                      pin edge faces the builder to the east
========================  ======================  ===================================================

The four pairs of a row take 4 x (2 x 8.36 + 12) = 115 um, the whole width of
the middle. The band widths are therefore set from the macro rows when the
floorplan is drawn. The channels also hold the bus buffers and the hold
buffers of the macro inputs.

=====  ==========================================================  ==========
Edge   Ports                                                       Layers
=====  ==========================================================  ==========
West   ``rx_`` and ``lc_``, data by lane (lanes 0 to 7 in the      M4, M6
       south half, 8 to 15 in the north half), tags and
       handshakes at mid height
East   ``wr_``, ``tx_`` and ``cpl_``, ordered alike                M4, M6
North  AHB-Lite and ``hbase`` in the west part, ``core_clk`` at    M5, M7
       the middle, ``hclk``, ``core_rst_n``, scan and test ports
South  none
=====  ==========================================================  ==========

Signals use M1 to M7. The macros block M1 to M4 over their area, so M5 to M7
cross them. Power uses M1 rails, M8 and M9, joined to the macros by via stacks (see
Power grid).

Spare cells
-----------

The base for metal-only changes is the 1.2 GHz bin laid out again with spare cells in its
floorplan. A later fix of the function can then be wired from spares in the metal and via layers,
without new base layers. The spares serve changes that are not known yet, so their count, mix and
places follow the rules below and not a particular change.

A cluster holds one fixed mix of 16 cells, all LVT, in two rows with one free site between cells
for pin access when the cluster is wired.

==============  =====  =========================================================
Cell            Count  Use in a change
==============  =====  =========================================================
``NAND2x1``     2      gating, decode, and AND with the inverter
``NOR2x1``      2      gating, decode, and OR with the inverter
``AOI21x1``     1      and-or terms
``OAI21x1``     1      or-and terms
``AOI22x1``     1      a 2:1 multiplexer with the inverter, since the kit has no
                       multiplexer cell
``XOR2x1``      1      compare, parity and counter bits
``INVx1``       1      polarity
``INVx3``       1      polarity at a larger load
``BUFx2``       1      a short added wire
``BUFx4``       1      a longer added wire or a fanout
``DFFHQNx1``    2      state (a few flip-flops per change)
``TIEHIx1``     1      a constant 1
``TIELOx1``     1      holds every input of the cluster low
==============  =====  =========================================================

Every input of a spare, the flip-flops' data and clock pins included, is on its cluster's
tie-low net, and every output is open, so a spare neither switches nor loads a net. A change
takes a spare's input off the tie net and wires its output. The cells are named
``spare_NN_<cell>_<k>`` with the cluster's number NN, and the tie net ``spare_NN_tie``, so that
``get_cells spare_*`` finds them all.

The spare flip-flops join no scan chain and are plain flip-flops. A flip-flop in a chain has its
output loaded by the next scan input, so it is no longer free, and its clock pin would have to be on
the shift clock, which costs clock power in the idle state. A scan flip-flop left out of the chains
would let a change stitch it in by metal, but the flow's scan stitch takes every scan flip-flop of
the netlist, and the scan-shift check counts them, so both would have to tell spares apart. A
flip-flop that a change puts to use is therefore not scanned, and the change's record lists it
against the scan coverage. An unused spare flip-flop has its clock pin on the tie net, so timing
reports it as unclocked, and the project's routed check accepts exactly those pins.

Placement
^^^^^^^^^

The clusters are placed on a grid and fixed with the power grid, before the logic is placed, so
the placer works around them. The grid has a pitch of 16 um in three regions and 24 um elsewhere:

- the west band, west of the step-state macros, which holds the intakes;
- the east band, east of the template macro, which holds the builder's queues;
- the lane band between the two rows of partial-sum macros, which holds the lanes.

The two bands at the edges hold the densest registers per area outside the channels (460 to 540
registers in a 20 um tile, against 300 to 400 in the middle, in bin sign-off 2's layout). The lane
band takes the dense pitch because a grid over the whole height put two of its rows on the macros
and left most lanes only two clusters within reach (design review, row R5-02). The 24 um
grid over the two macro rows meets mostly macros. Each pin channel of a macro gets a column of
clusters down its middle at the 16 um pitch, at least two to a channel, because the channels hold the
macros' bus registers and queue entries (up to 100 in a 10 um tile) and the grid meets them only
by chance. A grid point within 8 um of a channel point is dropped, so that no place gets two
clusters.

A grid point over a macro, its 2 um halo or a placement blockage gets no cluster, so the
two east-end channels, which are kept free of logic (section Routing room below), hold none. A cluster
takes the nearest two rows near its grid point where it overlaps no tap, keeps 5 um from the die
edges that carry pins and 1 um beyond a macro's halo on its pin edge. Two channel points west of
the south-west partial-sum macro, where the channel facing the topology macro is 5.4 um wide,
find no room.

This gives 77 clusters and 1,232 spare cells, 1.32% of the bin's 93,568 logic cells.
The plan takes more than 1% so that every lane has about four clusters within reach.

Reach
^^^^^

A change uses the clusters near the registers that it touches. The reach of a register is the
distance from its centre to the nearest cluster's centre. The plan holds the reach to 25 um at
most and 18 um at the 95th percentile. The 24 um grid leaves a point at most 17 um from a grid
point, and a cluster may sit up to 5 um from its grid point. On the base the reach is 6.2 um at
the median, 10.1 um at the 95th percentile and 17.2 um at most (spare check on base layout 3).

=====================  =========  ====================================
Unit                   Registers  Clusters within 25 um, median (least)
=====================  =========  ====================================
Each reduce lane       254        4 to 8 (2 to 6)
``u_builder``          6,431      5 (1)
``u_tracker``          5,500      6 (1)
``u_rx_intake``        1,117      4 (2)
``u_lc_intake``        1,117      4 (2)
``u_cdc``              171        7 (5)
``u_regs``             85         6 (5)
=====================  =========  ====================================

A change at one place of a unit can therefore draw on four clusters or more, which is 32 two-input
and complex gates, 16 inverters and buffers and 8 flip-flops. That is a change of a few tens of
gates with a few flip-flops, such as an added enable, a counter bit or a changed compare. Lanes 7,
8 and 15 have the fewest (a median of four), and the least-served registers of the builder and the
tracker, in the queue entries at the east edge and the tracker's lane state, have one cluster
within 25 um.

The spares are as slow as any cell, and a wire of 20 um to a cluster adds about as much as a gate
at the slow corner with the grade. At 833 ps the lanes' data paths keep 20 to 80 ps, so a change
lands on control, valid and enable paths, and a compare result is registered in a spare flip-flop
before it gates anything.

ECO 1 is larger than the spares serve in one place. It added 106 gates, 87 of them AND2, at the
error counters of the step tracker and in the register window. Each AND2 takes a NAND2 and an
inverter from the spares, so the change needs 87 NAND2 where four clusters hold 8, and it remains a
change of every mask.

Routing room
^^^^^^^^^^^^

A metal-only change is routed on the tracks that the layout leaves, so the base's global routing
is meant to end without overflow. The bin of release 1.3 ended with 116 gcell edges one track
over, 100 of them over the north-east partial-sum macro and 9 over the south-east one, all on M6,
the only horizontal layer over a macro, where each supply stack's pad already closes a track in
every gcell. The logic in the pin channel west of each of those two macros talked to the east band
across them. The base keeps those two channels free of logic at global placement (a soft
blockage, which repairs may still place buffers in). On release 1.4's layouts the bin ends with
10 edges one track over and the base with 18, 14 of them in the tile at x 150 to 160 um along the
south edge (``make congestion-picture``). This still misses the plan, and the attempts are in the
base's run record. Detailed routing leaves no violation.

Sizes and margins
-----------------

At the slow corner with the long-life grade, late cell delays are derated by
1.05 x 1.08 = 1.134 and net delays by 1.05. The macros, whose view is typical,
take 1.10 x 1.05 x 1.08 = 1.247.

Stage budget
^^^^^^^^^^^^

A register-to-register stage has 909 - 27 = 882 ps. A derated clock-to-output
of about 110 ps and a setup of about 25 ps leave about 750 ps, which is about
660 ps of logic before the 1.134 derate. The adder loop needs this budget in
each of its four stages and cannot take another register, so SLVT cells,
which may make up at most 35% of the cells, go to it first.

Macro read
^^^^^^^^^^

The macro read takes 218 x 1.247 = 272 ps (estimate). Counted from the clock
edge it leaves 882 - 272 - 25 = 585 ps to the OP register. The plan reserves a
flip-flop's 110 ps of clock-to-output as margin for the macros' clock arriving
apart from the OP registers', so about 480 ps are planned for the checks
(estimate). An address into a macro must arrive 50 x 1.247 = 62 ps before its
edge (estimate).

Port paths
^^^^^^^^^^

Port budgets count from the mean clock arrival at the registers. The tree's
insertion delay is therefore not taken from them, but the skew of each port
register against the mean is. A ready output carries its interface's figure,
and so does a ready input.

==================  ====================  ==================================
Ports               Derivation            Budget
==================  ====================  ==================================
``rx_``             909 - 410 - 27        472 ps to the first register
``lc_``             909 - 455 - 27        427 ps to the first register
``wr_``, ``tx_``    909 - 365 - 27        517 ps from the queue register
``cpl_``            909 - 410 - 27        472 ps from the queue register
AHB-Lite            2000 - 1000 - 27      973 ps
==================  ====================  ==================================

Pin density
^^^^^^^^^^^

The west edge carries 2 x (512 + 64 + 3) = 1,158 pins on 146 um, about 8 per
um. Split between M4 (48 nm pitch) and M6 (64 nm pitch), each layer takes one
pin in about 250 nm, which is one M4 track in five and one M6 track in four.
The east edge carries 839 pins (5.7 per um) on the same layers, and the north
edge about 210 pins on 220 um.

Queue depth
^^^^^^^^^^^

A queue entry freed at an edge is seen at IS in the next cycle, and a beat
issued against it passes the seven registers IS to S4 and is written at WB.
A queue must absorb every beat in flight while its port is not ready, so the
credit counts the seven stages and the beat issuing on top of the entries
held. At one beat per cycle with the ports ready, a send entry is written at
WB and transfers at e9, so the send queue holds one entry and nine entries
keep it moving. A completion that follows a send is presented in the cycle
after the send transfers, so it transfers at e10 and holds its entry for two
cycles, and beats that each end a step keep two completions queued. The
completion queue therefore has ten entries, and the send queue nine. No
register may be added between the send's transfer and ``cpl_valid``, since a
third queued completion would stop issue one cycle in eleven.

Each completion keeps the number of sends queued ahead of it, at most nine in
four bits. The count falls by one at each send transfer and stops at zero,
and the completion is presented once it reads zero.

Latency
^^^^^^^

A last contribution accepted at e0 is written to the send queue at e8, and its
payload beat transfers at e9. That is the nine cycles allowed, with no spare.
No register may be added between a port and IS or between the queue and
``tx_``. A cycle can be won back by driving the macro addresses from the
choice made before e1, so that they sample at e1.

IR load
^^^^^^^

Sign-off reads 196.5 mW in the sustained workload at the typical corner. It takes each macro at
the specification's power (16 x 4 + 2 x 4 + 2 x 6 = 84 mW) on top of the power that the
macro's own Liberty gives at the workload (77.1 mW in all, 4.1 mW for a partial-sum macro), and
the standard cells draw 35.4 mW. At 0.7 V that is 281 mA per rail, 6.6 W/mm2 over the die. A
partial-sum macro draws 8.1 mW, or 11.6 mA, through its stacks.

On layout 9 sign-off reads 1.29% on VDD and 1.26% on VSS, both at the progress macro, whose 19
stripes of each net meet 57 stacks. The grid thus keeps 0.71 points of margin against the
specification's 2% per rail, and is 0.29 points over the block's 1% share, which the plan cannot
hold with stacks from M4 alone: they meet a stripe every 3.2 um through a single V5 cut. The
worst standard-cell pin, in the rows east of the progress macro, reads 7.48 mV (1.07%) on VDD,
and the worst partial-sum macro 6.86 mV (0.98%) on VSS.
