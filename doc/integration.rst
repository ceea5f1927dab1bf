Orsayn-COE integration notes
============================

The DPU carries two instances of ``coe``, one for each 400G port. Each is a
hardened block with its own register window, clocks and resets, and its
behaviour at the ports is given in the interface specification (Orsayn-COE
interface). These notes list what the chip must supply and what the block
hands over.

Ports to tie
------------

===================  ==========================================================
Port                 Connection
===================  ==========================================================
``hbase[15:0]``      constant, the window base address bits 31:16, with a
                     different value for each instance
``test_mode``        the chip's test-mode control, 0 in functional operation
``scan_en``          the chip's scan enable, 0 in functional operation
``scan_in[K-1:0]``   the chip's scan inputs, or 0 where a chain is not accessed
``scan_out[K-1:0]``  the chip's scan outputs, or left open
===================  ==========================================================

``hbase`` must not change while the fabric can select the block. In
functional operation ``scan_en`` and ``test_mode`` are timed at 40% of the
core period, so they must be driven from registers or constants. K is fixed
at the first synthesis (36 planned). Each chain is clocked by ``core_clk`` or
by ``hclk`` alone, so both clocks are pulsed during shift. ``hprot``,
``hmastlock``, ``rx_tlast`` and ``lc_tlast`` are ignored but should be
connected.

Clocks and resets
-----------------

==============  =============================================  ===============================
Port            Kind                                           Minimum length
==============  =============================================  ===============================
``core_clk``    1.1 GHz in function, 100 MHz in shift
``hclk``        500 MHz in function, 100 MHz in shift,
                asynchronous to ``core_clk``
``core_rst_n``  active low, asserted and deasserted            32 ``core_clk`` and 8 ``hclk``
                asynchronously, synchronized inside            cycles
``hresetn``     active low, deasserted synchronously to        8 ``hclk`` and 16 ``core_clk``
                ``hclk`` as AHB-Lite requires                  cycles
==============  =============================================  ===============================

The minimum lengths are those of the interface specification (section
Resets). They count cycles of both clocks, so both clocks must run while
either reset is asserted. The resets may be asserted together or apart, in
any order. ``test_mode`` bypasses the core reset synchronizer, so it must be
0 whenever ``core_rst_n`` is driven asynchronously.

Register window
---------------

Each instance answers a 64 KiB window at ``hbase`` x 0x10000 and accepts only
32-bit aligned single transfers. The fabric must pass the full 32-bit
``haddr`` with ``hsel``, because the block compares ``haddr[31:16]`` with
``hbase`` and answers ERROR on a mismatch. The map is given in the interface
specification (section Register window).

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``, which is never committed.

==========  ============================  =====================================
View        File                          Contents
==========  ============================  =====================================
GDS         ``coe.gds``                   layout, cells and macros merged
LEF         ``coe.lef``                   abstract with pins and obstructions
Liberty     ``coe_slow.lib``              SS, 0.63 V, 100 C
Liberty     ``coe_fast.lib``              FF, 0.77 V, 0 C
Netlist     ``coe.v``                     routed netlist with scan chains
SPEF        ``coe.spef``                  extracted parasitics
SDC         ``coe_func.sdc``,             constraints of the two modes, with
            ``coe_shift.sdc``             the port budgets the block was
                                          closed against
==========  ============================  =====================================

The macros in the block are the PDK's placeholder memories, which have no
layout, so the GDS holds them as empty cells. Their timing is a typical view
only, and figures at the memory pins are estimates. The Liberty views are
written one corner at a time from constraints without input driver cells.

Pins and power
--------------

======  ==========================================================  ==========
Edge    Ports                                                       Layers
======  ==========================================================  ==========
West    ``rx_``, ``lc_``                                            M4, M6
East    ``wr_``, ``tx_``, ``cpl_``                                  M4, M6
North   AHB-Lite, ``hbase``, ``core_clk``, ``hclk``, resets, scan   M5, M7
        and test
South   none
======  ==========================================================  ==========

The block routes signals on M1 to M7 and its power grid on M8 and M9, with
M1 rails and, inside the outline of each macro only, M5 straps that join the
macro's M4 supply stripes. The M5 straps depart from the specification's power
layers and need the chip's agreement (see the plan's Power grid section). The
block's supply pins ``VDD`` and ``VSS`` are its M9 straps, and the chip grid
must join them there. The block may be placed in R0, MX, MY or R180, and a mirrored
copy must stay on the routing grid.

The static IR-drop limit of 2% per rail is divided between the levels, since
their drops add. The plan holds the block to 1% of the supply from its M9
pins to any cell, which leaves 1% to the chip grid down to those pins. That
share is the plan's figure and must be confirmed with chip integration. The
block draws about 130 mW (planned), of which 84 mW is the memories'.

Not yet delivered
-----------------

Routing and sign-off are not yet done, so no hand-off view has been built and
the figures above are planned. The README carries the current status.
