First whole sign-off run
========================

The first whole run of the sign-off command on the routed layout of commit ``7a68470`` (16
threads of the machine, started from ``make route`` rebuilt from synthesis in 6 min 12 s).
The testbench in that run was a working copy in which the workload still set up a window with an
odd base, which ENABLE now refuses; its workload run hung, and the bench, coverage and mutants
items below fail for that reason alone. The committed testbench passes all ten runs in a run of
``--only lock,design,bench``.

Passed: lock, placement, grid, size, design, structure, macros, crossings, equiv, rtl,
parasitics, corners, lvs, routing, power. Not applicable: rebuilt, frozen, antenna (the kit has
no antenna rules).

Failed::

  FAIL  electrical  slew/func/SS: 90 pins over; worst load_slew32548/A 0.4312 ns (at most 0.11),
                    u_tracker/u_gate_pipe.u_cell/SE 0.4312 ns
  FAIL  slack       hold/shift/SS: -0.014259 ns, core_rst_n to u_reset_sync.u_sync.stage1/D;
                    1 of 39753 endpoints
  FAIL  drc         rule/V1.S.3: 92 markers, first at (142.81, 86.96); stock blocks have none
  FAIL  ir          drop/VDD: 22.312 % (at most 2), 156 mV at u_tracker/u_progress.u_macro
                    drop/VSS: 22.857 % (at most 2), 160 mV at u_tracker/u_progress.u_macro

=================  ===================================  ===========================================
Item               Figure                               Cause, as far as read
=================  ===================================  ===========================================
setup, func SS     +16.1 ps                             met
hold, func FF      +2.6 ps                              met
hold, shift        -14 ps at SS, -10 ps at FF           the flow repairs hold in func only, where
                                                        the reset input has no hold check
slew               90 pins, worst 431 ps                top of the scan-enable tree; the flow holds
                                                        scan_en by case analysis during repair
IR drop            22.3% and 22.9%                      each macro's M8 strap meets one M4 supply
                                                        stripe of the macro, so macro current
                                                        flows through few via stacks
DRC V1.S.3         92 markers in 66 of 330 windows      not read yet
=================  ===================================  ===========================================

Not reported: the run's clocks, gatesim, sdc, constrained, exceptions, goals, faults and record
checks had not finished after an hour, when the session ended; the clocks check alone had run for
over 30 minutes. The early run in CI passes sdc, constrained and exceptions on the placed layout.
The project's own clock slew script reads 52.2 ps at SS on every pin of both trees.
