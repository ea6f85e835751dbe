Lane syntax: escape mode 3, DC escape and coding sets
=====================================================

Three parts of the coefficient syntax departed from SMPTE 421M beyond the
generated table values, so the stream would not decode even with the
standard's tables typed in.

Escape mode 3 sent its sizes in the wrong order and form. After the escape
code and ``00`` the lane sent the level size as a fixed 4-bit field and the run
size before ``last``, where the standard sends ``last`` first, then, on the
picture's first escape mode 3 code, the level size as a variable-length code
from one of two tables (chosen by PQUANT below 8 or DQUANT in use) and the run
size in 2 bits. The CONFIG beat carried neither PQUANT nor DQUANT.

The DC escape sent the magnitude in 11 bits always. The standard sends it in
8 bits above PQUANT 2, 9 bits at PQUANT 2 and 10 at PQUANT 1, and at PQUANT 1
and 2 every other nonzero DC entry carries 2 or 1 low bits.

The set select took sets 0 to 3 as intra and 4 to 7 as inter, although set
``k`` is the standard's ``k``-th table (high motion, low motion, mid rate and
high rate, each intra then inter). It also chose the intra set by
``transacfrm2`` in P and B pictures and coded the chroma blocks of intra
macroblocks with the intra set.

Fix
---

CONFIG bits 40:36 carry ``pquant`` and bit 41 ``dquant``. The input unit keeps
bits 41:0 per tag, and the packer and bitplane unit still take 35:0. The scan
unit selects intra sets 6, 2, 0, 4 and inter sets 7, 3, 1, 5, gives the chroma
blocks of intra macroblocks the inter set of ``transacfrm``, and uses
``transacfrm2`` only for the luma blocks of I and BI pictures. It passes the
DC low-bit count and the level size table to the lanes.

In the lane, stage 2 finds the DC entry ``(m + 2^n - 1) >> n`` with the escape
limits 472, 236 and 118 as constant compares, stage 4 forms the bits behind
the entry (low bits and sign, or the 8 + n bit field and sign, a magnitude too
large for the field sending its largest value), and stage 5 places the entry
code above them with one shift, beside the table word's shift. The level size
codes are generated with the standard's structure (``scripts/vlc_tables.py``)
and written as a case statement (``rtl/vlc_lane_size_rom.v``), read in stage
1. Stage 3 registers the tail and first-use lengths, so stage 4 shifts
``{escape, 00, last}`` by a registered amount for both cases and the late
``esc3_first`` selects between finished words and lengths. The ROM generator
checks that no code exceeds the 40 bits that the lanes and the packer carry.

Runs
----

Each test opens its run, so on the starting RTL (d54e5c1) the first wrong word
is the new picture's. With the cases of each commit, on d54e5c1::

   codes_b (coding sets, b22de6c)
   ERROR 169000.0 ns: TDEST 1 word 2 (phase 0 index 13, fab 251): expected 1070000000000c0e5b6 seen 10f000000004801a4b4
   BENCH FAIL 5 errors, first: watchdog: no transfer on either stream for 150000 core cycles

   codes_a (DC, e59afc4): DC 200 at pqindex 12, escape 111011 then 00011001000
   ERROR 162000.0 ns: TDEST 1 word 0 (phase 0 index 0, fab 103): expected 10f000000000000e4bd seen 10f0000000000808cbd
   BENCH FAIL 3 errors, first: watchdog: no transfer on either stream for 150000 core cycles

   escape (escape mode 3, ecd39cb): bit 11 after 01, 1101110 and 00 is 0, not last
   ERROR 146000.0 ns: TDEST 1 word 0 (phase 0 index 0, fab 96): expected 10f0000000080831877 seen 10f00000000c0c10a77
   BENCH FAIL 3 errors, first: watchdog: no transfer on either stream for 150000 core cycles

The watchdog line comes first because the bench compares the words at the
end, after the shorter stream has stopped. With the change every run ends
``BENCH PASS``, and sign-off's bench check gives::

   PASS  bench        17 of 17 items passed, 41 s
   figures: bench_mb_cycles=197

``make a1-bench`` passes 18 of 18 runs, and the three A1 patches apply
without offset or fuzz. ``make xcheck`` ends ``XCHECK PASS``, and ``make
tables`` rewrites the ROMs unchanged.

=============================  ==========================  ==========================
Figure                         before (d54e5c1)            after
=============================  ==========================  ==========================
sign-off bench                 17 of 17                    17 of 17
twelve runs' simulation time   26.0 s                      25.0 s
bench_mb_cycles                197                         197
line coverage                  91.65% (4610 of 5030)       91.61% (4665 of 5092)
branch coverage                90.25% (3906 of 4328)       90.22% (3957 of 4386)
codes_a, codes_b, escape       42, 42, 69 pictures         49, 102, 102 pictures
model tests                    23 passed                   27 passed
=============================  ==========================  ==========================

The coverage items that moved are code and level table addresses, and every
line and branch of the changed lane, scan and new ROM is reached.

Not run
-------

No synthesis, placement or timing run was made, so the cell count and the
lane's stage 4 and 5 paths at 1.125 GHz are not measured. By count of
registers the change adds about 100 flops (43 in each lane) and a 32-entry
ROM in each lane. Mutants, equivalence and the rest of sign-off were not run.
Whether the DC low bits and escape field follow PQUANT or the macroblock's
own quantizer when DQUANT is in use was not checked against the standard. The
MB beat carries no quantizer, so the block uses PQUANT for every macroblock.
