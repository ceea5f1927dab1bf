Detailed routing: power vias and regfile pins
=============================================

The first detailed route stopped after six rounds with 18,340 violations, 16,792 of them V8 cut
spacing on the power grid::

  Violations left: 16792 Cut Spacing on V8, 752 Metal Spacing on M4, 244 Lef58SpacingEndOfLine on M4,
  218 Lef58EolKeepOut on M4, 177 Short on M4, 109 Corner Spacing on M4, 25 DeadEnd, 9 Cut Spacing on V5.

Each M8 strap lies on a rail of its own net, so every crossing of a strap with an M9 strap also
holds the stack from that rail to M9. The strap's own via to M9 had two rows of cuts, and the
stack one row, 40 nm apart. The strap vias now take the stack's single row of two cuts, so the
cuts coincide. The strap on the rail at the core's bottom edge still gave 16 cut shorts, since
the vias of the stacks at the edge come out offset, so the straps now start one pitch up.

The M4 faults were all at pins of the partial-sum regfiles (``fakeregfile_128x64``). Their pins
are 24 nm wide and end 24 nm short of the macro's own supply stripes, on the same track. The
router enters them with a via from M5 on the nearest M5 track, and where that track lies inward of
the pin centre the via's M4 end reaches within 22 nm of the stripe::

  VIA45 48.037 1.429 48.083 1.475      (pin 48.039 to 48.063, VSS stripe ends at 48.015)

Five of the sixteen macros had most of their pins so, the others few or none, by where the M5
tracks fell on them. Keeping cells a further 1 um from the macros changed nothing (1,552). Each
regfile now moves by under one M5 pitch, so that a track runs 3 nm outside its pin edge.

=========================  ======  =====  ======
Run                        V8      M4     Total
=========================  ======  =====  ======
first route                16,792  1,500  18,340
one-row strap vias         16      1,515  1,585
regfiles on the M5 tracks  16      0      16
straps one pitch up        0       0      0
=========================  ======  =====  ======

Sign-off on the second route (slack, electrical and clocks, with extracted parasitics) met setup
and hold in the functional mode at every corner, and so did the third, which routed with no
violation. It failed three things on both:

* In the shift mode, ``core_rst_n`` reaches the core-reset synchronizer in the register window,
  which ``hclk`` clocks, and misses setup by 3.98 ns against its 4.0 ns budget on ``core_clk``.
  Its path into ``u_reset_sync`` misses hold by 19 ps. The flow repairs the functional mode only.
* Slew on the scan enable. On the second route the clock gates' test enables hung on the net
  behind the port buffer, outside the enable tree (247 pins over 110 ps, worst 398 ps). The third
  route put them into the tree, and the tree's top then showed what no repair had seen (19,501 pins
  over at SS, worst 256 ps), because the enable is held by case analysis in the flow. The fourth
  route repairs slew after the tree with the case analysis on ``scan_en`` and ``test_mode`` lifted,
  which found 531 nets over and added 692 buffers.
* ``lc_tvalid`` had no port buffer, since setup repair had rebuilt the intake's enable logic
  around it (``u_lc_intake/remap31752``). With buffer removal off and the repair above, the fourth
  route passed the check.

===============================  =========  =========  ========  ========  ======
Route                            Setup SS   Setup FF   Hold SS   Hold FF   DRC
===============================  =========  =========  ========  ========  ======
second, sign-off                 +25.0 ps   +189.8 ps  +11.4 ps  +3.9 ps   1,585
third, sign-off                  +16.0 ps   +200.9 ps  +18.3 ps  +3.9 ps   0
fourth, sign-off                 +16.1 ps   +189.0 ps  +19.7 ps  +2.6 ps   0
===============================  =========  =========  ========  ========  ======

On the fourth route 90 pins of the enable tree's top were still over the slew limit at SS (worst
431 ps, at the pipeline gate's test enable), and the shift-mode misses of ``core_rst_n`` stood.
The clock check of sign-off did not finish in the time of this record. DRC and LVS on the GDS, the power
and drop checks were not run here. The flow's own drop analysis at 202 mW (its default activity
at SS) reads 8.7 mV on average but 291 mV (46%) at worst on VDD and 374 mV on VSS, with every
macro's supply pin mostly joined to the grid only through the macro itself (PSM-9101). The macro
grid joins each M8 strap to one M4 stripe by a single stack at the macro's middle, which is the
first thing to check when the drop is signed off.
