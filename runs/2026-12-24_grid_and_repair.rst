Macro grid, flow constraints and rail vias
==========================================

The first whole sign-off run failed on IR drop, on slew at the top of the scan-enable tree, on a
shift-mode hold path from the core reset and on DRC rule V1.S.3. Three layouts followed, each
judged by ``signoff run --only slack,electrical`` and ``--only ir,drc`` on its routed database.
The RTL was the same netlist throughout (the one RTL change of this round, the window write of
the step tracker, synthesizes to the identical netlist).

Causes and fixes
----------------

IR drop. Each macro's M8 straps ran parallel to its M4 supply stripes, so each strap met one
stripe and the macro's current came up through a few via stacks (22.3% on VDD). The macro grid
now has M5 straps at 1.0 um across every M4 stripe, M8 straps across the M5 straps, and the M9
straps above. The first layout then passed on VDD (1.64%) and failed on VSS (3.44%) in the
channels between macros. The rows there stop 2 um short of each macro, so a channel's rails met
a single M9 strap of their net and hung on 6 um of 18 nm M1. M9 now repeats every 3.2 um, which
feeds every channel rail near both ends.

Slew and shift hold. The flow held scan_en and test_mode by case analysis, so repair saw neither
the scan-enable tree nor the reset input's hold in shift. The flow now reads its own constraints
(``constraints/coe_flow.sdc``): the functional clocks with scan_en free and bounded to the shift
period, test_mode held low, and a hold check on core_rst_n from a zero external delay. Repair
also aims 20% under the slew limit, since the routed nets come out longer than the estimate.

V1.S.3. The deck wants 30 nm corner to corner between V1 cuts whose facing edges have no M2
end-cap, which the technology LEF does not carry. The 92 markers of the first run lay between
the rail stacks' V1 cuts and signal vias. The router now sees a V1 obstruction 12 nm larger than
each rail cut, which it clears by its own 18 nm. The remaining 18 markers lay between rail cuts
and the V1 cuts inside scan flops and clock gates, which the placer puts under the stacks. After
routing, each rail via beside such a cut keeps only its clear cut (one-cut via with M2 end-caps),
or is removed where both cuts are close; every rail piece keeps at least one via.

Results
-------

===========================  ==============  ==============  ==============  ==============
Sign-off item                First run       Layout 5        Layout 6        Layout 7
===========================  ==============  ==============  ==============  ==============
setup, func SS               +16.1 ps        +15.3 ps        +24.2 ps        +24.2 ps
hold, func FF                +2.6 ps         +6.2 ps         +5.1 ps         +5.1 ps
hold, shift SS               -14.3 ps        +22.0 ps        +19.7 ps        +19.7 ps
slew at SS                   90 pins, 431    8 pins, 130     0 pins, 105     0 pins, 105
V1.S.3 markers (66 windows)  92              18              0               0
IR drop VDD                  22.3%           1.64%           1.02%           1.02%
IR drop VSS                  22.9%           3.44%           2.66%           0.98%
GRT overflow                 0               79              76              76
===========================  ==============  ==============  ==============  ==============

Layout 5 has the new macro grid, the flow constraints and the router's V1 obstructions. Layout 6
adds the 3.2 um M9 pitch, the 20% slew margin and the removal of whole rail vias beside cell
cuts. The worst VSS drop of layout 6 (18.6 mV at clkbuf_3_5__f_u_tracker__05888_, 81.2, 116.6)
lies on a channel rail whose vias had been removed whole. Layout 7 keeps the clear cut of each
such via: 1,303 rail vias keep one cut and 43 are removed, and both rails stay under 2%. Layout 7
is the layout of commit ``bbabaa9``; its timing equals layout 6, since only supply vias changed.
All sign-off checks of this table pass on it.

Global routing now ends with a small overflow (76 gcells, 55 of them on M6) at the mouths of
the partial-sum channels and at the west edge; detailed routing clears it and ends with no
violation.

A trial with the macros' M8 straps at half the density (9.6 um pitch, built in a separate build
folder and not kept) still left 64 gcells over at global routing (41 on M6, 14 on M4), mostly at
the pin edge of partial-sum word 7 (x 150 um) and along the west edge (x 0 to 10 um, y 40 to
60 um). The M8 straps over the macros are therefore not the main cause. A second trial, the same
layout built with the functional constraints in place of the flow's own (scan_en held by case
analysis), left 67 gcells over (61 on M6), so the flow's constraints are not the cause either.
Of this round's changes that leaves the M5 straps over the macros and their stacks to M8, which
were not tried apart. The overflow is still open.
