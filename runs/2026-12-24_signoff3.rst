Third whole sign-off run
========================

The third whole run, ``signoff run signoff/coe.toml -j 10``, on the routed layout of commit
``bbabaa9`` with the configuration of commit ``f1b6082``, in which the stale pending row of the
clock check was gone. A clean clone of commit ``1ce1f09`` rebuilt the same routed DEF and the
same synthesized netlist, byte for byte. The run took 76 min on ten cores beside other work, of
which the timing audits behind exceptions, clocks, constrained and sdc took most.

Its last line::

  SIGNOFF PASS coe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt::

  PASS  electrical   13 of 13 items passed, 597 s
  PASS  slack        36 of 36 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc           3 of 3 items passed
        note: the deck ran on 66 of the die's 330 windows; --seed draws others
  PASS  ir            2 of 2 items passed, 1606 s
  PASS  exceptions    3 of 3 items passed, 4545 s
  PASS  clocks       16 of 16 items passed, 4546 s
  PASS  constrained  19 of 19 items passed, 4547 s
  PASS  sdc          23 of 23 items passed, 4550 s
  PASS  goals         2 of 2 items passed
  PASS  record       24 of 24 items passed

The figures equal those of the second run (``runs/signoff.csv``): setup slack +24.2 ps at SS,
hold slack +5.1 ps, 81,275 timed endpoints, 11 exceptions over 341 endpoints, 195.9 mW in the
sustained workload, reduce rate 100%. Not applicable: frozen (nothing frozen), antenna (the
kit has no antenna rules), rebuilt (no view listed), levels (no hardened block) and faults
(none listed).

Checked besides by the project's own scripts on the same layout: clock slew at every tree pin
54.7 ps at SS (limit 60), SLVT share 1.65% (limit 35%), idle-power ratio 2.22% (limit 15%), the
routed-layout check in both modes, equivalence and the scan shift through all 36 chains. Not
run as one command: ``make signoff``, whose parts were run one by one.
