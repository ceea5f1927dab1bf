Global routing: hold buffers and congestion
===========================================

The first global route met its capacity after ten rounds (48 gcell edges over the adjusted
capacity, all with free tracks). The repair that follows it then inserted 5,563 buffers for slew,
utilization reached 78.6%, and the route stopped with GRT-0232 (routing congestion too high).
The router reported 18% of the die over what detailed routing can fill, up to 423% near
(25.1, 69.5) um, and 5,724 nets that had to cross the edge of the area from (26.8, 47.3) to
(41.0, 102.6) um, beside the step-state and topology macros. Its lines are kept with the other
log excerpts in ``tools/``.

Most of the growth came from hold repair after the tree, which had added 13,737 ``BUFx2`` cells,
nearly all on scan links at the fast corner. The delay cells ``HB*xp67`` were barred by the
pattern that keeps weak cells out. They are now free in the layout, and the hold margin went from
10 ps to 5 ps. The west band next to the step-state macros is still the tightest area.

===================================  ========  =================
Figure                               Before    After
===================================  ========  =================
hold buffers after the tree          13,737    6,422
utilization after the repair         78.6%     75.4%
buffers from repair at global route  5,563     19
overflow at the end                  GRT-0232  0 (tightest 102%)
setup WNS after repair               n/a       +12.8 ps
hold WNS after repair                n/a       +6.8 ps
===================================  ========  =================

Slack is the flow's estimate from global-route parasitics at the worse of the two corners.
