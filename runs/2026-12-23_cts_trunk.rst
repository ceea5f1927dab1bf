Clock tree: trunk, balance and scan order
=========================================

The first tree had a trunk of eight buffers, each at the middle of up to eight root gates and all
driven by one buffer beside the ``core_clk`` port. The tree builder then built the tree below each
of the 64 gates on its own. Three faults showed after the tree.

The star from the port buffer was too long for one driver. The inputs of the eight trunk buffers
saw up to 230 ps of slew against the 60 ps limit::

  clock_trunk_core_clk_1_5/A             60.00  230.03 -170.03 (VIOLATED)
  clock_trunk_core_clk_root/Y            60.00   87.14  -27.14 (VIOLATED)

The trunk is now a binary tree of buffers, each at the middle of the two it drives, above leaf
buffers that drive four gates at most. Every gate sees the same depth, and no clock pin was over
the limit after this change (the leaves drove eight gates at first, which left gate clock pins at
62 ps).

The tree builder does not balance one gated branch against another. The latency below a gate
ran from 4 ps (two registers) to 164 ps (the tracker pipeline gate, 2,376 registers), and hold
repair ran out of buffers at -148 ps. Delay buffers (``BUFx4``) now go in below each early gate,
until the mean arrival at its registers meets that of the latest branch. A first try with a fixed
15 ps a buffer overshot in every round, added 801 buffers and made setup -260 ps. The target is
now fixed in the first round, which assumes 30 ps a buffer, and later rounds use the delay that
the buffers already placed gave (26 to 28 ps).

After the balance most hold misses were on scan inputs. The chains had been cut from strips of
flops in x order, so nearly every link joined two branches. The stitch now orders the flops by
clock gate and snakes through each gate's flops in 5 um columns, so that few links cross a branch.

=====================  =========  ==========  =================  ==============  ============
Run                    WNS (ps)   Hold (ps)   Hold endpoints     Hold buffers    Skew (ps)
=====================  =========  ==========  =================  ==============  ============
star trunk             +2.0       -148.3      17,980             17,292 (limit)  4 to 164
fixed step balance     -260.3     -141.2      19,243             17,445          overshot
measured balance       -17.2      -21.3       14,450             17,006 (limit)  373 to 400
stitch by gate         +18.8      +9.9        5,917              13,229          373 to 400
leaf fanout 4          +4.0       +10.0       5,729              13,737          377 to 403
=====================  =========  ==========  =================  ==============  ============

Slack is the flow's estimate after repair, at the worse of the slow and fast corners. Skew is the
spread of the branch means of ``core_clk`` at the slow corner with the late derate. These runs
used ``BUFx2`` hold buffers and a hold margin of 10 ps. The tree's latency was not compared with
the macros' clock pins in particular, and was not measured after routing in these runs.
