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

The crossing buffer now has 16 entries with 5-bit Gray pointers, and drain
mode starts 16 words below the stall limit (96 words in use in A0, 88 in
A1). The stall limits, the headroom argument and the reset handshake are
unchanged. The 8 added entries of 69 bits are 552 flops, and the wider
pointers add a Gray bit, a binary count bit and a two-flop synchronizer on
each side, 8 flops in all.

With 16 entries a single run of long codes in a macroblock no longer goes
through the memory for long. Runs that span two macroblocks still do, and
for these the 208-cycle bound after a gap is not met (see below).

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
32-entry row is a debug copy with 6-bit pointers and drain mode from 96
words (drain mode at the stall limit gives the same figures), and it was not
run through the rest of the bench.

========================================  =====  =====  =====  =====  =====  =====  =====  =====
RTL                                       2      3      4      5      6      7      8      9
========================================  =====  =====  =====  =====  =====  =====  =====  =====
A0, 8 entries                             231.1  234.5  237.2  236.5  193.0  197.0  235.7  233.9
A1, 8 entries                             232.3  235.0  236.8  235.3  193.0  196.1  231.3  231.2
A0, 16 entries, drain at the stall limit  193.0  198.0  213.5  217.8  193.0  197.3  221.6  220.6
A0, 16 entries, drain from 96             193.0  198.0  213.7  214.2  193.0  197.3  214.4  214.0
A1, 16 entries, drain from 88             193.0  198.0  212.2  216.9  193.0  196.4  213.2  213.9
A0, 32 entries (debug copy)               193.0  198.1  193.0  197.4  193.0  197.8  193.0  193.8
========================================  =====  =====  =====  =====  =====  =====  =====  =====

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
window meets its bound with the present schedule (last row of the table
above). That costs 16 more entries of 69 bits (1,104 flops) and a 32-way
read mux. On that debug copy, with a testbench that lets a fab reset lose 33
words, all twelve A0 runs pass (``FIGURE mb_cycles 198``, against 197 with 16
entries), and one fab reset of reset_fab loses 33 words.

Checks
------

- All twelve A0 runs, one after another: 32.4 s. Eleven pass and the
  workload run fails as above. reset_fab passes with two fab resets that
  lose 17 words each (the crossing buffer's 16 and the ``f_`` register).
- Sign-off's bench check (``signoff run signoff/vc1_vlc.toml --only
  lock,design,bench -j 3``): ``FAIL bench 16 of 17 items passed``, the
  workload run failing at 215 against 208, ``SIGNOFF FAIL``.
- Sign-off's coverage group stops at the failing workload run
  (``ERROR coverage 1 of 2 items passed``), so line and branch coverage
  were not measured.
- ``make a1-bench A1_BENCH_THREADS=3``: 17 of 18 pass. The stall check
  gives ``123 macroblocks taken in the f_tready gap (expected 123)``, and the
  same case with A0's stall limit on a debug copy takes 131.
- ``make model-test`` (23 passed), ``make xcheck`` (XCHECK PASS) and ``make
  lint`` (no warning from the RTL beyond the missing timescale that every
  file has) pass.

Not run
-------

Synthesis, timing and layout were not run. The sign-off file lists the
binary counts' top bits ``u_output.read_binary[3]`` and
``u_packer.u_side.pointer_binary[3]`` as merged registers, and with 5-bit
pointers these bits are ``[4]``. The crossing entries name
``u_packer.u_buffer.entries[*].entry`` and the ``u_side`` pointers and flags
without bit ranges, so they still match. The constraints bound the
crossings by clock and name no cell. Mutants were not run.
