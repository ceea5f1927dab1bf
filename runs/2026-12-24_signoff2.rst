Second whole sign-off run
=========================

The second whole run of the sign-off command, ``signoff run signoff/coe.toml -j 10 --record``,
on the routed layout of commit ``bbabaa9`` with the configuration and testbench of commit
``e88d6a7`` (layout 7 of the macro grid and rail via record). It started at 04:37 on ten cores
beside other work.

Passed, with the time at which each reported::

  PASS  lock          2 of 2      0 s      PASS  lvs           7 of 7     606 s
  PASS  placement     4 of 4     95 s      PASS  parasitics    3 of 3     629 s
  PASS  grid          7 of 7     98 s      PASS  electrical   13 of 13    629 s
  PASS  size          2 of 2     99 s      PASS  slack       36 of 36    636 s
  PASS  design       14 of 14   109 s      PASS  corners     11 of 11    636 s
  PASS  structure     7 of 7    123 s      PASS  routing      6 of 6     767 s
  PASS  equiv         6 of 6    247 s      PASS  rtl          6 of 6     806 s
  PASS  crossings    10 of 10   335 s      PASS  gatesim     22 of 22   1199 s
  PASS  bench        15 of 15   383 s      PASS  drc          3 of 3    1325 s
  PASS  coverage      3 of 3    409 s      PASS  mutants      2 of 2    1417 s
  PASS  macros       19 of 19   508 s      PASS  power        4 of 4    1433 s
                                           PASS  ir           2 of 2    1509 s

Not applicable: rebuilt (no view listed), frozen (nothing frozen), antenna (the kit has no
antenna rules).

The timing audits behind exceptions, clocks, constrained and sdc took most of the run, which
ended after 5,093 s::

  PASS  exceptions    3 of 3    5087 s     PASS  sdc          23 of 23   5093 s
  FAIL  clocks       16 of 17   5089 s     PASS  goals         2 of 2
  PASS  constrained  19 of 19   5089 s

The one failed item of clocks is the pending row ``coe:clocks``, which the first run had left
because its clocks check never reported: nothing failed under it, so the row had to go. All 16
clock items passed. The verdict was SIGNOFF FAIL for that row alone. Not applicable besides:
levels (no hardened block), faults (none listed) and record (the figures were written to
``runs/signoff.csv`` by ``--record``).

==============================  ==========  ================================================
Figure                          Value       Note
==============================  ==========  ================================================
setup slack                     +24.2 ps    func, SS, with the grade
hold slack                      +5.1 ps     worst over both modes and all corners
power                           195.9 mW    sustained workload, macros at their stated power
timed endpoints                 81,275
exceptions                      11          341 endpoints under them
synthesized cells               65,877      sign-off's size check counts 65,055
reduce rate                     100%        goal at least 95%
==============================  ==========  ================================================

Mutants
-------

The bench caught 27 of 30 mutants over all modules and 18 of 20 in control logic. The five
survivors and why no test of the bench catches them:

=======  ==========================================  ===============================================
Mutant   Place and change                            Reason
=======  ==========================================  ===============================================
14       ``coe_psum_buffer.v:24``, group 0 gate      every macro behind the gate keeps its own read
         enable stuck at 1                           and write enables, so the extra edges change
                                                     nothing; the proof ran out of time
15       ``coe_sram_sp_64x256.v:10``, topology       the macro's clock gate has the same enable, so
         ``ce_in`` stuck at 1                        the macro sees no edge while ``ce_in`` would be
                                                     low, except in reset, where no read is used
24       ``coe_step_tracker.v:298``, hold during     shows only for a beat reaching an intake head in
         the decode cycle stuck at 0                 the one cycle that the enable is decoded; the
                                                     bench cannot place such a beat without knowing
                                                     the synchronizer's phase
103      ``coe_regs.v:114``, ``decode_slot``         ``hready`` is already low whenever the term
         term stuck at 1                             matters, so only a bus that breaks AHB-Lite sees
                                                     the difference
106      ``coe_regs.v:86``, reserved words 0x18      the core side answers ERROR for them as well and
         and 0x1C sent to the core side              changes no state; only the wait states differ,
                                                     and the specification does not set them
=======  ==========================================  ===============================================

These are weaknesses of the bench. Survivor 24 and 106 could be caught by a bench that steps
through the synchronizer's phases, or by a specified latency for ERROR on reserved words.
