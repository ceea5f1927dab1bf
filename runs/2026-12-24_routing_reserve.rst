Global routing without overflow
===============================

Global routing of layout 7 ended its first pass 76 tracks over the adjusted capacity on 74 gcell
edges (55 tracks on M6), and its last reroute, after the repairs, 5 tracks over on 5 edges. Every
such edge still had free tracks, and detailed routing ended clean, but the stage did not end without
overflow. The overflow lay in three places. M6 was short across the south end of partial-sum word 7
and the template macro, where it is the only horizontal layer over the macros. At the west edge, the
receive and local headers (x 3 to 7 um, y 55 to 71 um) put many of the 1,158 pins' nets beside the
intakes' own wiring on M4 and M6. The third place was the top of the topology macro, which the nets
of the pins beside it cross.

Trials
------

Each trial was built from the same netlist to global routing in a folder of its own, on four to
six threads, and judged by the router's congestion summary: the tracks by which gcell edges exceed
the capacity left after the layer reserve, at the first pass and after the last reroute of the
stage. The router's own lines are kept with the other log excerpts in ``tools/``.

====================================================  ============  ============
Layout change                                         Tracks over,  Tracks over,
                                                      first pass    end of stage
====================================================  ============  ============
none (layout 7)                                       76            5
macros joined by stacks from each M4 stripe to M9     310           73
placement aims its trial routes at 90% of capacity    90            21
half-density placement strip along the west edge      1,221         not run
placement aims at 80%                                 59            1
reserve of M4 to M7 at 15%, M2 30%, M3 25%            20            1
reserve of M4 to M7 at 15%                            18            1
placement at 80% and reserve of M4 to M7 at 15%       11            0
====================================================  ============  ============

The stacks straight from each macro stripe to M9 keep power off M5, as the specification asks,
but close M5 to M7 at every crossing, and the overflow grew fourfold. The M5 straps over the
macros therefore stay, as a departure from the specification that the plan states. The strip
along the west edge was read as a full blockage by the detailed placer and then pushed the
intakes away from their pins (2,993 slew misses at global routing); the trial was stopped.

Fix
---

The placer now aims its trial routes at 80% of capacity (``-routability_target_rc_metric 0.8``),
so it swells cells at the macros' pin edges and at the west pins before the tree and the hold
repair add their buffers there. The reserve that global routing keeps on M4 to M7 is 15% in place
of the platform's 25%. These layers hold only the macros' and the ports' pins; M2 and M3, where
the cells' pins are reached, keep 25%. Neither change alone cleared the last edge; together the
stage ends without overflow. Its first pass still leaves 11 edges one track over (all on M6 at the pin edges
of word 7 and the template macro), which the reroutes after repair clear.

Note that the router's congestion reports after the repairs (``congestion_post_*.rpt``) repeat the
markers of the first pass when a reroute ends with none, and its log says so.

Repair on the routed wires
--------------------------

The first routing of the new placement passed sign-off slack but failed electrical on one net:
six pins of the net behind ``rebuffer7187`` in lane 5 reached 111.2 ps at SS against the 110 ps
limit, although repair before routing had aimed 20% under it. The flow now repairs on the
extracted wires right after detailed routing, while the router's V1 keepouts are still in place,
aiming 10% under the slew and capacitance limits. On layout 8 that resized 14 cells, added 2
buffers and padded 366 endpoints that met hold narrowly, rerouted 395 nets, and ended with no
router violation and no pin over a limit in the router's own extraction. The script and the
router's lines are in ``tools/``.

Results
-------

================================  ==============  ==============
Figure                            Layout 7        Layout 8
================================  ==============  ==============
tracks over, first pass           76              11
tracks over, end of stage         5               0
router DRC after detailed route   0               0
placed cells (taps aside)         80,808          80,902
utilization after placement       n/r             71.1%
setup, sign-off, func SS          +24.2 ps        +17.7 ps
hold, sign-off, func FF           +5.1 ps         +4.9 ps
worst slew at SS, sign-off        104.7 ps        105.2 ps
================================  ==============  ==============

Layout 8 is the layout of the commit that adds this record. Its sign-off figures come from
``signoff run --only slack,electrical`` on that layout; the whole sign-off run of it is recorded
apart.
