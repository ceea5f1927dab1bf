Runs
====

Slack is in ps, at the worse of the slow (SS) and fast (FF) corners, and is the flow's estimate
unless the row says sign-off. Sign-off rows give the functional mode at one corner, except the whole
sign-off rows, which give the worst hold over both modes. Area is the
utilization of the core by cells, taps and macros. Overflow is what global routing left at its
end. A cts+grt row gives slack after the clock tree and overflow after global routing. DRC is
the count of the router's own checker.

==========  ==========================  ===========  ======  ===  ========  ========  ======  =====
Date        Run                         Stage        WNS     TNS  Hold WNS  Overflow  DRC     Area
==========  ==========================  ===========  ======  ===  ========  ========  ======  =====
2026-12-23  placement                   place        +51.0   0    n/a       n/a       n/a     70.7%
2026-12-23  star trunk                  cts          +2.0    0    -148.3    n/a       n/a     n/r
2026-12-23  fixed step balance          cts          -260.3  n/r  -141.2    n/a       n/a     n/r
2026-12-23  measured balance            cts          -17.2   n/r  -21.3     n/a       n/a     n/r
2026-12-23  stitch by gate              cts          +18.8   0    +9.9      n/a       n/a     n/r
2026-12-23  leaf fanout 4               cts          +4.0    0    +10.0     n/a       n/a     n/r
2026-12-24  grt1                        grt, failed  n/a     n/a  n/a       GRT-0232  n/a     78.6%
2026-12-24  delay cells for hold        grt          +12.8   0    +6.8      0         n/a     75.4%
2026-12-24  route1                      route        n/a     n/a  n/a       0         18,340  75%
2026-12-24  route2, one-row V8 vias     route        n/a     n/a  n/a       0         1,585   75%
2026-12-24  route2, sign-off, func SS   route        +25.0   0    +11.4     0         1,585   75%
2026-12-24  route2, sign-off, func FF   route        +189.8  0    +3.9      0         1,585   75%
2026-12-24  route3, regfiles on tracks  grt          +9.9    0    +6.4      0         n/a     73.6%
2026-12-24  route3, sign-off, func SS   route        +16.0   0    +18.3     0         0       74%
2026-12-24  route3, sign-off, func FF   route        +200.9  0    +3.9      0         0       74%
2026-12-24  route4, enable repair       grt          +9.5    0    +5.2      0         n/a     74.6%
2026-12-24  route4, sign-off, func SS   route        +16.1   0    +19.7     0         0       74%
2026-12-24  route4, sign-off, func FF   route        +189.0  0    +2.6      0         0       74%
2026-12-24  whole sign-off, both modes  route        +16.1   0    -14.3     0         0       74%
2026-12-24  route5, grid, flow SDC      cts+grt      +6.7    0    +5.2      79        n/a     n/r
2026-12-24  route5, sign-off, both      route        +15.3   0    +6.2      79        0       n/r
2026-12-24  route6, M9 3.2 um           cts+grt      +5.6    0    +5.3      76        n/a     n/r
2026-12-24  route6, sign-off, both      route        +24.2   0    +5.1      76        0       71.0%
2026-12-24  route7, one-cut rail vias   route        +24.2   0    +5.1      76        0       71.0%
2026-12-24  whole sign-off 2 (route7)   route        +24.2   0    +5.1      76        0       71.0%
2026-12-24  whole sign-off 3, PASS      route        +24.2   0    +5.1      76        0       71.0%
2026-12-24  trial, stacks to M9         cts+grt      n/r     n/r  n/r       73        n/a     n/r
2026-12-24  trial, placement aim 90%    cts+grt      n/r     n/r  n/r       21        n/a     n/r
2026-12-24  trial, west strip           grt, halted  n/a     n/a  n/a       1,221     n/a     n/r
2026-12-24  trial, placement aim 80%    cts+grt      +20.0   0    +6.0      1         n/a     n/r
2026-12-24  trial, reserve 15% M4-M7    cts+grt      +15.0   0    +6.1      1         n/a     75.0%
2026-12-24  route8, aim and reserve     cts+grt      +12.7   0    +5.6      0         n/a     75.6%
2026-12-24  route8, sign-off, 6 slew    route        +20.0   0    +4.9      0         0       75.6%
2026-12-24  route8 repaired, sign-off   route        +17.7   0    +4.9      0         0       75.6%
2026-12-24  whole sign-off 4, PASS      route        +17.7   0    +4.9      0         0       75.4%
2026-12-24  stacks at every crossing    cts+grt      +12.2   0    +6.1      17        n/a     75.4%
2026-12-24  stacks 1, pin edges 1.5 um  cts+grt      +13.4   0    +6.7      3         n/a     75.5%
2026-12-24  stacks 2, checkerboard      cts+grt      +11.0   0    +5.5      7         n/a     75.1%
2026-12-24  stacks 3, layout 9          cts+grt      +6.6    0    +5.7      1         n/a     75.1%
2026-12-24  route9, sign-off            route        +26.6   0    +3.3      1         0       75.1%
2026-12-24  whole sign-off 5, PASS      route        +26.6   0    +3.3      1         0       74.8%
2026-12-24  ECO 1 edit 1, sign-off      eco          -8.1    n/r  +3.8      n/a       0       n/r
2026-12-24  ECO 1 edit 2, sign-off      eco          +25.3   0    +3.5      n/a       0       n/r
2026-12-24  ECO 1 edit 3, sign-off      eco          +25.3   0    +3.3      n/a       0       n/r
2026-12-25  release 1.1 sign-off, PASS  eco          +25.3   0    +3.3      n/a       0       74.9%
2026-12-25  bin run 1, 1.1 settings     cts+grt      -50.4   n/r  n/r       26        24      n/r
2026-12-25  bin run 2, gate balance     cts          -22.2   n/r  n/r       n/a       n/a     n/r
2026-12-25  bin run 3, late ready       cts+grt      -49.2   n/r  n/r       25        n/a     n/r
2026-12-25  bin run 4, price from env   cts+grt      -49.2   n/r  n/r       25        n/a     n/r
2026-12-25  bin run 5, repair, SLVT     cts+grt      -11.7   n/r  n/r       116       n/a     n/r
2026-12-25  bin run 5, sign-off         route        +16.0   0    +6.5      116       0       n/r
2026-12-25  bin run 6, intake keep      cts+grt      -24.1   n/r  n/r       n/r       n/a     n/r
2026-12-25  bin sign-off 1, PASS        route        +16.0   0    +6.5      116       0       n/r
2026-12-25  release 1.2 sign-off, PASS  route        +16.0   0    +6.5      116       0       n/r
2026-12-25  bin hold trim trial         eco          +16.1   0    +6.5      n/a       0       n/r
2026-12-25  bin branch move trial       eco          +16.0   0    +6.5      n/a       0       n/r
2026-12-25  bin run 7a, trim all ends   route        +16.3   0    +4.8      116       0       n/r
2026-12-25  bin run 7b, in place        route        +16.1   0    +1.5      116       0       n/r
2026-12-25  bin run 7c, 10 ps margin    route        +16.3   0    +3.9      116       0       n/r
2026-12-25  bin run 7d, register ends   route        +15.9   0    +6.5      116       0       n/r
2026-12-25  bin sign-off 2, PASS        route        +15.9   0    +6.5      116       0       n/r
2026-12-25  release 1.2 second, PASS    route        +15.9   0    +6.5      116       0       n/r
2026-12-25  base a1, macro reserve      grt          -25.3   n/r  n/r       1,911     n/a     n/r
2026-12-25  base a2, east channels      grt          -15.4   n/r  n/r       44        n/a     n/r
2026-12-25  base a3, all channels       grt          n/r     n/r  n/r       110       n/a     n/r
2026-12-25  base a4, two per row        grt          -34.9   n/r  n/r       58        n/a     n/r
2026-12-25  base layout 1, sign-off     route        -4.0    -4   +5.2      74        0       n/r
2026-12-25  base layout 2, sign-off     route        -4.4    -4   +5.2      44        0       n/r
2026-12-25  base layout 3, sign-off     route        +12.1   0    +3.3      99        0       75.8%
2026-12-26  release 1.4, layout 10      route        +26.8   0    +3.6      12        0       75.2%
2026-12-26  release 1.4, ECO 1          route        +27.3   0    +3.2      n/a       0       75.3%
2026-12-26  release 1.4, bin            route        +22.9   0    +0.4      10        0       74.9%
2026-12-26  release 1.4, base           route        +37.0   0    +4.7      18        0       75.8%
2026-12-26  1.4 second, layout 10       route        +26.8   0    +3.6      12        0       75.2%
2026-12-26  1.4 second, ECO 1           route        +27.3   0    +3.2      n/a       0       75.3%
2026-12-26  1.4 second, bin             route        +22.9   0    +0.4      10        0       74.9%
2026-12-26  1.4 second, base            route        +37.0   0    +4.7      18        0       75.8%
==========  ==========================  ===========  ======  ===  ========  ========  ======  =====

Up to route7 the overflow is that of global routing's first pass. From the trials on, it is that
of the end of the stage, after the reroutes that follow the repairs, except for the stopped trial,
which never got there (its figure is the first pass). The first pass of route8 left 11, and
those of the stack trials 66, 55, 33 and 22.

n/r: not recorded, because the next run of the stage overwrote its log. The records of the runs
that decided something are in this folder.

The bin run 7 rows are ``signoff run signoff/coe_1200.toml --only slack,electrical`` on each
attempt of the hold trim (``runs/2026-12-25_bin1200.rst``).

The ECO edit rows are ``signoff run signoff/coe_eco.toml --only frozen,slack,electrical`` on each
edit of the routed 1.0 database (``runs/2026-12-24_eco1.rst``). Release 1.1 sign-off is
``make signoff`` of both layouts in a clean clone (``runs/2026-12-25_release11.rst``); its row
gives the ECO's layout, whose worst hold is over both modes. The ECO stage has no global routing of its
own, and DRC is the router's count after the stage.

The bin rows are the 1.2 GHz bin at 833 ps (``runs/2026-12-25_bin1200.rst``). Their cts+grt slack
is that of global routing, except run 2, which was judged after the tree. Bin sign-off 1 is the
whole sign-off command and the own checks on run 5's layout in the working tree, and release 1.2
sign-off the run of ``make signoff`` of all three layouts in a clean clone
(``runs/2026-12-25_release12.rst``), whose row gives the bin.

The base rows are the base for metal-only changes at 833 ps (``runs/2026-12-25_spare_base.rst``).
Its attempt rows a1 to a4 ran to global routing on layout 1's spares, and their slack is the flow's
worst at global routing. The sign-off rows of the base are ``signoff run signoff/coe_spare.toml
--only slack,electrical`` on the routed layout.

The release 1.4 rows are the whole sign-off command on each layout in release 1.4 sign-off
(``runs/2026-12-26_release14.rst``), laid out again from RTL with the completion queue's tenth
entry; their overflow is that of ``make congestion-picture``, and ECO 1 has no global routing
of its own.

The 1.4 second rows are the whole sign-off command on each layout in release 1.4 second sign-off
(``runs/2026-12-26_release14_second.rst``), on the same routed DEFs as the release 1.4 rows, whose
overflow they repeat.
