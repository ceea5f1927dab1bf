Macro supplies on M8 and M9
===========================

Layout 8 fed each macro through M5 straps across its M4 supply stripes, 7,619 um of M5 supply
wire over all 20 macros, with stacks from M5 to M8 straps and the M9 straps above. The
specification puts power on M8 and M9 only. The floorplan check now fails on any supply wire of
the block on M2 to M7 (pads of via stacks, 1 um at most, and the macros' own pins aside) unless
the pending list holds ``power_layers``. On layout 8 with that row taken out it failed::

  check power_layers: FAIL grid script stripes {M1 rails} M5 M8 M9, design rails and straps M8 22221 M9 131 M1 2120,
  44598 stack pads on M2 to M7: grid script stripes on M5, supply wire on M2 to M7 of 7619.4 um (M5 7619.4 um)
  over 20 of 20 macros, not in the pending list
  floorplan check: 13 passed, 1 failed

and with the row in place it passed 14 of 14.

Causes read from the maps
-------------------------

The macros' supply pins are M4 stripes 96 nm wide, every 0.768 um for each net on a partial-sum
macro and every 1.536 um on a step-state macro. M4 and M8 run the same way, so without M5 a stripe
can only reach the grid through a stack from M4 to an M9 strap that crosses it. M9 repeats every
3.2 um for each net, so two or three straps of each net cross a macro of 8.36 um.

The wire use over each macro, taken from the routed DEF of layout 8 in 1 um bins from the pin edge,
shows M6 as the busy layer: 55% of its tracks over partial-sum word 7 and the progress macro and
92% over the template macro, which stands 84 um tall beside word 7 with a gap of 2.7 um. Over a
macro M6 is the only horizontal layer left, since the macros block M1 to M4 and M8 carries power.
M5 and M7 stay below 40% except at the pin edges. A stack closes M5 to M8 where it stands, and
its M6 pad (168 x 54 nm) closes an M6 track at every stripe, so a column of stacks costs M6 most.

The drop was estimated at each stage with the router's own grid analysis (``make ir-estimate``):
the specification's macro powers, 35.4 mW of standard-cell power shared by area, and the whole
M9 grid as the source. It showed that the macros' current runs along the thin stripes. Keeping
only the stacks on the side away from the pin edge doubled the estimated drop at the macros
(3.69 mV to 7.61 mV at the progress macro, 2.31 to 6.26 mV at the partial-sum macros), and stacks
four cuts wide made it worse (4.94 mV), since the V5 cut of each stack stays single. The stacks
must therefore stay spread over each macro, and the step-state macros, with the fewest stripes,
need every stack that they have.

Attempts
--------

Each attempt was built from the same netlist to global routing in a folder of its own on four to
eight threads, and judged at global routing by the tracks over the adjusted capacity after the
first pass and at the end of the stage, the setup and hold slack after the stage's repairs, and
the estimated drop. The first row repeats the earlier trial of stacks at every crossing with the
placement aim and the routing reserve of layout 8.

==============================================================  ========  =====  =====  =====  ==============
Grid over the macros                                            Over,     Over,  WNS    Hold   Drop estimate
                                                                first     end    (ps)   (ps)   VDD / VSS (mV)
==============================================================  ========  =====  =====  =====  ==============
M5 straps (layout 8)                                            11        0      +12.7  +5.6   3.66 / 3.95
stacks from every stripe to every M9 strap                      66        17     +12.2  +6.1   3.69 / 3.70
1: stacks taken out within 1.5 um of the pin edges where        55        3      +13.4  +6.7   3.69 / 3.70
   the current allows (0.1 mA a stack)
2: 1, and a checkerboard on macros with twice the stacks that   33        7      +11.0  +5.5   3.69 / 3.70
   their current needs (0.05 mA a stack)
3: checkerboard at 0.065 mA a stack, pin edges cleared to       22        1      +6.6   +5.7   3.69 / 3.70
   2.5 um where the current allows
==============================================================  ========  =====  =====  =====  ==============

Attempt 1 founds on the pin edges, where every pair of partial-sum macros faces a 12 um channel. It
left the first pass at word 7 (x 150 to 155 um, y 0 to 15 um) and the template macro's pin edge
(x 170 to 178 um) almost as crowded as before. Attempt 2 founds on the template macro's M6: the
checkerboard halves the M6 tracks that each column closes there and over the topology macro, and
the template's edge emptied. Its last 7 edges lay 1 to 2 um inside word 7, on the VSS column 1.75
um from its pin edge, which a clearance of 1.5 um had left in place. Attempt 3 widens the clearance
to 2.5 um and takes a stack at 0.065 mA, so that a net with three columns over a partial-sum
macro gives up its pin-edge column and a net with two keeps both. Its last edge lies at the pin
edge of the progress macro (x 26.8 um, y 72.4 um), whose VSS column stands 25 nm inside the edge
and which keeps every stack for its current.

The estimate stayed at 3.69 mV in every attempt, because the step-state macros keep all their
stacks in each and they set the worst figure. It does not follow sign-off at those macros, which
takes each macro at the specification's power on top of its own Liberty power (8.1 mW for a
partial-sum macro at the workload) and read 9.01 mV on attempt 3 against 7.15 mV on layout 8.

Result
------

Attempt 3 was taken on. Its detailed routing ended with no violation, and the repair after it
found nothing to do on the extracted wires (setup +15.3 ps, hold +4.1 ps, no pin at a limit). Sign-off on the routed layout
(``--only slack,electrical,ir,grid,routing``, then ``drc,lvs,antenna,placement,macros``):

::

  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  drop/VDD  1.2877 % (at most 2), 9.01 mV at u_tracker/u_progress.u_macro (23.525, 65.808)
  drop/VSS  1.2581 % (at most 2), 8.81 mV at u_tracker/u_progress.u_macro (23.525, 65.808)

=================================  ===============  ===============
Figure                             Layout 8         Layout 9
=================================  ===============  ===============
supply wire on M2 to M7            7,619 um on M5   none
setup, func SS                     +17.7 ps         +26.6 ps
hold, func FF                      +4.9 ps          +3.3 ps
static drop VDD / VSS              1.02% / 0.98%    1.29% / 1.26%
global routing over, first / end   11 / 0           22 / 1
router violations                  0                0
=================================  ===============  ===============

Power now runs on M8 and M9 only, and the drop stays within the specification's 2% per rail. It
is over the plan's 1% share of the block, at the step-state macros, and global routing ends with
one edge over. Both stand in the pending list with these figures. The M5 straps fed the
step-state macros better, because those of each net met every stripe every 2 um, where the
stacks meet it every 3.2 um through a single V5 cut.

Not done: no attempt changed the floorplan (channel width or pair pitch), because the outline
and macro placement were kept as frozen with the RTL; the estimate was not calibrated against
sign-off's macro power.
