Memory path rate with long escape mode 3 runs
=============================================

The workload run codes eight I pictures of 48 intra macroblocks (scan class 0,
every level nonzero, DC 1 to 3, AC +-1) with as many AC levels of +-2047 as
fit in 7,168 bits. These are coded in escape mode 3 (28 bits with
``esc_level_bits`` 11 and ``esc_run_code`` 3), 238 or 239 of them a
macroblock, 7,145 to 7,168 bits (18.65 bits a coefficient on average). The
long codes come in one run from block 0's first AC entry (pictures 1 and 2),
in one run from a random entry (3 and 4), at random places (5 and 6), and at
the end of even and the start of odd macroblocks (7 and 8). A run from a
random entry wraps to the start of its macroblock, so it also merges with the
next macroblock's run, and pictures 7 and 8 merge two whole runs of about 238
codes into one of about 476. In pictures 1, 3, 5 and 7, ``mb_cycles`` is
measured over macroblocks 8 to 40 with ``f_tready`` high (limit 224). After
macroblock 42, ``f_tready`` is held low until ``q_tready`` has been low for
1,500 cycles, and the mean over the 24 macroblocks after the gap is checked
against 208. These are windows 2 to 9, and they are left out of the figure,
so ``bench_mb_cycles`` is still the worst of windows 0 and 1.

Cause and mend
--------------

While the memory holds a word, every word costs a write and a read of its
single port, so input and output together are at most one word a cycle.
Only while the memory is empty does a word cost no port cycle. A run of
28-bit codes brings 0.875 words a cycle against the fabric's 0.711, so the
excess over a run of 238 codes (119 cycles) is about 20 words. With 8
entries the crossing buffer took up only 3 to 5 of them beyond the words in
flight over its pointer round trip. The rest went through the memory, which
then did not empty in the short codes that follow, so the block stayed at
half a word a cycle.

The crossing buffer has 32 entries with 6-bit Gray pointers, and drain
mode starts 16 words below the stall limit (96 words in use in A0, 88 in
A1). The stall limits, the headroom argument and the reset handshake are
unchanged. Each entry has its own clock gate (``clock_gate``, test enable
on ``scan_en``) enabled by its write select alone, so the entry flops need
no hold mux. The other gated arrays OR the core reset into their enables,
and here that would clock every entry while the fab side may be loading
one, so this enable has no reset term. The read mux is still an AND-OR.

A first step to 16 entries let a single run of long codes in a macroblock
bypass the memory for most of its length, but runs that span two
macroblocks still went through it, and the 208-cycle bound after a gap was
missed by 6 to 9 cycles (see below). With 32 entries every window meets
its bound with at least 9.9 cycles to spare, so the drain start was not
swept again.

Cost
----

Flop counts from the RTL, not from a netlist.

===============================  =========  =========  =========
Item                             8 entries  16         32
===============================  =========  =========  =========
entries (69 bits each)           552        1,104      2,208
Gray and binary pointer flops    16         20         24
pointer synchronizer flops       16         20         24
entry clock gates                0          0          32
===============================  =========  =========  =========

Against the 16-entry RTL the 32-entry buffer adds 1,104 entry flops and 8
pointer and synchronizer flops (a Gray bit, a binary count bit and a
two-flop synchronizer on each side). Against the 8-entry RTL it adds 1,656
and 16. The clock gates take the hold mux off the entry flops. The kit's
flops have no enable, so the 8- and 16-entry buffers need a two-input mux
on each entry flop (552 and 1,104), and the 32-entry buffer would need
2,208 without its 32 gates (each an ICG and a buffer). These mux counts
follow from the RTL, since synthesis was not run. The message
of d2684cc gives the 16-entry pointer cost as 4 sync_cells. It is one
sync_cell on each side, 2 in all (4 flops), plus a Gray and a binary bit
on each side (4 flops).

Port counts
-----------

Counted on debug copies of the RTL in 5,000-cycle windows of the workload
run. The fabric keeps up in each window.

==================================  ===============  ===========  ===========
Window                              RTL              holding      idle
==================================  ===============  ===========  ===========
picture 1 (run from the first AC)   8 entries        4,821        264
picture 1 (run from the first AC)   16 entries       1,211        1
picture 7 (merged runs)             16 entries       4,016        193
==================================  ===============  ===========  ===========

In the picture 7 window drain mode runs in 2,490 cycles and the stall in 468.
A per-macroblock trace of that picture shows the memory rising to 102 to 104
words in each merged run and holding 18 to 52 words at the macroblock
boundaries, with the stall high for 32 to 57 cycles in every second
macroblock.

Cycles a macroblock
-------------------

``build/sim/Vvc1_vlc_tb +test=workload +period_ns=0.888889`` and the same run
of ``make a1-bench``. Windows with even numbers have the fabric keeping up
(limit 224), and those with odd numbers follow the gap (limit 208). The
"debug copy" row is the 32-entry buffer without clock gates, run before the
committed RTL.

========================================  =====  =====  =====  =====  =====  =====  =====  =====
RTL                                       2      3      4      5      6      7      8      9
========================================  =====  =====  =====  =====  =====  =====  =====  =====
A0, 8 entries                             231.1  234.5  237.2  236.5  193.0  197.0  235.7  233.9
A1, 8 entries                             232.3  235.0  236.8  235.3  193.0  196.1  231.3  231.2
A0, 16 entries, drain at the stall limit  193.0  198.0  213.5  217.8  193.0  197.3  221.6  220.6
A0, 16 entries, drain from 96             193.0  198.0  213.7  214.2  193.0  197.3  214.4  214.0
A1, 16 entries, drain from 88             193.0  198.0  212.2  216.9  193.0  196.4  213.2  213.9
A0, 32 entries (debug copy)               193.0  198.1  193.0  197.4  193.0  197.8  193.0  193.8
A0, 32 entries, drain from 96             193.0  198.1  193.0  197.4  193.0  197.8  193.0  193.8
A1, 32 entries, drain from 88             193.0  198.1  193.0  197.3  193.0  197.3  193.0  193.8
========================================  =====  =====  =====  =====  =====  =====  =====  =====

Windows 0 and 1 (the first worst-case macroblocks, and 24 after a gap) give
193.0 and 197.4 on A0 and 193.0 and 196.7 on A1 with 32 entries. The
32-entry A0 run ends::

   INFO mb_cycles measurement 5: 4737 cycles over 24 macroblocks
   INFO mb_cycles measurement 9: 4651 cycles over 24 macroblocks
   FIGURE mb_cycles 198
   BENCH PASS

On A0 with 16 entries the bench ends::

   ERROR 91114.1 ns: mb_cycles measurement 5: 215 cycles a macroblock, limit 208
   ERROR 91114.1 ns: mb_cycles measurement 9: 214 cycles a macroblock, limit 208
   FIGURE mb_cycles 197
   BENCH FAIL 2 errors, first: mb_cycles measurement 5: 215 cycles a macroblock, limit 208

With 8 entries (the RTL of 421fdd0) it gave six errors, the first
``mb_cycles measurement 2: 232 cycles a macroblock, limit 224``, and windows
8 and 9 gave 236 and 234. A1 with 16 entries fails windows 5 and 9 in the
same way (217 and 214), and its other 17 runs pass.

Drain start
-----------

Each start was tried with 16 entries on a debug copy, windows 4, 5, 8 and 9.

==============  =====  =====  =====  =====
Drain from      4      5      8      9
==============  =====  =====  =====  =====
40 words        205.4  208.1  241.5  241.9
64 words        211.0  211.8  227.8  228.5
80 words        214.5  211.2  218.2  218.6
88 words        213.5  217.1  213.4  213.9
96 words        213.7  214.2  214.4  214.0
112 words       213.5  217.8  221.6  220.6
==============  =====  =====  =====  =====

The response is not monotonic, so the start of 96 is a measured choice for
these pictures and not an optimum. A stall while the crossing buffer is
nearly full and the fabric is taking words, so that a run waits rather than
enter the memory, gave 222.5 in window 2 and was dropped.

Schedules tried with 8 entries
------------------------------

With the 8-entry crossing buffer, each schedule was tried on a debug copy of
the RTL with pictures 1 to 6, and none was committed. The table gives cycles a
macroblock for windows 2 to 5 (the run from the first AC entry and the run from
a random entry, each with the fabric keeping up and then after the gap). Windows 6 and 7 (random
places) give 193.0 and 197.0 in every schedule except "no drain stall" (225.6
and 226.3).

===============================================  ======  ======  ======  ======
Schedule                                         2       3       4       5
===============================================  ======  ======  ======  ======
drain mode at the stall limit                    231.1   234.5   237.2   236.5
the same, revision A1                            232.3   235.0   236.8   235.3
reads first whenever the memory holds words      233.0   233.7   234.0   234.4
drain mode whenever the memory holds words       253.9   255.5   245.8   251.4
drain mode from 48 words in use                  224.8   226.3   233.4   240.3
drain stall only above 8 words, reads first      257.8   259.5   251.5   256.7
no drain stall                                   241.7   241.2   240.3   241.9
read in every free port cycle, undone without    235.0   234.6   236.0   236.1
room
===============================================  ======  ======  ======  ======

If we start drain mode earlier, or stall while the memory holds words, the
queue is left empty more often and the rate gets worse. A read in every free
port cycle, undone when the crossing buffer has no room in the next cycle,
removes most idle cycles (80 in the window of picture 1) but gains nothing. Without
the drain stall the memory never empties after the first gap (225.3 in
window 1 as well).

Why 16 entries miss 208
-----------------------

A merged run of 476 codes takes 238 cycles at 0.875 words a cycle and
leaves an excess of about 39 words over the fabric's rate. The crossing
buffer takes about 12 of them. If the input waits for the rest in the bypass,
a pair of macroblocks takes (208 - 12) / 0.711 + 146 = 422 cycles, 211 a
macroblock, before any gap. Sending the rest through the memory costs port
cycles in the run, and the memory must then empty in the 146 cycles of short
codes, which bounds it to about 88 words. A schedule that uses the bypass
first and the memory only for the last of each run could reach about 200 a
macroblock with the fabric keeping up, by this estimate. After the gap the 128 words of the
memory also have to drain at 0.711 a cycle with the input stopped, which
adds about 7.5 cycles a macroblock over 24. So 208 after the gap has little
or no margin with 16 entries under any schedule of this port. With 32
entries the excess of a merged run fits in the crossing buffer, and every
window meets its bound with the present schedule (32-entry rows of the table
above). That costs 16 more entries of 69 bits (1,104 flops) and a 32-way
read mux. On that debug copy, with a testbench that lets a fab reset lose 33
words, all twelve A0 runs pass (``FIGURE mb_cycles 198``, against 197 with 16
entries), and one fab reset of reset_fab loses 33 words.

Checks
------

With the 32-entry RTL:

- ``make sim THREADS=3``: all twelve A0 runs pass, 37.0 s together run one
  after another (38.0 s for the make target). reset_fab passes with fab
  resets that lose 4, 5, 16 and 33 words (the crossing buffer's 32 and the
  ``f_`` register).
- Sign-off's bench check (``signoff run signoff/vc1_vlc.toml --only
  lock,design,bench -j 3 --out build/signoff/bench``): ``PASS bench 17 of
  17 items passed, 42 s``, ``figures: bench_mb_cycles=198``, ``SIGNOFF
  PARTIAL``.
- Sign-off's coverage group (``--only coverage -j 3 --out
  build/signoff/cov``): ``PASS coverage 3 of 3 items passed``, lines 91.71%
  (4,612 of 5,029), branches 90.31% (3,907 of 4,326). No line or branch of
  the crossing buffer, the crossing sides, the output stage or the stall
  logic is in the uncovered list.
- ``make a1-bench A1_BENCH_THREADS=3``: 18 of 18 pass. The stall check gives
  ``139 macroblocks taken in the f_tready gap (expected 139)``, which is 104
  words in use, 33 past the memory, 1 held in the merge and 4 more taken,
  less the 3 macroblocks before the gap. On a debug copy with A0's stall
  limit the same case takes 146 because its picture of 144 macroblocks runs
  out, and with 160 macroblocks it takes 147. The A1 case has 2 macroblocks
  to spare.
- ``make model-test`` (23 passed) and ``make xcheck`` (XCHECK PASS) pass.
  ``make lint`` gives the same 155 warnings as the 16-entry RTL (the kit's
  specify blocks and the missing timescale of every file).

With the 16-entry RTL the workload run failed as above, sign-off's bench
check gave ``FAIL bench 16 of 17 items passed``, its coverage group stopped
at the failing run, and ``make a1-bench`` passed 17 of 18 (stall check 123,
131 with A0's limit).

Not run
-------

Synthesis, timing and layout were not run, so the flop, gate and mux
counts above come from the RTL, and the 32 gates' enables (a 5-bit compare
with the write strobe) are not timed. The scan chain lengths in the integration guide (run
``full_pass2``) and the cell area that sizes the core in the plan (run 3)
do not include the added flops, about 1,100 against the 16-entry RTL and
1,670 against the laid-out 8-entry A0. The sign-off files list the binary counts' top
bits ``u_output.read_binary[5]`` and ``u_packer.u_side.pointer_binary[5]``
as merged registers. The crossing entries name
``u_packer.u_buffer.entries[*].entry`` and the ``u_side`` pointers and flags
without bit ranges, so they still match. The constraints bound the
crossings by clock and name no cell. The port counts were not taken again
with 32 entries. Mutants were not run.
