The 1.2 GHz bin: layout runs
============================

The bin is the function of release 1.1 laid out again with ``core_clk`` at 833 ps (``make bin``,
into ``build/1200/``), as a drop-in for the 1.1 block: the same die, pins and M9 straps. Every run below started from synthesis with the bin's constraints
(``constraints/1200/``) and ran the stages of release 1.0 at eight threads; a whole flow took
3 to 5 minutes. Each run was judged at the clock tree and at global routing, with the worst paths
read from the saved database (``report_checks`` on the placed or global-routed wires at SS), and
routed only where timing was nearly met.

Run 1: the settings of release 1.1 at 833 ps
--------------------------------------------

Nothing changed but the period. After the tree's repair the worst slack was -65.9 ps, and global
routing ended with -50.4 ps on 26 ends, 26 gcell edges over and, in detailed routing, 24
violations and a short that stopped the final report. It was not routed further.

The failing ends were all enables of root clock gates that a port reaches within the cycle: the
two slot gates of each intake (``lc_tvalid``, ``rx_tvalid``), the eight completion-entry gates
(``cpl_ready``) and the eight send-entry gates (``wr_ready``, ``tx_tready``). A root gate stands at
the end of the trunk and takes its clock about 190 ps into the cycle at SS, while its registers
take theirs at about 400 ps, and the port budget counts from that mean arrival. Below 1.0's gates,
the clock balance put delay buffers between the gate and its branch (0 to 7 of them, 27 ps
each), which made the gate's clock earlier still.

Run 2: balance ahead of the gates, entry gates without the ready inputs
-----------------------------------------------------------------------

Two changes, each for a cause read in run 1:

- ``bin1200/clock.tcl`` puts the balance buffers between the trunk and the gate's clock pin. The
  registers' arrival stays as it was, and the gate takes its clock as late as its branch allows.
- ``bin1200/entry_gates.patch``: the entry under the write pointer of the send and completion
  queues takes every new entry, whether it is pushed or passes straight to the head. The pointer
  moves only on a push, so an entry that the head took stays free and is never read; the gates'
  enables no longer wait for ``wr_ready``, ``tx_tready`` or ``cpl_ready``.

After the tree's repair the worst slack was -22.2 ps, now on the registers that count the queues
(``cpl_stored``, ``cpl_count``, ``cpl_pending``, ``sends_ahead``, ``cpl_head_ahead``): a ready
input, 410 ps into the cycle, ran through the push and pop decode and then a 4-bit adder chain.

Run 3: ready-dependent counts chosen last
-----------------------------------------

``bin1200/late_ready.patch`` works each count out from the registers for both outcomes (kept and
retired, pushed and popped, and the head's count of sends ahead with whether it is zero), and lets
the ready-dependent terms only choose among them. The bench passed on the patched RTL (lock,
design and bench of ``signoff/coe_1200.toml``, 16 of 16 items).

At global routing the queue counters met, and the worst ends were the intake slot gates again:
-49.2 ps at ``u_lc_intake/u_gate_slot_0``. This synthesis gave those branches fewer balance
buffers, so the gates took their clock earlier, and the enable ran through five to eight cells
that timing repair had rebuilt around the port's fanout. Global routing ended 25 edges over.

Run 4: the repair's price of period from the environment
--------------------------------------------------------

The repair's log said that it stopped because further steps gained less than they cost, with over
a third of the cell area free, and named the settings for a higher price of period. Given as
environment variables in the bin's make settings they changed nothing: the run was identical to
run 3, figure for figure. They now stand in a hook (``bin1200/repair.tcl``).

Run 5: the repair's settings and SLVT gates (the bin's layout)
--------------------------------------------------------------

- ``bin1200/repair.tcl``, sourced before the tree's repair and before global routing:
  ``set_opt_config -area_per_period 10 -close_reachable 1`` and ``set_effort high``.
- The 64 root gates take the SLVT flavour of their cell (``bin1200/clock.tcl``), whose enable setup
  at SS is about 10 ps shorter (34.8 against 44.5 ps at the smallest slews).

After the tree's repair -14.1 ps; at global routing one end missed, the enable of
``u_rx_intake/u_gate_slot_0`` at -11.7 ps, and 116 gcell edges stood one track over at the end of
the stage. Detailed routing ended with 0 violations, and the router's extraction read +14.0 ps
setup and +3.6 ps hold before its repair on the extracted wires (+14.0 and +6.7 after). The
sign-off command's slack and electrical checks on this layout
(``signoff run signoff/coe_1200.toml --only slack,electrical``) passed: setup +16.0 ps at SS,
hold +6.5 ps, 36 of 36 slack items and 13 of 13 electrical items.

Run 6: intake enables kept whole (not taken)
--------------------------------------------

To shorten the slot gates' enables, a patch to the intake kept the open slot (from registers) and
the enable (``s_tvalid`` and the open slot, or reset) as wires of their own through synthesis
(``keep``), into ``build/1200b``. At global routing it was worse than run 5: -24.1 ps at
``u_lc_intake/u_gate_slot_0`` and ten ends missing. The patch was dropped.

Hold buffers
------------

The tree's repair found 4,484 ends missing hold in run 5 and added 5,112 buffers; global routing's
repair added 2,251 and the routed repair 899. Most ends are transfers between registers under
different root gates: below the trunk, each branch has a gate and three levels of clock buffers,
about 210 ps at SS, which sign-off takes early on one side and late on the other (0.95 and 1.134),
and the pessimism removed stops at the trunk. Ports add their own: an input has a hold budget of 0
from the mean arrival, against a capture clock that is late by the same spread.

Hold buffers on setup paths, and a trim trial
---------------------------------------------

``make bin-hold-on-setup`` lists the setup ends within 100 ps at SS on bin sign-off 1's
parasitics, by where each path starts, and for each end that starts at a register times at FF the
hold paths to that end through its hold buffers. Of 2,232 ends, 1,523 start at an input port, whose
setup and hold paths are the same, and 709 at a register. 288 of the latter run through hold
buffers, and for 211 of them the hold paths through the buffers keep more slack than the buffers'
delay, so the buffers serve another end or are spare. The tightest is ``u_tracker/rd_count[4]`` at
+29.1 ps, through two buffers (25.0 ps at FF) ahead of a rebuffer with other loads, whose hold paths
to ``rd_count[4]`` keep 117.4 ps. The same report on release 1.1 (``make hold-on-setup
BUILD=build/eco`` on release 1.2 sign-off's parasitics of the ECO's layout) finds lane 8's loop at
+25.9 ps through the five buffers (85.5 ps at FF), whose hold paths to ``s1_pick_big`` keep
216.8 ps, and 46 of its 77 such ends.

For each such end the report also finds the first pin of the branch toward the end after the run
of hold buffers next to it, and whether every hold path through that pin keeps the run's delay and
5 ps at FF. That holds for 195 ends. ``make bin-hold-trim`` then connects each such branch ahead of
its run, on a copy of the routed database, takes out the hold buffers left driving nothing, and
routes the touched nets again (``build/1200-trim``, not the bin's layout):

============================================  =========  ===========
Figure                                        Bin        Trial
============================================  =========  ===========
Branches moved ahead of their hold buffers    n/a        177
Hold buffers taken out                        n/a        253
Router violations                             0          0
Setup / hold slack, sign-off                  +16.0 /    +16.0 /
                                              +6.5 ps    +6.5 ps
Register ends within 100 ps at SS             709        544
Of those, through hold buffers                288        96
Of those, not needing them at FF              211        43
============================================  =========  ===========

The trial leaves the worst setup end unchanged, since it is a port path, and moves 165 register ends
out of the 100 ps window. In the 43 ends that remain, other hold paths through the branch need the
buffers, so the branch would have to leave nearer the end. A first trial, which only took out runs
that drive an end alone, removed 207 buffers for 150 ends with the same sign-off slack. Neither
trial is part of the bin's layout or of release 1.2; both were replaced by run 7, and the trial's
target and scripts were removed at commit ``84722da``.

Bin sign-off 1
--------------

Run 5's layout was judged whole in the working tree (``signoff run signoff/coe_1200.toml -j 12
--record``, then the own checks of ``make bin-signoff``) after a rebuild from an empty build folder,
which gave the same routed DEF (sha256 ``e906eb84...``), while the 1.0 and 1.1 layouts rebuilt
byte-identical (``4bedec6f...`` and ``ea4301c7...``). The patches' comments were reworded after
the run; synthesis of the bin then gave the same netlist, byte for byte, so no later stage ran
again.

::

    PASS  frozen       5 of 5 items passed, 221 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 536 s
    PASS  ir           2 of 2 items passed, 604 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coe_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ============================  ============================
Figure                                         Release 1.1 (ECO's layout)    Bin, run 5
=============================================  ============================  ============================
Period of ``core_clk``                         909 ps                        833 ps
Setup slack, func SS                           +25.3 ps                      +16.0 ps
Hold slack, worst of both modes (FF)           +3.3 ps                       +6.5 ps
Logic cells routed                             92,510                        93,963
SLVT share                                     4.70%                         14.06%
Slowest clock transition at SS                 55.0 ps                       51.3 ps
Power, workload at TT (sign-off)               196.2 mW                      205.8 mW
Standard cells, workload / idle at TT          50.615 / 1.146 mW             57.446 / 1.683 mW
Idle to workload ratio                         2.26%                         2.93%
Static drop, VDD / VSS                         1.29% / 1.26%                 1.44% / 1.30%
Global routing at its end                      1 edge over (layout 9)        116 edges one track over
Router violations after detailed routing       0                             0
=============================================  ============================  ============================

The own checks passed on the bin's layout (``build/checks-1200/summary``): routed layout in both
modes and its bad cases, SLVT share, clock slew, idle power and its bad case, equivalence of the
routed netlist with the bin's RTL and its bad case, scan shift through all 36 chains (18,487
flip-flops), four-state, idle clock gates, the floorplan and scan check (14 passed), and the
builder comparison against release 1.1 (50 seeds of one million cycles, no output, control
register or live entry differing) with its two bad cases.

The idle-power check first ran the bench at release 1.1's period of 909 ps (3.14%, idle 1.655 mW,
workload 52.755 mW). It now runs the bench at the bin's period, which make reads from the bin's
constraints, and the figures above are from that run.

The worst path of each path group at SS and FF is in ``runs/paths/bin1200.rst``, generated from
this run's timing reports. The tightest setup end is the enable of ``u_rx_intake/u_gate_slot_0``
(+16.0 ps from ``rx_tvalid``), and the tightest hold end is in the step tracker at FF (+6.5 ps).
Lane 8's loop from ``s4_sum`` to ``s1_pick_big``, which limits release 1.1 at +32.5 ps, meets
with +71.0 ps here.

Views
-----

``make bin-check-views`` wrote the bin's views and those of release 1.1 and passed: the view check
(``check_views: PASS 20 checks``, with ``check lef-same: PASS equal to build/eco/views/coe.lef:
2207 pins, 2336 shapes, 13 obstructions``) and the timing-model check at 833 ps
(``check_timing_model: PASS``, largest difference 7.2 ps, on the late output arcs of ``tx_`` at
FF against a limit of 8.3 ps). ``make bin-abstract-bad`` failed as it must, on the copy whose
``hresp`` pin was moved one track (``check lef-same: FAIL pin hresp: shapes differ``).

Not run in this record: DRC outside the sampled windows, and a clean-clone run of the bin, which
release 1.2 sign-off makes.

Run 7: the hold trim in the bin's flow
--------------------------------------

The trim became part of the bin's detailed routing: ``bin1200/post_route.tcl``, the bin's hook
after detailed routing, runs release 1.0's routed repair and then ``bin1200/hold_trim.tcl``, while
the router still sees the V1 keepouts. The trim extracts the routed wires, reads the setup ends
within 100 ps at the slow corner with the flow's constraints (``scan_en`` free, so the shift paths
count too), and for each whose worst path passes hold buffers connects the branch ahead of as much
of the run as the hold paths through it can spare. Where only some loads of the branch's gate can
spare it, it copies the gate for those loads. It then routes the touched nets again. Each attempt
below rebuilt the bin with ``make bin`` (4 minutes) and was judged with ``signoff run
signoff/coe_1200.toml -j 8 --only slack,electrical`` and ``make hold-on-setup`` on that run's
parasitics. The synthesized netlist and every stage before detailed routing were unchanged.

==========================================  ==========  ==========  ==========  ==========
Attempt                                     7a          7b          7c          7d
==========================================  ==========  ==========  ==========  ==========
Ends read                                   all         all         all         from
                                                                                registers
Hold judged                                 predicted,  with the    with the    with the
                                            FF          move, all   move, all   move, all
                                                        corners     corners     corners
Margin kept                                 5 ps        5 ps        10 ps       10 ps
Rounds, gate copies                         1, no       3, yes      3, yes      3, yes
Branches moved / gates copied               843 / 0     n/r / 16    851 / 8     282 / 5
Router violations                           0           0           0           0
Setup / hold slack, sign-off (ps)           +16.3 /     +16.1 /     +16.3 /     +15.9 /
                                            +4.8        +1.5        +3.9        +6.5
==========================================  ==========  ==========  ==========  ==========

- 7a judged each move by the hold slack through the branch at FF before the move, less the run's
  early delay at FF. The hold slack fell from +6.5 to +4.8 ps.
- A run between 7a and 7b, judged as 7a but in three rounds and with gate copies, ended with the
  flow's own hold slack at 2.4 ps and was not judged by sign-off. It led to 7b's way of judging.
- 7b judged each move with the move in place, at every corner, so that each move sees those
  before it. It also copied gates and repeated the reading up to three times, because a move can
  leave another path through hold buffers as the end's worst. (Lane 8's ``s1_pick_big`` took a
  second move in round 2.) Sign-off's hold then read +1.5 ps, on ``lc_tdata[119]`` to
  ``u_lc_intake/data_0[119]``, whose input buffer ``input455`` the trim had moved ahead of one hold
  buffer. The flow read 6.8 ps there after the move.
- 7c kept 10 ps. Sign-off's worst hold, +3.9 ps, was again a receive port's path
  (``lc_tdata[29]`` to ``u_lc_intake/data_1[29]``), moved twice.
- 7d leaves the paths from the ports alone. Their hold budgets are the neighbours' delays, and
  the flow's hold read up to 5 ps above sign-off's there after a move. This is the bin's layout.

In 7d the trim moved 282 branches (61 ahead of part of their run) and copied five gates: two lane
inverters and three buffers of the template macro's write data and lane 1's shift. It took out 400
hold buffers and routed 299 nets again, with 0 router violations. The third round still moved two
branches, and the trim stops there. The routed netlist was proved equivalent to the bin's RTL
(``make equiv``, 17 s).

``make hold-on-setup`` on the 7d sign-off parasitics gave these figures:

============================================  ==============  ==============
Figure                                        Bin sign-off 1  Run 7d
============================================  ==============  ==============
Setup ends within 100 ps at SS                2,232           2,006
Of those from registers                       709             484
Of those, through hold buffers                288             50
Of those, not needing them at FF              211             14
============================================  ==============  ==============

Of those 14, thirteen are ends of the intakes' read pointers in the step tracker (one buffer of
11.5 to 19.6 ps). The hold paths there keep 14.3 to 23.1 ps through the buffer, so without it they
would keep less than the trim's 10 ps. The last is lane 0's ``s1_pick_big`` at +100.0 ps, on the
edge of the window. Of the 1,522 ends from the ports, 1,422 still run through hold buffers, which
the trim leaves alone.

Bin sign-off 2
--------------

Run 7d's layout (routed DEF sha256 ``b3765d9d...``) was judged whole in the working tree at commit
``84722da`` with ``signoff run signoff/coe_1200.toml --record``, then the bin's own checks of
``make bin-signoff``. The figures went into ``runs/signoff.csv`` at commit ``3149884``.

::

    PASS  frozen       5 of 5 items passed, 312 s
    PASS  slack        36 of 36 items passed, 278 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  sdc          23 of 23 items passed, 2398 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coe_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ============================  ============================
Figure                                         Bin sign-off 1                Bin sign-off 2
=============================================  ============================  ============================
Setup slack, func SS                           +16.0 ps                      +15.9 ps
Hold slack, worst of both modes (FF)           +6.5 ps                       +6.5 ps
Logic cells routed                             93,963                        93,568
SLVT share                                     14.06%                        14.11%
Slowest clock transition at SS                 51.3 ps                       51.3 ps
Power, workload at TT (sign-off)               205.8 mW                      205.8 mW
Standard cells, workload / idle at TT          57.446 / 1.683 mW             57.373 / 1.683 mW
Idle to workload ratio                         2.93%                         2.93%
Static drop, VDD / VSS                         1.44% / 1.30%                 1.41% / 1.30%
Worst data transition at SS                    102.1 ps                      102.1 ps
Router violations after detailed routing       0                             0
=============================================  ============================  ============================

The drop peaks on VDD at the clock buffer ``clkbuf_leaf_2_u_psum__0002_`` (x 117.6, y 32.7 um),
and on VSS at the step tracker's configuration macro. Every own check passed, 19 of 19
(``build/checks-1200/summary``), as listed under bin sign-off 1: routed layout in both modes with
its bad cases, SLVT share, clock slew, idle power, equivalence, scan shift (36 chains, 18,487
flip-flops), four-state, idle clock gates, the floorplan and scan check (14 passed) and the builder
comparison with its bad cases. ``make bin-clock-report`` on this run's parasitics gave the clock
figures of bin sign-off 1 unchanged (``core_clk`` mean insertion 350.4 ps at SS, skew 33.7 ps),
since the trim leaves the tree as it is.

Lane 8's loop, the example of a shared segment in release 1.1, gained from the trim. A timing
session on this run's SS parasitics (a query typed for this record, not a make target), with the
bin's functional constraints and the grade, finds the worst setup path to ``lane[8].u_lane/s1_pick_big`` at +114.3 ps, from ``s4_sum[15]``. The
path from ``s4_sum[13]`` keeps +171.4 ps. Bin sign-off 1 read +71.0 ps on that loop.
