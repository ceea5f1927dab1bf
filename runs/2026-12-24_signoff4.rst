Whole sign-off of layout 8 by make signoff
==========================================

``make signoff`` ran as one command in a fresh clone of commit ``9b7eec2`` with an empty HOME and
an empty build folder. It synthesized the RTL, built the layout to GDS, ran the whole sign-off
command and then the project's own checks on the routed layout. It exited 0 after 106 min. The
routed DEF came out byte for byte equal to the one built in the working tree. The sign-off run
ended with::

  SIGNOFF PASS coe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in such a clone, because the locked originals are not beside it. The lock
check passed in the working tree on the same commit (``signoff run --only lock``).

The own checks that followed all passed, each with its bad case where it has one:

=====================================  =================================================
Check                                  Result
=====================================  =================================================
routed layout, func and shift          passed, bad cases fail as they should
SLVT share                             1.48% of 94,233 logic cells (limit 35%)
clock slew at every tree pin           51.1 ps at SS, 42.7 FF, 44.6 TT (limit 60 at SS)
idle-power ratio                       2.21% (idle 1.129 mW, workload 51.141 mW)
equivalence, routed netlist and RTL    proved
scan shift through every chain         passed
four-state simulation                  passed
=====================================  =================================================

Sign-off figures
----------------

================================  ==============  ==============
Figure                            Layout 7        Layout 8
================================  ==============  ==============
setup, func SS                    +24.2 ps        +17.7 ps
hold, func FF                     +5.1 ps         +4.9 ps
hold, shift SS                    +19.7 ps        +20.4 ps
worst slew at SS                  104.7 ps        105.2 ps
IR drop VDD / VSS                 1.02% / 0.98%   1.02% / 0.98%
DRC (66 of 330 windows)           0               0
router violations                 0               0
power (workload)                  195.9 mW        196.5 mW
utilization (sign-off)            74.9%           75.4%
placed cells                      92,489          94,233
wire length                       652,009 um      652,947 um
================================  ==============  ==============

Of the 1,744 extra cells, 368 come from the repair on the routed wires (366 hold buffers and 2
for slew), 94 from placement and the rest from the repairs after the tree and at global routing. The DRC deck ran on 66 of the die's 330 windows, as in every run. The five
surviving mutants are those of the second run (``runs/2026-12-24_signoff2.rst``).
