Synthesis cell counts and the lane count
========================================

The first synthesis of the full RTL (Yosys through the flow's ``flow-synth``,
hierarchical, LVT first with RVT and SLVT allowed, ``DFFHQx4`` barred so that
every flop can become a scan flop) was run at each allowed ``LANES``. Counts are
from ``synth_stat.txt`` of each run and include the 11 SRAMs and the buffers
that synthesis inserts.

=======  ======  ================  =====================
LANES    cells   buffers (BUFx)    std-cell area (um2)
=======  ======  ================  =====================
1        56,618  3,544             7,723
2        66,020  4,013             8,768
3        78,408  4,414             10,279
=======  ======  ================  =====================

One lane comes nearest the planned 50,000 cells. It cannot meet the locked
throughput goal, though: a worst-case macroblock takes at least 384 + 1 cycles
with one lane (the scan unit measured 385), and the specification's limit for
one lane, 384 + 32 = 416, is not the locked figure of 224. Two lanes is the
nearest count that meets the locked goal, so ``LANES`` stays at 2, and the
block comes to about 66,000 cells, a third over the plan.

Most of the excess is the bitplane unit (about 19,000 cells, 2,560 of its flops
in the row buffers for four planes) and the flip-flop FIFOs of the packer (write
queue, crossing buffer, tag array: about 2,900 flops). Reading the earlier rows
back from the plane SRAMs instead of holding them in flops would save about
1,500 flops, and is listed as an open item rather than done, since the unit
meets timing and its bench as it stands.

The later run ``place_run2`` synthesized 66,461 cells (60,173 without buffers,
12,482 flops) after the RTL fixes of that day.
