Orsayn-COE interface
====================

The collective offload engine ``coe`` takes contributions to reduction and
barrier trees on two AXI4-Stream intakes, adds each to a partial sum per
chunk, and posts the next-stage send once every child and the local rank have
contributed to that chunk. This document states what is seen at the ports and
in the register window, fully enough to verify the block from it.

All data ports run on ``core_clk``. The register window runs on ``hclk``,
which is asynchronous to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion and deassertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, deasserted synchronously to ``hclk``
   * - ``rx_tvalid``, ``rx_tready``, ``rx_tdata``, ``rx_tuser``, ``rx_tlast``
     - in, out, in, in, in
     - 1, 1, 512, 64, 1
     - receive intake, contributions from children
   * - ``lc_tvalid``, ``lc_tready``, ``lc_tdata``, ``lc_tuser``, ``lc_tlast``
     - in, out, in, in, in
     - 1, 1, 512, 64, 1
     - local-contribution intake, from host DMA
   * - ``wr_valid``, ``wr_ready``, ``wr_desc``
     - out, in, out
     - 1, 1, 128
     - send descriptor
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tdata``, ``tx_tuser``, ``tx_tlast``
     - out, in, out, out, out
     - 1, 1, 512, 64, 1
     - send payload
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 128
     - host completion
   * - ``hbase``
     - in
     - 16
     - static base of this instance's register window, compared with
       ``haddr[31:16]``; tied off by the integrator
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 1, 32, 1
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable; test mode, which bypasses the core reset
       synchronizer. Both are 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - K, K
     - scan chains, K given in the plan

``hclk`` may run at 100 to 500 MHz and may stop while no AHB-Lite transfer is
in progress. ``core_clk`` may stop once the engine has been idle for 32
cycles, and a core-side access then waits for it.

Every handshake follows AXI4-Stream rules: a transfer happens at a rising
edge of ``core_clk`` with valid and ready both high. Once the engine asserts
``wr_valid``, ``tx_tvalid`` or ``cpl_valid``, it holds the valid and the data
unchanged until the transfer. ``rx_tlast`` and ``lc_tlast`` are accepted and
ignored. ``tx_tlast`` is 1 on every payload beat.

Tag
---

``rx_tuser``, ``lc_tuser`` and ``tx_tuser`` carry one tag per beat. One beat
is one chunk of 64 bytes: sixteen 32-bit words, word ``w`` in
``tdata[32w+31:32w]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - collective, 0 to 63
   * - 15:8
     - step
   * - 23:16
     - chunk, an index into the collective's window
   * - 39:24
     - source rank
   * - 63:40
     - reserved, zero

On ``tx_tuser`` the collective, step and chunk are those of the completed
chunk, the source rank is the collective's own rank (``RANK``), and the
reserved bits are zero.

Collectives
-----------

The engine holds 64 collectives. Each has a configuration, a window in the
partial-sum buffer, a topology entry and a current step.

The buffer holds 256 chunks. A collective's window is ``size`` chunks from
``base``; chunk ``k`` of the collective is buffer chunk ``base + k``. Windows
of enabled collectives must not overlap. The engine does not check this, and
the results of overlapping windows are undefined, but such traffic never
stalls the engine.

A chunk needs ``child_count + local`` contributions in each step, where
``local`` is 1 when the collective takes a local contribution. A contribution
is accepted when its beat passes every check below. The first contribution of
a chunk in a step is stored exactly as it arrived. Each later one is combined
with the partial sum by the collective's operation. When the last
contribution arrives, the chunk is complete: its arrival count returns to
zero, and one send entry is queued, holding a descriptor and, unless the
collective is a barrier, one payload beat with the chunk's result.

When every chunk of the window has completed in the current step, the step
advances by one (modulo 256), the step's host completion is queued, and the
chunks-completed count returns to zero.

A barrier collective uses a one-chunk window. Its beats carry data that is
ignored, and its send entry has no payload beat. A larger window is not
refused, and each of its chunks then completes without a payload beat, the
step advancing after all of them.

Each source contributes to a chunk once per step. The engine does not detect a
second contribution from one source; it counts as another arrival.

Flow control between ranks is the software's part: a rank contributes to step
``s + 1`` of a collective only after its parent has completed step ``s``, and
operations that overlap in time use separate collectives. A beat of another
step is rejected (below), so a rank that runs ahead loses its contribution.

Checks and rejection
^^^^^^^^^^^^^^^^^^^^

Every beat is accepted at its port. It is then checked in this order, against
the steps and counts that every beat issued before it has left, and the first
check that fails gives its class.

.. list-table::
   :header-rows: 1

   * - Class
     - Name
     - Condition
   * - 1
     - reserved
     - tag bits 63:40 are not zero
   * - 2
     - collective
     - collective above 63, or not enabled
   * - 3
     - chunk
     - chunk not below the window size
   * - 4
     - step
     - step differs from the collective's current step
   * - 5
     - source
     - at ``rx_``: the source rank is none of the collective's children 1 to
       ``child_count``; at ``lc_``: the collective has ``local`` = 0, or the
       source rank differs from ``RANK``

A rejected beat changes no partial sum, count or step. Its class counter
(``ERRCNT``) increments, and an error completion is queued. A beat with
reserved tag bits set or a collective above 63 waits at issue only for room
in the queues. Other rejected beats wait like any beat.

Arithmetic
^^^^^^^^^^

Each of the sixteen 32-bit words of a chunk is reduced on its own.

.. list-table::
   :header-rows: 1

   * - Operation
     - INT32
     - FP32
   * - sum
     - two's-complement sum, modulo 2^32
     - IEEE 754 binary32 addition, round to nearest even
   * - min, max
     - signed comparison
     - see below

FP32 follows these rules.

* Subnormal inputs and results are kept exactly; nothing is flushed to zero.
* A NaN input, or the sum of opposite infinities, gives the quiet NaN
  0x7FC00000. Payloads and signs of NaNs are not kept.
* An exact zero sum of operands of opposite sign is +0. The sum of two -0 is
  -0.
* An overflow gives the infinity of the sum's sign.
* min and max return one of the operands unchanged. If either operand is a
  NaN, the result is 0x7FC00000. -0 is below +0.
* These rules apply where two values are combined. A chunk with a single
  contribution sends that contribution unchanged, NaN payloads included.

Order of contributions
^^^^^^^^^^^^^^^^^^^^^^

Contributions to one chunk are combined in the order in which the engine
accepted their beats at the ports. When ``rx_`` and ``lc_`` accept beats for
one chunk at the same edge, the ``rx_`` beat comes first. Since FP32 addition
is not associative, the order is part of the result: a chunk holding 2^24
that receives -2^24 and then 1.0 gives 1.0.

Beats of different chunks may issue in another order than they were accepted,
because a beat waits while its chunk is still in the adder or while a write of
1 to its collective's ``ENABLE`` is served, and the other intake goes on. Each
intake issues its own beats in order.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The engine reduces one beat per ``core_clk`` cycle, from both intakes
together, when no beat names a chunk that is still in the adder, as in
traffic that arrives a packet of consecutive chunks at a time. Beats that name
one chunk back to back are reduced at one every four cycles.

From the transfer of a chunk's last contribution at ``rx_`` or ``lc_`` to
the transfer of its payload beat at ``tx_`` is nine cycles or fewer when the
beat waits for no other beat and ``tx_tready``, ``wr_ready`` and
``cpl_ready`` are high.

Send descriptor
---------------

Each completed chunk posts one descriptor on ``wr_desc``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 7:0
     - command
     - template bits 7:0
   * - 8
     - payload
     - 1 when a payload beat belongs to this descriptor, 0 for a barrier
   * - 9
     - root
     - the collective's root flag
   * - 15:10
     - zero
     -
   * - 23:16
     - collective
     -
   * - 31:24
     - step
     - the step in which the chunk completed
   * - 39:32
     - chunk
     - index in the window
   * - 55:40
     - destination rank
     - the parent rank from the topology, or at the root template bits 55:40
   * - 63:56
     - key
     - template bits 63:56
   * - 127:64
     - address
     - template bits 127:64 plus 64 times the chunk, modulo 2^64

Send entries leave in the order in which their chunks completed. The
descriptor and the payload beat of one entry transfer independently, at
``wr_`` and at ``tx_``, and the next entry is presented on each of the two
once both parts of the current one have transferred. The payload beat's
``tx_tdata`` holds the chunk's sixteen result words.

Host completion
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Step completion
     - Error completion
   * - 7:0
     - 0x01
     - 0x02
   * - 15:8
     - collective
     - collective field of the beat
   * - 23:16
     - the step that completed
     - step field of the beat
   * - 31:24
     - zero
     - chunk field of the beat
   * - 47:32
     - window size, in chunks (bits 40:32)
     - source rank of the beat
   * - 55:48
     - zero
     - class, 1 to 5
   * - 56
     - zero
     - intake: 0 for ``rx_``, 1 for ``lc_``
   * - 127:57
     - zero
     - zero

Completions leave in the order in which they were queued, which is the order
in which their beats issued. A completion is presented at ``cpl_`` only after
every send entry queued before it, or in the same cycle, has transferred at
both ``wr_`` and ``tx_``. So the host never sees a step's completion before
that step's last send.

Backpressure
^^^^^^^^^^^^

The send queue holds nine entries and the completion queue ten. A beat issues
only when each queue has room for it and for every beat already between issue
and write-back. A full queue therefore stops issue, and then the intakes,
whose ready falls once their two-entry buffers are full. Nothing is lost.

Idle
----

The engine is busy at a clock edge when a valid is high at ``rx_``, ``lc_``,
``wr_``, ``tx_`` or ``cpl_``, when an AHB-Lite transfer is in its address or
data phase, or when either reset is asserted. Otherwise it is idle.

Every register and macro takes its clock through one of 65 root clock gates,
60 on ``core_clk`` and 5 on ``hclk``. Eight of them are always open: they
clock the core reset synchronizer and the control registers of the intakes,
the tracker, the builder, the register window and the crossing, six on
``core_clk`` and two on ``hclk``. Every other gate passes no edge after the
32nd ``core_clk`` edge that follows the last busy edge, for as long as the
engine stays idle. The 32 cycles cover both intake buffers full of beats for
one chunk, which issue one every four cycles, and the pipeline behind the last
of them.

Register window
---------------

The window is 64 KiB at ``hbase`` times 0x10000. Only 32-bit aligned single
transfers are accepted: a transfer with ``hsize`` other than 2, ``haddr[1:0]``
not zero, ``hburst`` other than SINGLE, or ``haddr[31:16]`` other than
``hbase`` answers ERROR. ``hprot`` and ``hmastlock`` are ignored. IDLE and
BUSY transfers get a zero-wait OKAY.

``haddr[15:0]`` is decoded in full. Each region is aligned to its size.

.. list-table::
   :header-rows: 1

   * - Region
     - Offsets
     - Size
     - Side
   * - Engine registers
     - 0x0000 to 0x00FF
     - 256 B
     - fabric, except ``ERRCNT``
   * - Collective configuration and progress, 32 B per collective
     - 0x0800 to 0x0FFF
     - 2 KiB
     - core
   * - Tree topology, 32 B per collective
     - 0x2000 to 0x27FF
     - 2 KiB
     - core
   * - WR templates, 16 B each
     - 0x4000 to 0x4FFF
     - 4 KiB
     - core

Every offset outside these regions, every reserved word inside them, a write
to a read-only register, and a configuration write that the rules below
refuse answer ERROR. An ERROR changes no state. Reserved bits inside a mapped
word read as zero and ignore writes.

Fabric registers answer with no wait state. A core-side access inserts wait
states while the request crosses to ``core_clk``, is served between two beats
of the pipeline, also while full queues stop issue, and its answer crosses
back.

Engine registers
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x434F4502
   * - 0x04
     - ``CAP``
     - RO
     - bits 7:0 lane count (16), bits 15:8 collectives (64), bits 31:16
       buffer chunks (256)
   * - 0x08
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - 0x0C
     - ``STATUS``
     - RO
     - bit 0 the core side is in reset; bit 1 a core-side request is in
       flight, which stays set for at most two ``hclk`` cycles after the
       answer while the handshake closes, with both clocks running
   * - 0x40 to 0x50
     - ``ERRCNT1`` to ``ERRCNT5``
     - RO, write clears; core side
     - bits 15:0 rejected beats of class 1 to 5, saturating at 0xFFFF,
       cleared by a core reset or by a write

The other words of the region are reserved.

A write of any value to ``ERRCNTn`` answers OKAY and sets that counter to
zero, whatever its value, 0xFFFF included. The data written is ignored, and
the other counters are not changed. The write is served between two issued
beats like every core-side access: it takes the pipeline slot of one beat,
so beats wait at issue for one cycle. A rejected beat of class ``n`` that
issued before the write is counted and then cleared, and one that issued
after it is counted from zero, so a rejection that meets the clear is
neither lost nor counted twice. Rejections counted between a read of the
counter and a later clear are not kept, but each of them has its error
completion. Like every core-side access, the write answers ERROR while the
core side is in reset and changes nothing then.

Revision 1.0 (``ID`` 0x434F4501) has read-only ``ERRCNT`` words, and a
write to them answers ERROR. Its counters are cleared only by a core reset.

Collective registers
^^^^^^^^^^^^^^^^^^^^

Collective ``c`` has eight words at 0x0800 + 32c.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CFG``
     - RW
     - bits 1:0 operation (0 sum, 1 min, 2 max; 3 is refused), bit 2 type
       (0 INT32, 1 FP32), bit 3 barrier, bit 4 root, bits 11:8 child count,
       bit 12 local, bits 23:16 template index
   * - 0x04
     - ``RANK``
     - RW
     - bits 15:0 the rank of this engine in the collective
   * - 0x08
     - ``WINDOW``
     - RW
     - bits 7:0 base (even), bits 24:16 size in chunks (1 to 256)
   * - 0x0C
     - ``STEP``
     - RW
     - bits 7:0 current step
   * - 0x10
     - ``PROGRESS``
     - RO
     - bits 7:0 current step, bits 16:8 chunks completed in the step,
       bits 31:24 steps completed since the enable, modulo 256; the two
       counts are undefined until the collective is first enabled
   * - 0x14
     - ``ENABLE``
     - RW
     - bit 0 enabled
   * - 0x18, 0x1C
     -
     -
     - reserved

A write to ``CFG``, ``RANK``, ``WINDOW`` or ``STEP`` of an enabled
collective answers ERROR, as does a ``CFG`` write with operation 3. Reads are
always served.

Writing 1 to ``ENABLE`` of a disabled collective answers ERROR if the window
base is odd, the size is 0 or above 256, or base plus size is above 256. An
even base keeps the two chunks of one buffer row in one collective. Otherwise the engine
holds that collective's beats at issue, clears the arrival counts of its
window one chunk per cycle, sets chunks completed and steps completed to zero
(the step stays as written), enables the collective, and then answers OKAY.
Writing 1 to an enabled collective changes nothing.

Writing 0 to ``ENABLE`` disables the collective for every beat that issues
after the write reaches the core side. Beats that issued before it finish
normally, and the write answers OKAY once the last of them has been written
back. Partial sums and counts are left as they are, and are cleared by the
next enable.

Topology
^^^^^^^^

Collective ``c`` has eight words at 0x2000 + 32c. Rank slot ``j`` (0 the
parent, 1 to 15 the children) is in word ``j/2``, bits 15:0 for even ``j``
and bits 31:16 for odd ``j``. Writes to the topology of an enabled collective
answer ERROR.

Templates
^^^^^^^^^

Template ``t`` has four words at 0x4000 + 16t; word ``k`` holds template
bits ``32k+31:32k``. Template bits 7:0 are the command, 55:40 the destination
rank used at the root, 63:56 the key and 127:64 the base address; the others
are stored and not used. Templates can be written at any time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two contributions to one chunk
     - combined in acceptance order, ``rx_`` before ``lc_`` at one edge
   * - A register access to a macro during traffic
     - served between two issued beats; beats wait at issue for one or two
       cycles; the access sees, and is seen by, every beat as if it had
       happened between those two beats
   * - A configuration write against a beat in flight
     - refused with ERROR while the collective is enabled, so no beat in
       flight sees it; a disable acts as stated for ``ENABLE``
   * - A template write against the lookup of a completing chunk
     - the descriptor takes the whole template as it was before the write or
       as it is after; which one is free
   * - A completion against the sends of its step
     - the completion waits until those sends have transferred
   * - An enable against beats of that collective in the intake buffers
     - the beats wait and are checked against the enabled collective
   * - Beats at both intakes in one cycle, both able to issue
     - the one accepted earlier issues first, ``rx_`` on a tie
   * - A write to ``ERRCNTn`` against the rejection of a beat of class ``n``
       in the same cycle
     - never in one cycle, since the write takes the slot of a beat: a beat
       that issued before the write is counted and then cleared, and one
       that issued after it is counted from zero; which side a beat accepted
       while the write crosses to ``core_clk`` falls on is free

Resets
------

``core_rst_n`` is synchronized to ``core_clk`` by two stages, bypassed when
``test_mode`` is 1. A core reset disables every collective, clears every
arrival count and error counter, and empties both intake buffers, the
pipeline and both queues. Beats accepted before it and entries not yet
transferred are lost. Window bases and sizes, configuration, topology,
templates, steps, the counts of ``PROGRESS`` and partial sums are not
cleared. ``rx_tready``,
``lc_tready``, ``wr_valid``, ``tx_tvalid`` and ``cpl_valid`` are low while
the synchronized reset is asserted. During a core reset the register window
answers fabric registers as usual and ERROR at every core-side offset, and a
core-side access in flight when the reset is seen answers ERROR. Such a
write may already have been performed, which is the one case in which an
ERROR does not leave the state unchanged. A core-side access whose address
phase falls in the first two ``hclk`` cycles after ``core_rst_n`` falls counts
as in flight when the reset is seen. Later ones answer ERROR and change
nothing.

``hresetn`` resets the register window directly, with no synchronizer. It
clears ``SCRATCH`` and abandons any AHB-Lite transfer in progress. A
core-side request already sent is then either performed completely or not
at all, and the core side returns to idle. Traffic goes on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First transfer after it
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 8 ``hclk`` cycles
     - ``rx_tready`` and ``lc_tready`` rise within four ``core_clk`` cycles
       of the deassertion; the first beat accepted is served normally.
       Core-side offsets answer ERROR until ``STATUS`` bit 0 reads 0,
       within five ``hclk`` cycles of the deassertion, and an access after
       such a read is served normally
   * - ``hresetn``
     - 8 ``hclk`` cycles and 16 ``core_clk`` cycles
     - an AHB-Lite transfer whose address phase is in the first ``hclk``
       cycle after ``hresetn`` rises is served normally

Both resets may be asserted together or apart, in any order.
