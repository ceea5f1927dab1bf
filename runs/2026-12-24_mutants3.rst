Mutant survivors after the second sign-off run
===============================================

The second whole sign-off run left five mutants alive: 14 and 15 (clock and macro enables stuck
high), 24 (the enable hold in the decode cycle stuck low), 103 and 106 (register window). The
RTL stays frozen, so the testbench got two new checks, and the interface specification got the
figure that one of them needs. The enable check is part of the bench that the sign-off command
runs and catches mutant 24. The clock gate check reaches inside the block, which a bench run by
the sign-off command may not do, so it is built only with ``COE_GATE_PROBE`` and runs as the
project's own check ``make check-idle-gates``. Mutant 14 therefore still survives in the sign-off
count, and the own check fails on its change.

Idle clock gates
----------------

A gate enable stuck high changes no data, so only the idle-power rating could show mutant 14.
The interface specification had no figure for the gates of an idle engine. Its new section Idle
defines when the engine is busy and states that, of the 64 root gates, every one but the eight
always-open gates passes no edge after the 32nd ``core_clk`` edge that follows the last busy
edge. The 32 cycles come from the RTL. At most four beats can wait in the intake buffers once
the ports fall quiet, each waits at most five cycles (four behind its chunk in the adder and
one for a write of its row), and the last gate edge comes eight cycles after the last issue.

With ``COE_GATE_PROBE`` defined, the testbench binds a probe into every instance of the kit's
gate cell ``ICGx2_ASAP7_75t_L``, which sits inside each ``coe_clock_gate`` wrapper, and counts
the edges that each gate passes. The check fails unless exactly 64 gates are found and exactly
eight pass edges over the window, so a model with no gate cell fails it. It runs over the idle
run's window of 3,000 cycles, after both intake buffers were filled with twelve beats for one
chunk, and for 64 cycles at the end of the run. Without the define none of this is compiled,
and the idle run keeps its stimulus and its power window (842 to 3,569 ns).

``make idle-gates`` runs the idle run on the RTL in the simulator and passes only when the last
line is ``BENCH PASS`` and no ``BENCH FAIL`` was printed. ``make idle-gates-bad`` runs it on a
copy of the RTL in which the enable of the partial-sum gate of group 0 is tied high, the change
of mutant 14, and must see that gate named in the failure. In the run of 17:31 both steps of
``make check-idle-gates`` passed in 1.7 s::

  idle-gates passed
  idle-gates-bad-case passed

=================================  ======================================
Point of the check                 Last gated edge after the last busy one
=================================  ======================================
idle window                        9 cycles
twelve beats for one chunk         22 cycles
end of the idle run                0 cycles (the last access came later)
=================================  ======================================

Enable write against a waiting beat
-----------------------------------

Mutant 24 lets a beat of the collective being enabled issue in the one cycle in which the
enable write is decoded, so it is refused as disabled after the write has reached the core
side. The abort run now ends with a sweep of 80 trials, driven and judged at the ports alone. In
each, a beat of a disabled collective is presented 0 to 15 ``core_clk`` cycles after an ``hclk``
edge chosen in each fifth of the ``core_clk`` period, while ``ENABLE`` is written. The interface
specification (section Requests that meet) lets a core-side access hold beats at issue for a
cycle or two, and every beat sees the access as if it had happened between two issued beats.
With nothing else in the engine, a beat that waited at issue waited for the write, so it must
be checked against the enabled collective. The bench therefore fails a refusal that comes later
than the refusal of the same beat with no write in flight, which it measures five times first
(9 cycles from port to completion). In the passing run 32 beats were refused and 48 sent.

Bad inputs
----------

``make idle-gates`` on the copy that ``make idle-gates-bad`` writes failed in all three of its
checks, the first of them::

  BENCH FAIL at 3496.696 ns (core cycle 3847): idle: 9 root clock gates still open 32 cycles
  after the engine fell idle, expected the 8 always-open ones: ...
  coe_tb.dut.u_psum.group[0].u_gate.u_cell.gate_probe ...

It also failed on a copy whose gate wrapper uses a cell of another name (``0 root clock gates
found, expected 64``) and on one with a second gate cell in every wrapper (``128 root clock
gates found, expected 64``).

A copy with the decode-cycle term of ``hold_active`` removed was built with the testbench in
Verilator, as the sign-off command builds it. Its abort run failed in five trials, among them::

  BENCH FAIL at 6241.649 ns (core cycle 6866): enable sweep, delay 6, phase 0: refused after
  10 cycles where a refusal takes 9, so it waited at issue for the enable write

Results
-------

All three runs are ``signoff run signoff/coe.toml --only bench,coverage,mutants -j 6`` on six
cores. The first ran on an export of commit ``a76cddd``, the second on the same tree with the
gate probe still inside the sign-off bench, and the third on the final testbench.

=========================  =====================  =====================  =====================
Figure                     Before                 Probe in the bench     Final
=========================  =====================  =====================  =====================
surviving mutants          14, 15, 24, 103, 106   15, 103, 106           14, 15, 103, 106
all mutants                27 of 30               29 of 30               28 of 30
control mutants            18 of 20               18 of 20               18 of 20
lines covered              98.923% (643 of 650)   98.923% (643 of 650)   98.923% (643 of 650)
branches covered           98.089% (308 of 314)   98.089% (308 of 314)   98.089% (308 of 314)
simulation of the 11 runs  1.53 s                 1.91 s                 1.87 s
bench reported at          86 s                   132 s                  133 s
coverage reported at       89 s                   135 s                  138 s
mutants reported at        398 s                  423 s                  412 s
whole command              6 min 41 s             7 min 8 s              6 min 57 s
=========================  =====================  =====================  =====================

The bench and coverage times are mostly the Verilator build, and the last two runs shared the
machine with other work (a load of 5 to 12 on 15 cores). The abort run now simulates 10 us
instead of 4 us, and the eleven runs stay far below the bench's limit of 40 s. The final run
printed::

  PASS  bench        15 of 15 items passed, 133 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 412 s
  SIGNOFF PARTIAL coe (not signed off): 3 passed; not run: lock, design, gatesim, ...

Survivors left
--------------

========  ==========================================  ===============================================
Mutant    Place and change                            Reason
========  ==========================================  ===============================================
14        ``coe_psum_buffer.v:24``, enable of the     no output changes. The own check
          partial-sum gate of group 0 stuck at 1      ``make check-idle-gates`` fails on this change
15        ``coe_sram_sp_64x256.v:10``, topology       this is the macro's chip enable, not a gate
          ``ce_in`` stuck at 1                        enable. The macro's own gate has the same
                                                      enable, so the macro sees an edge with
                                                      ``ce_in`` low only in a core reset, which holds
                                                      every gate open. Those reads are never used,
                                                      because every use of the topology follows its
                                                      own read. All eleven runs pass on a copy with
                                                      this change
103       ``coe_regs.v:114``, ``decode_slot`` term    the term matters only while this slave holds
          stuck at 1                                  ``hreadyout`` low, and then ``hready`` is low
                                                      on every bus that keeps to AHB-Lite
106       ``coe_regs.v:86``, reserved words 0x18      the core side answers ERROR for them and
          and 0x1C sent to the core side              changes no state. Only the wait states and
                                                      ``STATUS`` bit 1 differ, and the
                                                      specification sets neither for these words
                                                      of a core-side region
========  ==========================================  ===============================================

Survivor 106 could be caught if the specification said where the reserved words of a
collective block are answered.

Netlists
--------

``signoff run signoff/coe.toml --only gatesim -j 6`` passed on the synthesized and routed
netlists of the layout before the macro-supply change (``PASS  gatesim  22 of 22 items passed,
482 s``), the enable sweep included. That run still had the probe in the bench, and the gate
check found no cell there and did not run. It was not repeated with the final testbench, in
which the sign-off bench has no gate check at all. The idle run with ``COE_GATE_PROBE`` passed
in the simulator on the routed netlist written at 16:57, with the kit's cell models and the
gate cells kept as cells, all 64 gates found and the gated clocks stopped after 9 and 22
cycles as on the RTL. ``make idle-power`` builds the bench without the define, so it does not
run the gate check, and it was not run here.
