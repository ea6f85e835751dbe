Memory path rate with long escape mode 3 runs
=============================================

The workload run now also codes six I pictures of 48 intra macroblocks (scan
class 0, every level nonzero, DC 1 to 3, AC +-1) with as many AC levels of
+-2047 as fit in 7,168 bits. These are coded in escape mode 3 (28 bits with
``esc_level_bits`` 11 and ``esc_run_code`` 3), 238 or 239 of them a macroblock,
7,145 to 7,168 bits (18.65 bits a coefficient on average). In pictures 1 and 2
the long codes come in one run from block 0's first AC entry, in pictures 3
and 4 in one run from a random entry, and in pictures 5 and 6 at random places.
In pictures 1, 3 and 5, ``mb_cycles`` is measured over macroblocks 8 to 40
with ``f_tready`` high (limit 224). After macroblock 42, ``f_tready`` is held
low until ``q_tready`` has been low for 1,500 cycles, and the mean over the 24
macroblocks after the gap is checked against 208. These windows are left out
of the figure, so ``bench_mb_cycles`` is still the worst of the first two
windows.

The RTL is unchanged, and the new windows fail on it. The mend is open.

Bench lines
-----------

A0, ``build/sim/Vvc1_vlc_tb +test=workload +period_ns=0.888889``::

   INFO mb_cycles measurement 0: 1158 cycles over 6 macroblocks
   INFO mb_cycles measurement 1: 4712 cycles over 24 macroblocks
   INFO mb_cycles measurement 2: 7396 cycles over 32 macroblocks
   INFO mb_cycles measurement 3: 5627 cycles over 24 macroblocks
   INFO mb_cycles measurement 4: 7590 cycles over 32 macroblocks
   INFO mb_cycles measurement 5: 5675 cycles over 24 macroblocks
   INFO mb_cycles measurement 6: 6176 cycles over 32 macroblocks
   INFO mb_cycles measurement 7: 4727 cycles over 24 macroblocks
   ERROR 76807.8 ns: mb_cycles measurement 2: 232 cycles a macroblock, limit 224
   ERROR 76807.8 ns: mb_cycles measurement 3: 235 cycles a macroblock, limit 208
   ERROR 76807.8 ns: mb_cycles measurement 4: 238 cycles a macroblock, limit 224
   ERROR 76807.8 ns: mb_cycles measurement 5: 237 cycles a macroblock, limit 208
   FIGURE mb_cycles 197
   BENCH FAIL 4 errors, first: mb_cycles measurement 2: 232 cycles a macroblock, limit 224

A1, ``make a1-bench A1_BENCH_THREADS=3`` (the other 17 runs pass)::

   INFO mb_cycles measurement 2: 7433 cycles over 32 macroblocks
   INFO mb_cycles measurement 3: 5639 cycles over 24 macroblocks
   INFO mb_cycles measurement 4: 7577 cycles over 32 macroblocks
   INFO mb_cycles measurement 5: 5648 cycles over 24 macroblocks
   FIGURE mb_cycles 196
   FAIL workload: BENCH FAIL 4 errors, first: mb_cycles measurement 2: 233 cycles a macroblock, limit 224
   1 failing runs

The other eleven A0 runs pass, and all twelve take 33.8 s one after another.

Port schedule
-------------

A debug copy of the RTL counted the FIFO port's cycles in 5,000-cycle windows.
In the window from cycle 20,000 to 25,000 (picture 1, ``f_tready`` high), the
memory holds words in 4,821 cycles. There are 2,271 reads and 2,294 writes,
and the port idles in 264 cycles. Every idle cycle has an empty write queue and
``buffer_room`` low. Over the whole run, gaps included, 2,144 of the 7,726 idle
cycles found fewer than 7 words in the crossing buffer (write pointer against
the fab side's read pointer). The queue is empty because the stall rose about
11 cycles earlier, at the stall limit or in drain mode. Drain mode runs in
2,646 cycles of the window, and the stall in 829.

While the memory holds a word, every word costs a write and a read, so input
and output together are at most one word a cycle. At 112 words a macroblock
this is 224 cycles with the port busy in every cycle, so the 224-cycle bound
has no margin for an idle port cycle. Leaving the memory needs the input to
stop while the memory drains, and the stall takes about 11 cycles to act and
11 more to release, which leaves the queue empty behind each drain. With the
long codes in one run (about 120 cycles at 0.875 words a cycle, then 72 cycles
at about 0.1), the bypass alone gives at best 105 / 0.711 + 72 = 220 cycles.
A flow estimate of the best mix of bypass and memory, which ignores the stall
latency, gives about 206 cycles. The 208-cycle mean after the gap therefore
leaves about 2 cycles a macroblock to drain the memory's 120 words. We have not
shown that any schedule of this memory, queue and crossing buffer meets it.

Schedules tried
---------------

Each schedule was tried on a debug copy of the RTL with the same workload
case, and none was committed. The table gives cycles a macroblock for windows
2 to 5 (the run from the first AC entry and the run from a random entry, each
with the fabric keeping up and then after the gap). Windows 6 and 7 (random
places) give 193.0 and 197.0 in every schedule except "no drain stall" (225.6
and 226.3).

===============================================  ======  ======  ======  ======
Schedule                                         2       3       4       5
===============================================  ======  ======  ======  ======
present RTL                                      231.1   234.5   237.2   236.5
present RTL, revision A1                         232.3   235.0   236.8   235.3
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
removes most idle cycles (80 in the window above) but gains nothing. Without
the drain stall the memory never empties after the first gap (225.3 in
window 1 as well).

Not run
-------

Sign-off's bench check (``signoff run signoff/vc1_vlc.toml --only
lock,design,bench -j 3``) gives ``FAIL bench 16 of 17 items passed``, the
workload run failing as above, and ``SIGNOFF FAIL``. No RTL change was made,
so sign-off's coverage group and ``make lint`` were not run. ``make
model-test`` (23 passed) and
``make xcheck`` (XCHECK PASS) pass. The check that ends a gap early was seen
to fail on a case with a 100-cycle gap ("f_tready gap ended before q_tready
was low 1500 cycles"). The limit of eight windows was not exercised.
