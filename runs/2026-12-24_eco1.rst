ECO 1: ERRCNT cleared by a write
================================

ECO 1 makes a write to ``ERRCNT1`` to ``ERRCNT5`` clear that counter and changes ``ID`` to
0x434F4502. The change to the RTL, the reference model and the testbench stands in ``eco/`` as
patches to release 1.0. ``make eco`` applies them to a copy, synthesizes the patched RTL for the
proofs, and edits the routed 1.0 database (layout 9, routed DEF sha256 ``4bedec6f...``) with
``flow/lib/eco.tcl`` and ``flow/lib/eco_errcnt_clear.tcl``. The 1.0 layout rebuilt from the
sources gave the same DEF before and after the ECO's files were added.

Netlist difference
------------------

Synthesis of the patched RTL cannot serve as the patch. Its netlist differs from the 1.0 netlist
throughout, not only in the two changed units (65,802 cells against 65,897, with other names and
structure in every unit), because the tool optimizes the whole block for the clock again. The
patch is therefore written by hand as gates on the D pins of the registers whose next state the
patched RTL changes:

==================================  ==========================  =====================================
Register                            Change of its next state    Gate on its D pin
==================================  ==========================  =====================================
``u_regs/error_out``                0 for an ERRCNT write       AND2 with not(counter write)
``u_regs/request_open``             1 for an ERRCNT write       OR2 with the counter write
``u_regs/read_data[0]``, ``[1]``    ID bits 1:0 become 10       AND2 with not(ID read), OR2 with it
``u_tracker/service_error``         0 for an ERRCNT write       AND2 with not(counter decode)
``u_tracker/service_state[0,1,3]``  PROGRESS (4) for ANSWER     AND2 with not(counter decode)
                                    (15) on an ERRCNT write
``u_tracker/op_progress_write``     0 for the counter bubble    AND2 with not(counter bubble)
``u_tracker/errors[n].count[*]``    0 when the bubble of a      AND2 with not(clear n), 16 to a
                                    write to counter n is at    counter
                                    OP
==================================  ==========================  =====================================

The hresetn term of the counter write is taken from the old next state of ``error_out``, which is
1 for such a write exactly when ``hresetn`` is high. Every other term is a decode net that the 1.0
netlist already has: ``format_ok`` (inverted), a transfer in a decode slot, the ERRCNT offsets and
a fabric register read in ``u_regs``, and ``region_errors``, the decode state and the five word
decodes of the served address in ``u_tracker``. Their nets were found by simulating the routed
1.0 netlist with 4,096 random value sets (``make eco-decode-nets``, which fails on a copy whose
ERRCNT offset gate is an OR). The routed ECO netlist is then proved equal to the patched RTL.

The ECO adds 106 cells and removes none: 87 AND2x2, 6 NAND3x2, 3 NAND2x1, 3 INVx1, 2 OR2x2, 2
BUFx4, 1 NOR2x1, 1 INVx4 and 1 AND5x2. It touches 213 nets: the 106 new ones, the 89 old
next-state nets now cut at a D pin, and 18 nets that the gates read. No register is added, so
the scan chains are unchanged.

The stage
---------

The stage reads the routed 1.0 database, takes out the fill, starts incremental global routing,
makes the edit, places each new gate at the middle of the cells it connects to (a buffer beside
its driver, a gate that reads flops beside them), and legalizes the new gates with every 1.0 cell
locked. It then destroys the wires of the touched nets, ends incremental global routing, routes
with the flow's V1 keepouts, clears them, and puts the fill back. The stock flow's final report
and GDS merge follow.

::

  eco: 106 cells added, 213 nets touched
  total displacement        142.6 u    max displacement            4.0 u
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  via keepout: beside the V1 cuts of cells, 0 rail vias from M1 to M2 keep one cut, 0 are removed

The stage takes 10 s and the final report and GDS 40 s on eight threads. Pins, outline, macros,
power grid and clock tree are not touched, and no rail via was removed.

Attempts
--------

The ECO's own targets were set in ``signoff/coe_eco.toml`` before its first sign-off run, from the
netlist difference of the first edit: at most 157 cells added, none removed or moved, and at most
331 nets rerouted. They were not changed after it.

===========================================================  =====  =====  =========  ======  =====  ==========
Edit                                                         Cells  Nets   Nets       Setup   Hold   Slew over
                                                                    cut    rerouted   (ps)    (ps)   0.11 ns
                                                                    or                               (SS pins)
                                                                    read
===========================================================  =====  =====  =========  ======  =====  ==========
1: every decode built anew from ports and register outputs   157    331    355        -8.1    +3.8   32
2: 1, reading buffered copies of register outputs, with      151    330    357        +25.3   +3.5   0
   stronger gates placed beside the flops they read
3: the 1.0 netlist's own decode nets (release 1.1)           106    213    228        +25.3   +3.3   0
===========================================================  =====  =====  =========  ======  =====  ==========

Figures are those of ``signoff run signoff/coe_eco.toml --only frozen,slack,electrical`` on each
edit. In edit 1 the gates read weak flop outputs across the block: the slew reached 194.4 ps at
``eco1_service_decode_write/B``, on the output of ``service_address[6]`` 60 um away, and the worst
setup path ran from that flop to ``service_state[0]``. 28 AHB-Lite inputs met the new gates with no
buffer between, since the edit took the port net where the input buffer was a delay cell. Edit 2
met slack and slew, but the router rerouted 27 nets beside the touched ones, which put the count
over the target. Edit 3 reads the decode nets that already exist, so it cuts the new gates by a
third and the touched nets by 117. Between the sign-off runs, edits were judged by the router's
own slew report on the ECO's parasitics.

Sign-off figures before and after
---------------------------------

==========================  ====================  =====================
Figure                      Release 1.0           ECO 1 (edit 3)
==========================  ====================  =====================
Setup, func SS              +26.6 ps              +25.3 ps
Hold, FF                    +3.3 ps               +3.3 ps
Worst data slew, SS         101.8 ps              101.8 ps (same pin)
Static drop, VDD / VSS      1.29% / 1.26%         see the whole run
Cells added, removed        n/a                   106, 0
Cells resized, moved        n/a                   0, 0
Nets rerouted               n/a                   228
Routed wire (router)        650,893 um            652,187 um
==========================  ====================  =====================

The frozen check passed with ports, pins, pin order, outline, placement and clock tree unchanged.
The routed ECO netlist proved equal to the patched RTL in 27 s (``make equiv`` with the ECO's
settings: "EQUIVALENT (exit 0)"), and the routed 1.0 netlist proved different from it ("NOT-EQUIVALENT
(exit 1)", first at ``hresp``), so the proof sees the change.

Not run here: the whole sign-off of the ECO and its own checks, which ``make eco-signoff`` runs
(see the release record).
