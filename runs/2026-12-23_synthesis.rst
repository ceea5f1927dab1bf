First synthesis and the lane count
==================================

The first synthesis of the whole block, at the slow corner with LVT and SLVT cells, every register
kept as written and the instantiated clock gates kept, gave these figures (build of commit
``d1be809``)::

  65141 cells, 18487 of them registers, area 17836.6 um2 (macros 7923.1 um2)

The registers split as follows: builder 6,431, step tracker 5,500, lanes 4,064, each intake 1,117,
crossing 171, register window 85. The plan's estimate was about 73,000 cells against the
requirement's 78,000 (estimate).

With ``LANES`` at 16 the block comes to 65,141 cells at synthesis and 78,431 once placed, with
scan, taps aside, port buffers and repair. Eight lanes would remove about 22,000 of the lanes'
cells and double the cycles a beat takes, so 16 lanes is the setting nearest the planned size,
and the only one built. The RTL refuses any other value at elaboration.

The reset bypass was then built from kit cells (commit ``7dcf556``), and the next synthesis gave
65,586 cells; the floorplan is sized from that figure (starting utilization 62.17% by the floorplan
check).

Scan: 18,487 flip-flops, of which 171 are on ``hclk``. At 600 flip-flops a chain the core needs
at least 31 chains and the fabric one, so the 36 scan ports of the RTL stand: 35 chains of 523 or
524 flip-flops on ``core_clk`` and one of 171 on ``hclk``.
