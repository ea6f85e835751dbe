Worst-case macroblock rate
==========================

The bench's workload run codes 18 worst-case macroblocks (all 384 levels
nonzero, about 7,130 bits each, 18.6 bits a coefficient) and measures
``mb_cycles`` twice: with the FIFO memory empty, and after an ``f_tready`` gap
that has filled it. The figure is the larger.

Before the fix the bench printed::

   INFO mb_cycles measurement 0: 1158 cycles over 6 macroblocks
   INFO mb_cycles measurement 1: 2727 cycles over 12 macroblocks
   FIGURE mb_cycles 228

With the memory empty the coder takes 193 cycles a macroblock. After the gap
the memory never emptied again: the lanes bring 0.58 words a cycle and the
single port serves a write and a read for every word, 0.5 words a cycle. A
per-cycle trace of a debug copy counted 1341 writes, 1338 reads and 48 idle
cycles over the second measurement. Every idle cycle had an empty write queue
after a stall and a crossing buffer that looked full through the late read
pointer, though the fab side held only 5 or 6 words. Removing the idle cycles
alone would give 2682 cycles, 223.5 a macroblock, still at the limit.

The fix is a drain mode in the packer: once the count reaches the stall limit,
memory reads go first until the memory is empty, so the block returns to the
bypass rate whenever the fabric keeps up. While the memory is empty, one queued
word waits for room in the crossing buffer rather than going through the
memory. After the fix::

   INFO mb_cycles measurement 0: 1158 cycles over 6 macroblocks
   INFO mb_cycles measurement 1: 2394 cycles over 12 macroblocks
   FIGURE mb_cycles 200

============================  ======  =====
Run (core cycles)             before  after
============================  ======  =====
workload                      14732   13188
codes_a                       30675   30675
fifo                          52213   51958
reset_fab                     10080   10161
mixed                         38863   38863
============================  ======  =====

All twelve runs pass before and after. A debug copy with an overflow monitor saw
at most 3 of 8 words in the write queue and 121 of 128 in the memory. The change
costs 27 cells. The memory-bound rate of 32 bits a cycle still holds when the
fabric is slower than the coder.
