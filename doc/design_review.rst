Orsayn-COE design review
========================

The design plan and the interface specification were reviewed against the
block's requirements by working concrete cases through them step by step:
area and pin counts against the floorplan, timing budgets across ports and
corners, the clock and power plans, and the pipeline hazards. Rows DR-01
to DR-12 come from the first review of the plan and rows R2-01 to R2-07 from
a second one. Rows MAP-01 to MAP-14 apply the items of the Address Map
Checklist (section 7) to the register window of the interface specification
(section Register window), and were worked again for ECO 1, which makes the
``ERRCNT`` words clear on a write and changes ``ID``. Rows MAP-15 to MAP-21
are cases that ECO 1 raises, and rows R3-01 and R3-02 come from a review of
ECO 1 against the requirements and the specification by concrete cases (an
address sweep of every word offset, the clear against rejections in every
pipeline position, at saturation, across both resets, and the bubble's effect
on the macros, forward paths and clock gates), which found no functional
fault. Rows R4-01 to R4-04 come from a review of the two timing patches of
the 1.2 GHz bin against the work-request builder of release 1.1, by worked
cases, a proof with registers matched and a random comparison of both
builders side by side; it found no fault. Rows R5-01 to R5-09 come from a
review of the spare-cell plan of the base for metal-only changes, by worked
cases on the first routed base: a change at a lane, at the work-request
builder and at the register window, and the routing room and tie nets at
three clusters. Row R6-01 is the credit fault that made the completion queue
ten entries deep, and rows R6-02 to R6-06 come from a review of that change
against the requirements and the plan, by worked cases: one-chunk windows at
the full rate, each output held, barriers, long windows, core reset, the
latency bound, the east band and the clock plan. Severity is high for a
wrong result, a loss or a hang in normal traffic, medium for a wrong budget
or a fault in a corner case, low for a limitation, and none where the item
holds.

A bench run is a run of the top-level testbench under that name. The sign-off
command runs every bench run on the RTL and again, from three random start
states and from all ones, on the synthesized and the routed netlists. A
sign-off check is an item of that command, and an own check is a check of
the project's Makefile. The last column names the run in which the covering
test was seen passing.

=====================  ==============================================  ==========================================
Run                    Record                                          What ran
=====================  ==============================================  ==========================================
whole sign-off 5       Release 1.0: whole sign-off and views from a    ``make signoff`` in a clean clone of
                       clean checkout                                  commit ``f7f8c4d`` (layout 9): every
                                                                       bench run, the whole sign-off command
                                                                       (``SIGNOFF PASS``, 28 passed) and the
                                                                       own checks on the routed layout
release 1.1 sign-off   Release 1.1: sign-off from a clean checkout     ``make signoff`` in a clean clone of
                                                                       commit ``4376d59``: both layouts, every
                                                                       bench run of both benches, the whole
                                                                       sign-off command on each (``SIGNOFF
                                                                       PASS``, 28 and 29 passed) and the own
                                                                       checks on each routed layout
ECO 1 sign-off         Release 1.1: sign-off from a clean checkout     ``make eco-signoff`` in a clean clone of
                                                                       commit ``b4fabad``: every bench run of
                                                                       the ECO's bench on its RTL and netlists,
                                                                       and the whole sign-off command with the
                                                                       ECO's configuration (28 passed, record
                                                                       recorded afterwards)
release 1.2 second     Release 1.2: second sign-off from a clean       ``make signoff`` in a clean clone of
sign-off               checkout                                        commit ``3149884``: all three layouts,
                                                                       the bin with its hold trim, the whole
                                                                       sign-off command on each (``SIGNOFF
                                                                       PASS``, 28, 29 and 29 passed) and the
                                                                       own checks on each
release 1.2 sign-off   Release 1.2: sign-off from a clean checkout     ``make signoff`` in a clean clone of
                                                                       commit ``963310a``: all three layouts,
                                                                       the whole sign-off command on each
                                                                       (``SIGNOFF PASS``, 28, 29 and 29
                                                                       passed) and the own checks on each
bin sign-off 1         The 1.2 GHz bin: layout runs                    the whole sign-off command with the
                                                                       bin's configuration (``SIGNOFF PASS``,
                                                                       29 passed) and the bin's own checks on
                                                                       its routed layout, in the working tree
release 1.3 sign-off   Release 1.3: sign-off from a clean checkout     ``make signoff`` in a clean clone of
                                                                       commit ``4ee5368``: all four layouts,
                                                                       the whole sign-off command on each
                                                                       (``SIGNOFF PASS``, 28, 29, 29 and 29
                                                                       passed) and the own checks on each,
                                                                       the spare check on the base among them
base sign-off 1        The base for metal-only changes: layout runs    the whole sign-off command with
                                                                       ``signoff/coe_spare.toml --record``
                                                                       (``SIGNOFF PASS``, 29 passed) and the
                                                                       base's own checks on base layout 3, in
                                                                       the working tree
release 1.4 sign-off   Release 1.4: the completion queue's tenth       ``make signoff`` in a clean clone of
                       entry                                           commit ``c42cf52``: all four layouts
                                                                       laid out again, the whole sign-off
                                                                       command on each and the own checks on
                                                                       each; open on the locked backpressure
                                                                       run, which then followed nine
                                                                       completion entries
release 1.4 second     Release 1.4: second sign-off from a clean       ``make signoff`` in a clean clone of
sign-off               checkout                                        commit ``5bf5105``: all four layouts,
                                                                       the whole sign-off command on each
                                                                       (``SIGNOFF PASS``, 27, 28, 28 and 28
                                                                       passed) and the own checks on each
CI at ``02913f4``      none (README, section Status)                   ``make ci`` in a fresh clone of commit
                                                                       ``02913f4``, the same layout: 18 of 18
                                                                       steps passed, the floorplan check among
                                                                       them
=====================  ==============================================  ==========================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 26 20 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-01
     - Collective 1 has window base 8, so its chunk 0 is buffer chunk 8 in
       row 4. The base came from the configuration macro after e2, too late
       for the partial-sum address sampled at e2, so row 0 was read and
       collective 0's sum was added.
     - high
     - The window bases and sizes are flip-flops, and IS forms the absolute
       chunk, row and half before e1.
     - bench runs interleave (two bases beat by beat) and barrier; sign-off
       slack
     - fixed, passed in whole sign-off 5
   * - DR-02
     - A leaf with no children and a four-chunk window gets ``lc_`` beats
       for chunks 0 to 3 in consecutive cycles. Each reads the progress word
       before the previous one has written it, so chunks completed ends at 2
       and the step never advances.
     - high
     - The OP write data of the two beats ahead is forwarded to a beat of the
       same collective, and a read that meets a write of its row is
       discarded.
     - bench runs workload and templates
     - fixed, passed in whole sign-off 5
   * - DR-03
     - After idle a beat transfers at e0 while a registered gate enable opens
       only for e1, so its data and tag are lost while the control records an
       entry. The first AHB-Lite address phase after idle is lost alike.
     - high
     - The intake gates are enabled by the port transfer and the
       address-phase gate by ``hsel``, ``htrans`` and ``hready``, timed as
       clock-gating checks.
     - bench run idle; sign-off slack, whose worst setup path at SS ends at
       a gate enable (+26.6 ps)
     - fixed, passed in whole sign-off 5
   * - DR-04
     - A reset during idle sees no clock edge behind closed gates, so
       enables and counters keep their values, and gated registers stay
       unknown in a four-state simulation.
     - high
     - Each gate is forced open while its domain's reset is asserted, and the
       time is part of each reset's minimum length.
     - bench runs idle (reset while idle with a count pending) and resets;
       own check four-state
     - fixed, passed in whole sign-off 5
   * - DR-05
     - A collective needs three arrivals per chunk. After one child has
       contributed to chunk 2, software disables it, rewrites its tree and
       enables it, and the stale count completes chunk 2 one arrival early.
     - high
     - Configuration writes to an enabled collective answer ERROR. The enable
       clears the window's counters before it completes, and a disable
       completes after the collective's last beat has left WB.
     - bench run abort
     - fixed, passed in whole sign-off 5
   * - DR-06
     - The credit rule needs nine entries in each queue, about 7,500
       flip-flops. With hold multiplexers they take about 18,000 cells
       against 9,500 budgeted and do not fit a 43 um east band beside the
       84 um template macro.
     - high
     - Nine entries, each behind its own root gate instead of hold
       multiplexers, in an east band of about 60 um with the template macro
       flush with the south edge.
     - bench run backpressure (9 to 13 sends held while the outputs are
       stalled); own check floorplan (bands, placed utilization 71.1%)
     - fixed, bench passed in whole sign-off 5, floorplan in CI at
       ``02913f4``
   * - DR-07
     - ``rx_`` carries two children's beats interleaved chunk by chunk. Each
       second beat waits four cycles for its chunk and holds the beats
       behind it, so ``rx_`` runs at 0.25 to 0.4 beats per cycle.
     - medium
     - The intakes stay in order, the other intake issues while one waits,
       and the specification states both rates, one beat per cycle and one
       every four cycles for back-to-back beats of one chunk.
     - bench runs workload (1,000 beats per 1,000 cycles) and interleave
       (400); sign-off goal reduce rate
     - fixed, passed in whole sign-off 5
   * - DR-08
     - At the root the last send of a step and the step's completion are
       queued in one cycle. With ``wr_ready`` low and ``cpl_ready`` high the
       host sees the completion before the result has been sent.
     - medium
     - A completion is presented only after the send entries queued before
       it, or in the same cycle, have transferred.
     - bench runs backpressure and barrier
     - fixed, passed in whole sign-off 5
   * - DR-09
     - ``hresetn`` rises and the master starts a write in the next cycle.
       Behind a reset synchronizer the address phase is lost and answered
       OKAY, and an unmapped read also answers OKAY.
     - medium
     - The register window takes ``hresetn`` directly. Only its copy for the
       core side is synchronized.
     - bench run resets
     - fixed, passed in whole sign-off 5
   * - DR-10
     - The stage budget was stated as 790 ps where the derated
       clock-to-output leaves about 750 ps. The macro read is 272 ps, not
       259, the ``lc_`` and ``cpl_`` budgets were 28 and 27 ps too generous,
       and the payload transfer at e9 leaves no spare cycle.
     - medium
     - The budgets are restated in the design plan (section Sizes and
       margins).
     - sign-off slack (+26.6 ps setup at SS, +3.3 ps hold at FF) and clocks
       (port skew); bench run workload (9 cycles), sign-off goal latency
     - fixed, passed in whole sign-off 5
   * - DR-11
     - The grid was sized for the macros' 84 mW alone. The clock and logic
       power of about 19,000 flip-flops adds at least 40 mW, so a grid that
       just met 2% would read about 3%.
     - medium
     - The grid is derived for the power that sign-off reads, the macros
       plus the workload's cell power (196.5 mW).
     - sign-off ir on layout 9 (1.29% VDD, 1.26% VSS, with the macros fed
       on M8 and M9 only)
     - fixed, passed within 2% on layout 9 (Macro supplies on M8 and M9);
       over the plan's 1% share of the block, listed as open
   * - DR-12
     - Four macro pairs took 115 of 129 um in the middle of the north edge,
       which left no room for the register window and crossing against the
       edge.
     - medium
     - The register window, crossing and AHB-Lite pins are in the north-west
       corner, and ``core_clk`` enters above the north macro row.
     - own check floorplan (pin sides and macro regions)
     - fixed, passed in CI at ``02913f4``
   * - R2-01
     - Both copies of the block carried the same fixed window base, so the
       DPU could not give them separate windows and one access reached both
       engines.
     - high
     - A static 16-bit input ``hbase`` is compared with ``haddr[31:16]``, and
       each instance gets its own value.
     - bench run map (the map again at another base)
     - fixed, passed in whole sign-off 5
   * - R2-02
     - A beat of chunk X is rejected at OP, and a good beat of X issues four
       cycles later, in the forward slot. It takes the rejected beat's S4
       value as its partial sum, so the rejected data enters the result.
     - high
     - The forward is used only when the producing beat passed its OP
       checks. Otherwise the macro value is used, which is already current.
     - bench run rejects (a bad then a good beat on one chunk at every
       spacing)
     - fixed, passed in whole sign-off 5
   * - R2-03
     - A child that runs one step ahead sends its step s+1 beat before this
       rank has completed step s. The beat is rejected, the child does not
       send it again, and the collective hangs.
     - medium
     - None in the engine, because keeping the beat would need a second
       partial sum per chunk. The specification makes this flow control
       between ranks (step s+1 only after the parent completed step s,
       separate collectives for overlapping operations), and the engine
       rejects the early beat and reports it by an error completion.
     - bench run rejects (class 4, step)
     - no fix, the rejection passed in whole sign-off 5
   * - R2-04
     - A collective is disabled with two of its four chunks completed and
       then enabled again. The progress word still counts two, so the next
       step completes after two chunks.
     - high
     - The enable writes zero to chunks completed and steps completed in the
       progress word. The step stays as written.
     - bench run abort
     - fixed, passed in whole sign-off 5
   * - R2-05
     - A template write, a read-modify-write of the single-port macro, holds
       the port for two cycles just as a completing chunk's lookup samples
       its address at e7. The lanes cannot stall, so the lookup cannot wait.
     - high
     - Two issue bubbles are inserted at IS for each template
       read-modify-write, and the port is granted when they reach S3. The
       topology and step-state macros are served alike.
     - bench run templates (register accesses against back-to-back last
       beats)
     - fixed, passed in whole sign-off 5
   * - R2-06
     - ``rx_`` holds a beat for chunk Y at its head, waiting for Y's sum, and
       behind it a beat for chunk X. ``lc_`` accepts a later beat for X and
       issues it while ``rx_`` waits, so X's FP32 sum is formed out of
       acceptance order.
     - high
     - A beat waits at IS while the other intake's buffer holds an
       earlier-accepted beat for the same collective and chunk, ``rx_``
       first on a tie.
     - bench run interleave (FP32 sums that only acceptance order gets
       right)
     - fixed, passed in whole sign-off 5
   * - R2-07
     - A beat of chunk 2r issues six cycles after a non-last beat of chunk
       2r+1, so the macro row r is read at the edge at which its other half
       is written. The hazard rule compared chunks, not rows, and what the
       macro returns then is not specified.
     - medium
     - Window bases are even, so the two chunks of a row belong to one
       collective, and a beat waits one cycle while the other chunk of its
       row is in S3 and will be written. ENABLE of an odd base answers ERROR.
     - bench runs map (odd base refused) and workload (odd window sizes)
     - fixed, passed in whole sign-off 5
   * - MAP-01
     - A region whose base is not a multiple of its size would let the low
       offset bits select the wrong word.
     - none
     - Holds. The engine registers (0x0000, 256 B), collective region
       (0x0800, 2 KiB), topology (0x2000, 2 KiB), templates (0x4000, 4 KiB)
       and the 64 KiB window at ``hbase`` x 0x10000 are each aligned to
       their size.
     - bench run map
     - holds, passed in whole sign-off 5
   * - MAP-02
     - Two targets claiming one address would hide one of them.
     - low
     - The four regions are disjoint and fixed in the decoder. The two
       instances' windows overlap only if both ``hbase`` ties are equal,
       which the block cannot detect, so the integration notes require
       different values.
     - bench run map; the chip's address map
     - holds inside the block, passed in whole sign-off 5; the ties are the
       chip's
   * - MAP-03
     - A region boundary decoded one word off would go unseen without
       probes at each edge.
     - none
     - The bench probes the first and last word of each region and the
       words on either side of it (0x0000, 0x00FC, 0x0100, 0x07FC, 0x0800,
       0x0FFC, 0x1000, 0x1FFC, 0x2000, 0x27FC, 0x2800, 0x3FFC, 0x4000,
       0x4FFC, 0x5000), the last word of the window (0xFFFC), and
       ``haddr[31:16]`` at ``hbase`` - 1 and ``hbase`` + 1. Since ECO 1 the
       engine words 0x0040 to 0x0050 accept writes between words that refuse
       them, so the probes at 0x003C, 0x0040, 0x0050 and 0x0054 are to be
       written as well as read. The inner two must answer OKAY and clear
       their counter only, and the outer two must answer ERROR with every
       counter unchanged.
     - bench run map; ECO bench, run errclear
     - holds in 1.0, passed in whole sign-off 5; passed for ECO 1 in ECO 1
       sign-off
   * - MAP-04
     - A truncated compare of the upper address bits would make the window
       answer at more than one base.
     - none
     - Holds since R2-01. ``haddr[31:16]`` is compared in full with
       ``hbase`` and ``haddr[15:0]`` is decoded in full.
     - bench run map
     - holds, passed in whole sign-off 5
   * - MAP-05
     - A wrong local offset would reach the right region at the wrong
       collective, slot or template.
     - none
     - Holds. Because the regions are aligned, the local index is a bit
       field: collective ``haddr[10:5]`` and word ``haddr[4:2]`` in the
       collective and topology regions, template ``haddr[11:4]`` and word
       ``haddr[3:2]``, and error counter ``haddr[4:2]`` (0 to 4 for
       ``ERRCNT1`` to ``ERRCNT5``). Since ECO 1 the counter index also
       selects the counter that a write clears, so a wrong index would clear
       the count of another class instead of reading it.
     - bench runs map and templates; ECO bench, run errclear
     - holds in 1.0, passed in whole sign-off 5; passed for ECO 1 in ECO 1
       sign-off
   * - MAP-06
     - Byte and word addresses mixed between the map and the decoder would
       make the map four times denser than documented.
     - none
     - Holds. Addresses are byte addresses and only 32-bit word transfers
       are accepted (``hsize`` 2, ``haddr[1:0]`` zero, SINGLE). The core side
       receives the word address ``haddr[15:2]``. In 1.0 every write to
       ``ERRCNT`` was refused as a write to a read-only word. Since ECO 1
       only the format check refuses a narrow, unaligned or burst write
       there, and such a write must answer ERROR and clear nothing. The size
       and burst probes of bench run map target 0x0008, 0x0808 and 0x4010
       only.
     - bench run map; ECO bench, run errclear
     - holds in 1.0, passed in whole sign-off 5; passed for ECO 1 in ECO 1
       sign-off
   * - MAP-07
     - Two addresses reaching one resource would let a stray write change
       it.
     - none
     - Holds. Each mapped word has one address and holes answer ERROR. The
       current step can be read at two addresses by design (``STEP`` and
       ``PROGRESS`` bits 7:0), and only ``STEP`` writes it. Since ECO 1 an
       ``ERRCNT`` write takes the progress bubble, which takes
       ``haddr[10:5]`` as its collective. For 0x0040 to 0x0050 that is
       collective 2, whose step state the bubble reads. The bubble's progress
       write is suppressed for ``ERRCNT`` addresses, because it would
       otherwise set chunks completed and steps completed of collective 2 to
       zero.
     - bench run map; ECO bench, run errclear (each counter cleared while
       collective 2 is in mid-step, at rest and with beats in flight, its
       ``PROGRESS`` against the model; it fails on an RTL copy whose bubble
       keeps its progress write)
     - holds in 1.0, passed in whole sign-off 5; passed for ECO 1 in ECO 1
       sign-off
   * - MAP-08
     - An unmapped address answered OKAY would hide a software fault.
     - none
     - Holds. The register window answers ERROR on the ``hclk`` side without
       crossing to the core, and state is unchanged, as the interface
       specification states.
     - bench run map
     - holds, passed in whole sign-off 5
   * - MAP-09
     - A reserved word that absorbs writes would hide a software fault.
     - none
     - Holds. Reserved words answer ERROR (the unnamed engine words, offsets
       0x18 and 0x1C of each collective), as do writes to read-only
       registers. Reserved bits in a mapped word read as zero and ignore
       writes. Since ECO 1 ``ERRCNT`` is no longer read-only. Its bits 31:16
       read as zero, and a write clears bits 15:0 whatever its data. The
       reserved engine words on either side (0x0010 to 0x003C and 0x0054 to
       0x00FC) still answer ERROR to writes.
     - bench run map; ECO bench, run errclear
     - holds in 1.0, passed in whole sign-off 5; passed for ECO 1 in ECO 1
       sign-off
   * - MAP-10
     - The core side decodes the word address again, and a mismatch with the
       register window's decode would store a word in the wrong place.
     - none
     - Holds for the words written. The bench writes random values to
       ``CFG``, ``RANK``, ``WINDOW``, ``STEP`` and the eight topology words of
       collectives 0, 1, 16, 32, 62 and 63, to the four words of templates
       0, 1, 127, 128 and 255, and to ``WINDOW`` of every collective, and
       reads them back against the model. Other core-side words are not
       written. Since ECO 1 the core side decodes ``ERRCNT`` writes too,
       as engine words 0x10 to 0x14 of ``haddr[7:2]``, which the window
       maps at 0x0040 to 0x0050. A narrower core-side range would answer ERROR to a write that
       the window passed on, and a wider one is never reached. An
       ``ERRCNT`` write is not stored, so it stays out of the
       write-and-read-back check (MAP-16).
     - bench run map; ECO bench, run errclear
     - holds for the words written in 1.0, passed in whole sign-off 5; passed
       for ECO 1 in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-11
     - A decoder that agrees with itself but not with the document would
       pass a test derived from the decoder.
     - none
     - The testbench takes the expected response of each offset from the
       map's ranges as typed from the interface specification (the model's
       region function and the bench's list of refused writes). It probes 80
       word offsets, among them the region edges, holes and alias
       candidates, and reads each at two window bases. Each offset whose
       write is refused is also written at the first base. ECO 1 changes the
       typed map in two places. ``ID`` reads 0x434F4502, and writes to
       ``ERRCNT`` answer OKAY and clear the counter. Both are to be typed
       again from the interface specification, not taken from the changed
       decoder.
     - bench run map; ECO bench, run errclear
     - holds for the probed offsets in 1.0, passed in whole sign-off 5; passed
       for ECO 1 in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-12
     - A region that cannot grow in place would move when the engine grows.
     - low
     - The holes are 0x0100 to 0x07FF, 0x1000 to 0x1FFF, 0x2800 to 0x3FFF
       and 0x5000 to 0xFFFF. The engine registers can grow to 2 KiB, the
       topology to 4 KiB and the templates to 8 KiB in place. The collective
       region cannot double in place, since 4 KiB at 0x0800 is unaligned, so
       collectives 64 to 127 would take a second region at 0x1000. No fix,
       because 64 collectives is the requirement.
     - review only, no test
     - accepted
   * - MAP-13
     - An interconnect that passes fewer address bits, or another unit,
       would disagree with the block on the window.
     - none
     - Holds. Addresses are 32-bit byte addresses with 32-bit word access
       only. The window is 64 KiB placed by ``hbase`` at bits 31:16, so a
       fabric that truncates the upper bits gets ERROR rather than an alias.
     - bench run map
     - holds, passed in whole sign-off 5
   * - MAP-14
     - A sweep not rerun after a map change would pass a stale decoder.
     - none
     - The map is stated once, in the interface specification, and bench
       run map runs in CI on every landing, so any change to the decoder or
       its expected ranges is swept again. ECO 1 is a map change (the access
       of five words and the ``ID`` value), so the passes of bench run map on
       1.0 do not cover it. The sweep has to run again on the changed RTL
       with the expected map typed again as in MAP-11.
     - bench run map, in CI; ECO bench, run errclear
     - holds in 1.0, passed in CI at ``02913f4`` and in whole sign-off 5;
       rerun for ECO 1 by bench run map and run errclear, passed in ECO 1
       sign-off
   * - MAP-15
     - A write to ``ERRCNTn`` that clears another counter, stores its data
       or depends on it, or answers before the clear, would leave a wrong
       count or let a read after the OKAY see the old one.
     - none
     - Since ECO 1 the window passes ``ERRCNT`` writes to the core side. The
       write takes one progress bubble, so beats wait at issue for one
       cycle, and the bubble clears counter ``haddr[4:2]`` when it reaches
       OP. The data is ignored and the other four counters are not changed.
       The write answers OKAY only after the bubble has passed OP, so a read
       after the OKAY sees the cleared counter.
     - ECO bench, run errclear (each counter cleared alone, with data 0,
       0xFFFFFFFF and a random value, while the others hold counts)
     - passed in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-16
     - After a write of any value ``ERRCNTn`` reads 0, or the rejections
       counted since. A check that writes a word and expects the value back,
       or software that keeps a value there, would report or suffer a
       fault.
     - low
     - No change to the design, since the clear on write is specified. The
       interface specification gives the access as read-only with a clearing
       write, not as RW, which a generic register check takes for write and
       read back, so checks of
       ``ERRCNT`` take the value expected after a write from the clear rule,
       never from the data. In 1.0 bench run map writes 1 to each counter
       and expects ERROR and the old count; the ECO's bench expects OKAY and
       a cleared counter.
     - ECO bench, run errclear
     - passed in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-17
     - A driver that cannot tell 1.0 from ECO 1 would expect a write to
       clear the counters of a 1.0 block, where the counts stay.
     - none
     - ``ID`` reads 0x434F4502 after ECO 1 and 0x434F4501 in 1.0. ``CAP`` is
       unchanged, so ``ID`` is the only sign of writable counters. On 1.0
       the write answers ERROR and changes nothing, so the difference is
       never silent.
     - bench run map (``ID`` against the model); ECO bench, run errclear
     - passed for ECO 1 in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-18
     - A clear of ``ERRCNTn`` and the rejection of a class ``n`` beat in one
       cycle would lose the rejection if the clear won, or leave it counted
       after the clear if the increment won.
     - none
     - They never meet in one cycle. Rejections are counted at OP, and the
       bubble takes the slot of a beat there. A beat that issued before the
       write is counted and then cleared, and one that issued after it is
       counted from zero. The clear also takes priority in the counter
       logic. Which side a beat accepted while the write crosses to
       ``core_clk`` falls on is free, as the interface specification
       allows.
     - ECO bench, run errclear (class ``n`` rejections back to back across
       the write at every phase, counted against their error
       completions)
     - passed in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-19
     - Software reads ``ERRCNTn`` and then writes it to clear it. A class
       ``n`` rejection counted between the read and the clear is cleared
       without being read.
     - low
     - No fix, since there is no read-and-clear access. Each rejection also
       queues an error completion with its class, which stays the exact
       record. The interface specification states that such rejections are
       not kept in the counter and that each has its error completion.
     - review only, no test
     - open
   * - MAP-20
     - A counter at 0xFFFF that a write does not clear, or that stays at
       0xFFFF after the clear, would report saturation after software has
       cleared it.
     - none
     - The clear takes priority over the saturating increment, so 0xFFFF is
       cleared like any other value and the counter counts from zero again.
       No run of 1.0 saturates a counter.
     - ECO bench, run errclear (65,537 rejections of one class, the clear,
       then two more)
     - passed in ECO 1 sign-off and release 1.1 sign-off
   * - MAP-21
     - An ``ERRCNT`` write during a core reset that answered OKAY, or a clear
       left in the pipeline that landed after the reset, would hide the
       reset or drop counts made after it.
     - none
     - During a core reset the window answers ERROR at every core-side
       offset, ``ERRCNT`` included, and sends nothing to the core side. The
       reset clears the pipeline valids and the service state, so a bubble
       in flight is dropped. A write in flight when the reset is seen answers
       ERROR and may already have cleared its counter, which the reset
       clears anyway. After ``hresetn`` a request already sent is performed
       completely or not at all.
     - bench run resets (``ERRCNT1`` read during a core reset, and in the
       ECO's bench a write too); ECO bench, run errclear (writes during a
       core reset and at its release)
     - holds for reads in 1.0, passed in whole sign-off 5; passed for ECO 1
       in ECO 1 sign-off and release 1.1 sign-off; a write across ``hresetn`` is not run
   * - R3-01
     - The ECO's RTL comment named the counter write's use of the progress
       bubble with a metaphor, which the project's style does not allow.
     - low
     - Reworded ("takes the progress bubble").
     - review only, no test
     - fixed
   * - R3-02
     - ``core_rst_n`` rises 300 ps after an ``hclk`` edge. A write to
       ``ERRCNT2`` whose address phase is in the next ``hclk`` cycle answers
       ERROR and clears nothing, and the same write one cycle later answers
       OKAY. The specification gave no answer for a core-side access in the
       first cycles after a core reset, which the requirements ask to be
       tested.
     - low
     - The specification (section Resets) now states that core-side offsets
       answer ERROR until ``STATUS`` bit 0 reads 0, within five ``hclk``
       cycles of the deassertion, and that an access after such a read is
       served normally. The design is unchanged.
     - ECO bench, run errclear (a ``STATUS`` read followed at once by a clear,
       repeated across the release; a clear after a read showing the core
       out of reset must answer OKAY)
     - fixed in the specification, passed in ECO 1 sign-off and release 1.1 sign-off
   * - R4-01
     - Entry-gate patch of the bin. A send reaches an empty send queue with
       the head free, so it goes straight to the head. Release 1.1 clocks no
       entry, while the bin also loads the entry under ``send_write_sel``.
       The pointer stays and ``send_stored`` stays 0, so that entry is the
       one under ``send_read_sel``, which the head does not read while the
       store is empty, and the next push overwrites it. The completion queue
       behaves alike, and ``sends_ahead`` is still written only on a push.
       In every other case (push with pop, a full store, ready held low,
       reset, ``scan_en``) the enables equal those of release 1.1.
     - none
     - No change. The entry written on a bypass is never read.
     - own check builder-compare (outputs, control registers and live
       entries of both builders compared in every cycle)
     - holds, passed in bin sign-off 1 and both sign-offs of release 1.2
   * - R4-02
     - Entry-gate patch, registers. No register is added or removed and no
       function moves to another cycle, but after each bypass a free entry
       holds a value that release 1.1 would not. A proof of the bin's RTL
       against release 1.1 with registers matched therefore fails at the 16
       entry gate enables, and the bin's equivalence check ties its routed
       netlist only to its own RTL. Scan capture loads other values into
       those flip-flops, and each bypass clocks one entry, which adds
       power under load.
     - low
     - The builder comparison against release 1.1 became an own check of
       the bin and runs in CI. The full-load power is the bin's own figure
       (sign-off power, own check idle-power). No test patterns are
       generated for either bin.
     - own check builder-compare and its two bad cases; sign-off power
     - open as a limitation, the comparison is random and not a proof
   * - R4-03
     - Late-ready patch of the bin. Take a completion loaded from an empty
       store while one send is written back and another retires. Release
       1.1 takes ``send_count`` + 1 - 1 and the bin takes
       ``send_count_retired``, the same 4-bit value. A held completion with
       a count of 0 while a send retires stays at 0, and a head loaded from
       the store while a send retires takes ``oldest_ahead_down`` in both.
       The stored counts take the four cases of push and pop alike, and no
       count wraps under the credit rule.
     - none
     - No change.
     - proof with registers matched (review only); own check
       builder-compare
     - holds, passed in bin sign-off 1 and both sign-offs of release 1.2
   * - R4-04
     - The comments that both patches add began their sentences with
       capitals, against the project's lower-case comments.
     - low
     - Reworded. Synthesis of the bin gave the same netlist.
     - review only, no test
     - fixed
   * - R5-01
     - Spare plan. The 126 spare flip-flops of the first base have their
       clock pins on the tie net, and the routed check in the functional
       mode failed on them: 126 unclocked register pins, first
       ``spare_00_dffhqnx1_0/CLK``. The plan did not say that an unused
       spare flip-flop is unclocked.
     - high
     - The routed check accepts unclocked pins of cells with the spare
       prefix, with the reason beside the line, and the plan states it
       (section Spare cells).
     - own check routed-func and routed-shift on the base
     - fixed, passed in the own checks of base sign-off 1 and release 1.3 sign-off
   * - R5-02
     - Spare plan. A change at lane 5 (an enable and a 4-bit counter with a
       compare) found two clusters within 25 um of 159 of the lane's 254
       registers: 2 XOR2, 4 NOR2, 4 inverters and 4 flip-flops, where the
       change needs about 4 XOR2, 10 NOR2, 8 inverters and 5 flip-flops.
       The 24 um grid over the whole height put two of its rows on the
       macro rows, and lanes 2, 3, 5 and 11 had a median of two clusters.
     - medium
     - The lane band between the macro rows takes the 16 um pitch, and the
       spare check prints its table lane by lane.
     - own check spares (table of clusters within reach)
     - fixed, base layout 3: every lane 4 to 8 clusters within 25 um (median), 2 to 6 at least
   * - R5-03
     - Spare plan. The pin channels at x 84 and 114 um had one cluster each
       for 1,376 registers (queue entries and tracker lane state), and the
       second cluster was 48 to 68 um away through the channel mouth.
     - medium
     - Each channel column takes the 16 um pitch, two clusters to a
       channel.
     - own check spares
     - fixed, base layout 3: two or three clusters in each pin channel but the two east-end ones, which hold no logic
   * - R5-04
     - Spare plan. Four clusters (64 cells) lay inside the soft blockages
       of the east-end channels, which were made after the spares, and
       were nearest to no register. Seven clusters had a twin 2.4 to 9 um
       away, where a channel column met a grid point.
     - medium
     - The blockages are made first, a point inside one gets no cluster,
       and a grid point within 8 um of a channel point is dropped.
     - own check spares; floorplan log of the base
     - fixed, base layout 3: 77 clusters, none in a blockage
   * - R5-05
     - Spare plan. The spare flip-flops are plain DFFHQNx1, so a change
       that uses one adds a flip-flop outside the scan chains.
     - medium
     - None in the base. A scan spare would need the scan stitch and the
       scan-shift check to tell spares apart. The plan states the loss,
       and a change's record must list each used flip-flop.
     - review only, no test
     - open as a limitation
   * - R5-06
     - Spare plan. At 833 ps the data paths of lane 5 keep 23 to 80 ps at
       SS, and a spare NAND2 and inverter with 20 um of wire add about 60
       to 90 ps with the grade, so a change cannot sit on a lane's data
       path.
     - low
     - The plan states that a change lands on control, valid or enable
       paths and registers a compare result in a spare flip-flop before it
       gates anything.
     - sign-off slack of the changed layout (with the change)
     - stated in the plan
   * - R5-07
     - Spare plan. The plan cited the base's run record and attempts before
       they were written, and the pending list gave no figure of the base.
     - low
     - Run record of the base written, and the pending list gives the
       base's figures.
     - review only, no test
     - fixed
   * - R5-08
     - Spare plan. CI builds the base in place of the bin's layout, so the
       bin's own route hook is no longer run in CI.
     - low
     - None: CI stays near 30 minutes. ``make signoff`` rebuilds the bin
       and holds its routed DEF, and the base runs the bin's hook before
       its own steps. The README says so.
     - ``make signoff`` (bin-signoff)
     - open as a limitation
   * - R5-09
     - Spare plan. It did not say how a spare flip-flop gets its clock. Near
       cluster 37 the nearest ``hclk`` sink is on the crossing's gated
       capture clock, not the register window's.
     - low
     - The integration notes state that a used flip-flop takes a leaf net
       below the root gate of the logic it joins, never a trunk net.
     - review only, no test
     - stated in the integration notes
   * - R6-01
     - Credit rule. Collectives 0 to 47 have one-chunk windows and are taken
       in turn on both intakes, so every beat ends a step. Each beat writes a
       send and a completion at WB. The send transfers at e9 and the
       completion at e10, so two completions stay queued, and the rule
       (occupancy plus seven in flight below nine) stopped issue one cycle
       in ten: 900 beats per 1,000 cycles.
     - medium
     - The completion queue has ten entries and its credit counts below ten.
       The send queue keeps nine (plan, sections Credit rule and Queue
       depth). The locked backpressure run allows 14 held completions and
       expects at least 10 with ``cpl_ready`` low.
     - bench run barrier (one-chunk windows, at least 950 per 1,000 cycles)
     - fixed, 1,000 per 1,000 cycles in release 1.4 second sign-off
   * - R6-02
     - Ten entries keep the full rate only if a completion is presented in
       the cycle after its send transfers. Presented one cycle later, it
       holds its entry three cycles, and issue stops one cycle in eleven.
     - medium
     - The plan states when the completion is presented and that no
       register may be added there. The RTL presents it so.
     - bench run barrier, which fails below 950 per 1,000 cycles
     - stated in the plan, passed in release 1.4 second sign-off
   * - R6-03
     - The plan's root-gate table added up to 48 gates of ``core_clk``
       while its text gave 59 (60 with the new entry), and the text gave
       ``hclk`` five gates without naming them.
     - medium
     - The table gives the 60 gates of the routed layouts group by group,
       and the text names the five of ``hclk``.
     - make clock-layers, which counts 65 root gates on each routed layout
     - fixed
   * - R6-04
     - The plan did not say whether a queue's head entry has a root gate of
       its own, so the count of queue gates did not follow.
     - low
     - The table gives each queue as a head and its stored entries, each
       behind its own gate.
     - review only, no test
     - fixed
   * - R6-05
     - The plan did not say how a completion knows that the sends queued
       before it have left. With a wrapping sequence number, a completion
       held at the head while a long window's sends pass it would compare
       wrongly after half the number range.
     - low
     - The plan states the rule that the RTL follows: a count of the sends
       ahead, at most nine, that falls at each send transfer and stops at
       zero. No count wraps.
     - review only; no bench run holds a completion while more than nine
       sends pass it
     - stated in the plan, no test
   * - R6-06
     - The tenth entry needs about 60 flip-flops and a root gate, which the
       spares of the base cannot give, and the layout figures of the plan
       and the integration notes came from nine-entry netlists.
     - medium
     - All four layouts are laid out again from the sources, ECO 1 is made
       again on the new 1.0 layout, and the spare check and global routing
       are repeated on the new base.
     - release 1.4 second sign-off
     - fixed
