Interface specification
=======================

``vc1_vlc`` is the VC-1 (SMPTE 421M) entropy encoder of the transcoder. It takes
quantized blocks, per-macroblock flags and pre-formed header codewords from the
quantizer on a 128-bit AXI4-Stream (``q_``), codes the coefficients with run-level
VLC tables and the flag planes with the bitplane coder, and sends the bitstream to
the fabric on a 64-bit AXI4-Stream (``f_``). This document gives everything that
can be seen at the ports: enough to build a reference model and a testbench from
it alone. Sizes and timing budgets are derived in the plan (``doc/plan.rst``).

Ports
-----

================  ===  =====  ========  =============================================
Port              Dir  Width  Domain    Function
================  ===  =====  ========  =============================================
core_clk          in   1                coder clock, 1.125 GHz
fab_clk           in   1                fabric clock, 800 MHz, asynchronous to core_clk
scan_clk          in   1                test clock, drives both domains in test modes
core_rst_n        in   1      async     core domain reset, active low
fab_rst_n         in   1      async     fabric domain reset, active low
test_mode         in   1      static    1 in the scan modes (``shift``, ``capture``)
scan_en           in   1      scan_clk  scan shift enable
scan_in           in   8      scan_clk  chain inputs
scan_out          out  8      scan_clk  chain outputs
q_tdata           in   128    core_clk  packet beat
q_tuser           in   4      core_clk  packet kind
q_tlast           in   1      core_clk  last beat of a packet
q_tvalid          in   1      core_clk
q_tready          out  1      core_clk
f_tdata           out  64     fab_clk   stream word
f_tkeep           out  8      fab_clk   bytes of the word that carry stream bits
f_tdest           out  2      fab_clk   0 header stream, 1 macroblock data, 2 status
f_tlast           out  1      fab_clk   last word of a segment
f_tvalid          out  1      fab_clk
f_tready          in   1      fab_clk
================  ===  =====  ========  =============================================

Both streams follow AXI4-Stream: a beat moves on a rising clock edge where
``TVALID`` and ``TREADY`` are both high, and a presented beat is held unchanged
until it is taken. ``test_mode`` and ``scan_en`` must both be 0 in functional
operation, since ``scan_en`` opens every clock gate and holds every SRAM disabled.

Input stream
------------

Packets
~~~~~~~

Every beat carries a packet kind on ``q_tuser``. A packet is one or more beats of
the kinds shown, and ``q_tlast`` marks its last beat.

======  ===========  ===================================================
Kind    Name         Packet
======  ===========  ===================================================
0       CONFIG       one beat: picture configuration, starts a picture
1       HEADER       a header codeword (one beat of a header packet)
2       PLANE_MARK   the place of a plane's code (one beat of a header packet)
3       MB           macroblock header beat, first beat of an MB packet
4       COEF         eight levels, 48 of them follow each MB beat
5       PICTURE_END  one beat: the picture's last macroblock has been sent
======  ===========  ===================================================

Kinds 6 to 15 are reserved. A beat of a reserved kind is taken and dropped
wherever it comes, also inside a packet.

A picture is sent as, in order:

1. one CONFIG packet;
2. one header packet: 1 to 8 beats of kind HEADER or PLANE_MARK, ``q_tlast`` on
   the last;
3. ``width_mb * height_mb`` MB packets in raster order, each one MB beat followed
   by 48 COEF beats, ``q_tlast`` on the last COEF beat;
4. one PICTURE_END packet.

Pictures follow each other with no gap required. A stream that breaks this order
gives an undefined bitstream until the next core reset, but the block takes every
beat of it and never hangs on it unless a header packet has more than 8 beats.

CONFIG beat
~~~~~~~~~~~

=========  ===============  ==========================================================
Bits       Field            Meaning
=========  ===============  ==========================================================
1:0        ptype            0 I, 1 P, 2 B, 3 BI. I and BI code every macroblock as intra
6:2        pqindex          picture quantizer index, 1 to 31
8:7        transacfrm       coding set selector (TRANSACFRM), 0 to 2
10:9       transacfrm2      intra luma coding set selector of I and BI pictures
                            (TRANSACFRM2), 0 to 2
11         transdctab       DC table pair: 0 low motion, 1 high motion
18:12      width_mb         picture width in macroblocks, 1 to 128 (0 means 128)
25:19      height_mb        picture height in macroblocks, 1 to 128 (0 means 128)
29:26      plane_enable     flag planes 0 to 3 that are coded for this picture
33:30      esc_level_bits   escape mode 3 level field size, 1 to 11 (2 to 8 where
                            level size table 1 is used)
35:34      esc_run_code     escape mode 3 run field size is esc_run_code + 3 bits
40:36      pquant           picture quantizer (PQUANT), 1 to 31
41         dquant           1 when DQUANT is in use in the picture: each
                            macroblock has its own quantizer (MQUANT), which
                            the MB beat's ``mquant`` gives
127:42     reserved         ignored
=========  ===============  ==========================================================

``width_mb * height_mb`` must not exceed 8,192. A selector value of 3 is taken as 2.
A ``pquant`` of 0 is taken as 1. How ``esc_level_bits`` is taken depends on
``pquant`` and ``dquant`` (see *Run-level code*).

HEADER beat
~~~~~~~~~~~

=========  =========  =============================================================
Bits       Field      Meaning
=========  =========  =============================================================
63:0       bits       codeword, right-aligned: bit ``length - 1`` is sent first,
                      and bits above ``length - 1`` are ignored
70:64      length     0 to 64; larger values are taken as 64
127:71     reserved   ignored
=========  =========  =============================================================

PLANE_MARK beat
~~~~~~~~~~~~~~~

Bits 1:0 give a plane number ``p``. The code of plane ``p`` is sent at this place of
the header stream if ``plane_enable[p]`` is set, and nothing is sent otherwise. A
plane that is enabled but has no mark is coded and reported in the status word,
and its code is not sent. A plane marked twice is sent twice. Bits 127:2 are
ignored.

MB beat
~~~~~~~

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
63:0       bits         macroblock header codeword, right-aligned as in HEADER
70:64      length       0 to 64; larger values are taken as 64
71         intra        the macroblock is intra (ignored in I and BI pictures, where every
                        macroblock is intra)
83:72      ttype        transform type of block ``b`` at bits ``73+2b:72+2b``:
                        0 8x8, 1 8x4, 2 4x8, 3 4x4. Used by inter macroblocks only
95:84      scan_class   scan of intra block ``b`` at bits ``85+2b:84+2b``: 0 normal,
                        1 horizontal, 2 vertical (3 is taken as 0). Used by intra
                        macroblocks only
99:96      flags        this macroblock's bit of flag planes 0 to 3
104:100    mquant       the macroblock's quantizer (MQUANT), 1 to 31 (0 is taken as
                        1). Used for the DC code of its intra blocks when
                        ``dquant`` is 1, ignored otherwise
127:105    reserved     ignored
=========  ===========  ==============================================================

COEF beats
~~~~~~~~~~

The 48 COEF beats carry blocks 0 to 5 in order (0 to 3 luma, 4 and 5 chroma),
eight beats each, one row of the block per beat from the top. Bits ``16i+15:16i``
hold the level of column ``i`` as a signed two's-complement number. Levels beyond
+-2047 are saturated to +-2047 before coding. Position ``8r + c`` of a block is
row ``r``, column ``c``.

PICTURE_END beat
~~~~~~~~~~~~~~~~

All fields are ignored.

Flow control
~~~~~~~~~~~~

The block holds ``q_tready`` low while its input unit has no room. This happens
when a CONFIG beat arrives while two earlier pictures are still in the block (a
picture stays until its status word has been queued for the fabric), when both
coefficient banks are full, and while the header buffer has no free entry. A
picture's flags, header and configuration are therefore never mixed with a third
picture's.

Coding
------

Coding sets and tables
~~~~~~~~~~~~~~~~~~~~~~

The luma blocks (0 to 3) of an intra macroblock use an intra coding set. Its
chroma blocks (4 and 5) and every block of an inter macroblock use an inter
set. The set numbers are chosen per picture:

====================================  ===========  ===========
Selector value                        intra set    inter set
====================================  ===========  ===========
0, pqindex 8 or less                  6            7
0, pqindex 9 or more                  2            3
1                                     0            1
2                                     4            5
====================================  ===========  ===========

The inter set uses ``transacfrm`` as the selector. The intra set uses
``transacfrm2`` in I and BI pictures and ``transacfrm`` in P and B pictures.
For example, an intra macroblock of a P picture with ``transacfrm`` 1 codes
its luma blocks with set 0 and its chroma blocks with set 1. Intra DC levels
use DC table ``2 * transdctab + chroma``, where chroma is 1 for blocks 4 and 5.

The table structure follows SMPTE 421M, clause 11 (tables of AC coding sets and
DC differentials). AC set ``k`` is the standard's table of this list, with its
entry count and first last-coefficient index, and its last entry is the escape
code:

=====  ==================  =======  =============
Set    Table               Entries  First "last"
=====  ==================  =======  =============
0      high motion intra   186      119
1      high motion inter   169      99
2      low motion intra    133      85
3      low motion inter    149      81
4      mid rate intra      103      67
5      mid rate inter      103      58
6      high rate intra     163      126
7      high rate inter     175      109
=====  ==================  =======  =============

Entries below the first "last" index code ``last = 0``, the others up to the
escape entry ``last = 1``. Within each group the entries run through run 0
with levels 1 up to that run's maximum level, then run 1 and so on. Each DC table
has 120 entries: entries 0 to 118 code a DC magnitude equal to their index, and
entry 119 is the escape code.

The code values and the split of each group into runs and levels are produced by
``scripts/vlc_tables.py``, the same generator that writes the RTL's table ROMs
and feeds the reference model. Its codes are prefix-free within each table and at
most 13 bits long. They are not the standard's values, which are to be typed in
from SMPTE 421M; until then the bitstream is not decodable by a VC-1 decoder.

Scan orders
~~~~~~~~~~~

Seven scan orders are used, also produced by ``scripts/vlc_tables.py``. Each is a
list of 64 block positions.

=====  ==================  =======================================================
Order  Use                 Runs
=====  ==================  =======================================================
0      intra, normal       positions 1 to 63 of the list (position 0 is the DC)
1      intra, horizontal   positions 1 to 63
2      intra, vertical     positions 1 to 63
3      inter 8x8           one sub-block of list entries 0 to 63
4      inter 8x4           sub-blocks of entries 0 to 31 (top) and 32 to 63 (bottom)
5      inter 4x8           sub-blocks of entries 0 to 31 (left) and 32 to 63 (right)
6      inter 4x4           sub-blocks of 16 entries: top left, top right, bottom
                           left, bottom right
=====  ==================  =======================================================

For order 0, entry 0 of the list is position 0. For orders 4 to 6 each sub-block's
entries are exactly the positions of that sub-block.

Block coding
~~~~~~~~~~~~

A macroblock is coded as its header codeword (the MB beat's ``bits``, ``length``
bits) followed by blocks 0 to 5.

An intra block is coded as its DC code, then, if any of the 63 other levels is
nonzero, the run-level codes of scan entries 1 to 63 of its scan order. An inter
block is coded as the run-level codes of each of its sub-blocks in order, where a
sub-block whose levels are all zero is skipped. Whether a block or sub-block is
coded is signalled by the macroblock header codeword, which the quantizer forms.

Run-level codes walk the scan entries of a sub-block. Each nonzero level gives
one triple: ``run`` (the count of zero levels since the previous nonzero one in the
sub-block, or since its start), ``level`` and ``last`` (1 for the sub-block's final
nonzero level).

DC code
~~~~~~~

With ``d`` the DC level and ``m = |d|``, the DC code carries ``n`` low bits of
the magnitude beside its table entry, where ``n`` depends on the macroblock's
quantizer: the MB beat's ``mquant`` when ``dquant`` is 1, else ``pquant``
(SMPTE 421M codes the DC differential by MQUANT, which is PQUANT where DQUANT
is not in use):

=========  ======  ==================  ============
Quantizer  ``n``   Entry ``i`` codes   Escape field
=========  ======  ==================  ============
1          2       ``m`` up to 472     10 bits
2          1       ``m`` up to 236     9 bits
3 to 31    0       ``m`` up to 118     8 bits
=========  ======  ==================  ============

The entry index is ``i = (m + 2^n - 1) >> n``. If ``i`` is 118 or less, the code
is the DC table's entry ``i``, then, when ``m`` is not zero, the low ``n`` bits of
``m + 2^n - 1``. Otherwise it is the escape entry followed by ``m`` in the
escape field, and a magnitude that does not fit the field is sent as the
field's largest value (255, 511 or 1023). A sign bit (1 for negative) follows
when ``d`` is not zero. A decoder thus reads ``m = 2^n i + low - (2^n - 1)``.

For example, at ``pquant`` 1 a DC level of -6 gives ``i = 2`` and low bits
``01``, so it is sent as entry 2, ``01``, ``1``. At ``pquant`` 12 a DC level
of 200 is sent as the escape entry, ``11001000``, ``0``, and one of 300 as the
escape entry, ``11111111``, ``0``. With ``dquant`` 1 and ``pquant`` 5, an intra
macroblock whose ``mquant`` is 2 sends a DC level of 7 as entry 4, ``0``,
``0``.

Run-level code
~~~~~~~~~~~~~~

With ``m = |level|`` and ``s`` the sign bit (1 for negative), the first of these that
applies gives the code. ``maxlevel(last, run)`` is the largest level of the set's
group ``last`` at that run (0 if the run has no entry) and ``maxrun(last, m)`` is the
largest run that has level ``m`` in that group (-1 if none).

1. Table hit, ``m <= maxlevel(last, run)``: the entry's code, then ``s``.
2. Escape mode 1, ``m - maxlevel(last, run)`` is a table hit at ``run``: the escape
   code, ``1``, the code of ``(run, m - maxlevel(last, run), last)``, then ``s``.
3. Escape mode 2, ``run - maxrun(last, m) - 1`` is 0 or more and a table hit with
   ``m``: the escape code, ``01``, the code of that shorter run with ``m``, then ``s``.
4. Escape mode 3: the escape code, ``00`` and ``last`` (1 bit); on the first
   escape mode 3 code of the picture only, the level size code of
   ``esc_level_bits`` (as taken) and ``esc_run_code`` in 2 bits; then ``run`` in
   ``esc_run_code + 3`` bits, ``s``, and ``m`` in ``esc_level_bits`` bits. Fields
   are cut to their low bits.

"First of the picture" is in bitstream order, also when the two lanes code two
escape mode 3 codes in one cycle.

The level size code comes from table 0 when ``pquant`` (as taken) is below 8 or
``dquant`` is 1, and from table 1 otherwise. Each table takes ``esc_level_bits``
into its own range of sizes, 1 to 11 for table 0 (0 is taken as 1, 12 to 15 as
11) and 2 to 8 for table 1 (0 and 1 are taken as 2, 9 to 15 as 8). Table 0 is a
3-bit code with one value followed by 2 more bits, and table 1 is a unary code.
Their structure follows SMPTE 421M's escape mode 3 level size codes, and their
values are produced by ``scripts/vlc_tables.py``:

====  =======  =======
Size  Table 0  Table 1
====  =======  =======
1     000
2     001      0
3     010      10
4     011      110
5     100      1110
6     101      11110
7     110      111110
8     11100    111111
9     11101
10    11110
11    11111
====  =======  =======

For example, in a P picture with ``pquant`` 5, ``esc_level_bits`` 5 and
``esc_run_code`` 1, a first escape mode 3 code of level 1,500 at run 0 with
``last`` 1 is the escape code, ``00``, ``1``, ``100``, ``01``, ``0000``, ``0`` and
``11100`` (1,500 cut to 5 bits).

No code is longer than 40 bits. The longest is a first escape mode 3 code of
table 0 with 11-bit levels, 12 + 2 + 1 + 5 + 2 + 6 + 1 + 11 = 40 bits with an
escape code of 12 bits, the longest that ``scripts/gen_lane_roms.py`` accepts. With the
present tables the escape codes are 6 or 7 bits long, so the longest code is
35 bits.

Bitplane coding
~~~~~~~~~~~~~~~

Each enabled plane ``p`` is a picture-sized array of bits ``b(i, j)``, row ``i`` from 0
to ``height_mb - 1`` and column ``j`` from 0 to ``width_mb - 1``, taken from bit ``p``
of each MB beat's flags. At picture end the block codes it as

    INVERT (1 bit), IMODE (VLC), data bits

with the mode and INVERT value that give the fewest bits in total. The modes
(SMPTE 421M, clause 8.7) and their IMODE codes are:

=====  ========  ==========
Mode   Name      IMODE code
=====  ========  ==========
0      raw       0000
1      Norm-2    10
2      Diff-2    001
3      Norm-6    11
4      Diff-6    0001
5      row-skip  010
6      col-skip  011
=====  ========  ==========

Raw mode sends each flag in its macroblock's layer, which has already left the
block at picture end, so it is never chosen. Its length (5 bits plus one bit per
macroblock) is compared with the chosen code and reported in the status word.
Among the other twelve choices ties go to the lower mode, then to INVERT 0.

In the Norm modes, row-skip and col-skip with INVERT 1 the inverted plane is
coded. The Diff modes code a differential plane ``d(i, j) = b(i, j) xor pred(i, j)``
with Norm-2 or Norm-6 and no further inversion, where ``pred`` is INVERT at (0, 0),
``b(i, j-1)`` in row 0, ``b(i-1, j)`` in column 0, and elsewhere ``b(i, j-1)`` when it
equals ``b(i-1, j)`` and INVERT otherwise.

Norm-2 takes the bits in raster order. When ``width_mb * height_mb`` is odd the
first bit is sent as it is. The remaining bits go in pairs (first, second):
``00`` as ``0``, ``10`` as ``100``, ``01`` as ``101`` and ``11`` as ``11``.

Norm-6 uses tiles of 6 bits. When ``height_mb`` is a multiple of 3 and ``width_mb``
is not, tiles are 2 columns by 3 rows and cover columns ``width_mb mod 2`` to the
right edge, all rows. Otherwise they are 3 columns by 2 rows and cover columns
``width_mb mod 3`` to the right edge and rows ``height_mb mod 2`` to the bottom. A
tile's value ``v`` has the tile's bits in raster order within the tile, the first
as bit 0. Tiles are sent in raster order of tiles, each as the entry ``v`` of the
Norm-6 tile code, a prefix-free table of 64 entries: ``v = 0`` is ``1``, the six
values with one set bit take 4 bits and the other 57 values 6 to 13 bits. Its
code values come from ``scripts/vlc_tables.py`` like those of the other tables.
Then the columns left of the tiles are sent column-skip over all rows, and last the rows
above the tiles row-skip over the tiled columns. A plane narrower than one
tile has no tiled columns, so each row above the tiles is sent as a single ``0``.

Row-skip sends each row as ``0`` if all its bits are 0, else ``1`` and the row's bits
from left to right. Col-skip sends each column as ``0`` if all its bits are 0, else
``1`` and the column's bits from top to bottom.

Example: a 3 by 2 plane (``width_mb`` 3, ``height_mb`` 2) with rows ``100`` and
``000``. Norm-2 with INVERT 0 sends pairs ``10 00 00``, that is ``100 0 0``, 5 bits,
and 1 + 2 + 5 = 8 in total. Norm-6 with INVERT 0 sends one tile ``v = 000001``
as its 4-bit code (``0111`` with the present table), and 1 + 2 + 4 = 7 in total.
Row-skip sends ``1 100 0``, 1 + 3 + 5 = 9. Norm-6 with INVERT 0 is chosen. Raw
would take 5 + 6 = 11 bits.

Output stream
-------------

Segments and words
~~~~~~~~~~~~~~~~~~

The fabric receives three streams, told apart by ``f_tdest``:

======  =================  ===========================================================
TDEST   Stream             Segments
======  =================  ===========================================================
0       header             one per picture: its header packet with plane codes in place
1       macroblock data    one per picture: the codes of its macroblocks in order
2       status             one word per picture, after both of its other segments
======  =================  ===========================================================

Bits fill each word from byte 0 (``f_tdata[7:0]``) upward, and each byte from its
most significant bit. A segment starts on a new word. Its last word has
``f_tlast`` high, unused bits zero and ``f_tkeep`` bit ``k`` set for each byte ``k``
that holds at least one bit of the segment. Every other word has ``f_tkeep``
``0xFF``. A segment of zero bits sends no word.

Within one TDEST, segments come in picture order. Words of TDEST 0 and TDEST 1
may interleave in any order, and a picture's status word comes after the last
word of both of its segments. Words of the next picture's data segment may come
before the current picture's header segment ends.

Status word
~~~~~~~~~~~

=========  ===============  ===================================================
Bits       Field            Meaning
=========  ===============  ===================================================
27:0       data_bits        bits in the picture's data segment
43:28      header_bits      bits in the picture's header segment, modulo
                            65,536
55:44      plane_mode       chosen mode of plane ``p`` at bits ``46+3p:44+3p``, 0 if
                            the plane is not enabled
59:56      raw_shorter      bit ``p`` set when raw mode would have been shorter for
                            enabled plane ``p``
60         esc3_used        revision A0: reserved, 0. Revision A1: 1 when the
                            picture used escape mode 3 (layout pending the
                            customer's approval)
61         tag              picture tag, alternating from 0 after a core reset
63:62      ptype            the picture's ptype
=========  ===============  ===================================================

``f_tkeep`` is ``0xFF`` and ``f_tlast`` is 1 on the status word.

In revision A1, ``esc3_used`` is 1 when at least one run-level code of the
picture's data segment was coded in escape mode 3, whichever lane coded it. It
describes only the picture whose status word carries it, so a picture without
such a code reports 0 even when the picture before it, or a picture whose
status word waits in the block beside it, reports 1. A core reset clears it
with the pictures it loses. Its place in the word awaits the customer's
approval, and it may move to another bit or be left out.

Rates
~~~~~

The block codes two coefficients per cycle (``LANES`` = 2). A macroblock with all
384 levels nonzero therefore takes 192 cycles to extract, and the coder takes at
most 224 core_clk cycles for it when the output keeps up. This is the figure
``mb_cycles``. It is measured at the input port over a run of such macroblocks
that continues beyond the measurement: the core_clk cycles from the taking of
the MB beat of macroblock ``k`` to that of macroblock ``k + n``, divided by n,
over n of at least 24 consecutive such macroblocks of one picture.

The output keeps up within two rates. While the FIFO memory is empty, words go
straight to the fabric clock at up to 64 bits per fab_clk cycle, about 45.5 bits
per core_clk cycle, and the 32-word crossing buffer takes up the excess of a
run of longer codes. Once the memory holds a word, each word costs a write and a
read of its single port, so the sustained rate is 32 bits per core_clk cycle.
The 224-cycle bound therefore holds for macroblocks of at most
224 x 32 / 384 = 18.7 bits per coefficient. Longer codes are slowed by the FIFO
and no word is ever lost.

The FIFO holds 128 words. The coder stops taking coefficients when 16 or fewer
entries are free (24 or fewer in revision A1). Once the memory comes within 16
words of that limit, reads go first until it is empty again, and the coder may
also pause while more entries are free, so the block returns to the faster bypass
rate whenever the fabric keeps up. The coder also pauses briefly while three
words wait for the memory port. For the bench this means: after an
``f_tready`` gap that has filled the memory, with the fabric then taking every
word, 24 worst-case macroblocks of at most 18.7 bits a coefficient take at most
208 cycles each on average, counted from the end of the gap to the taking of
the 24th MB beat after it. This holds for both revisions. In the bench's
workload run, with macroblocks of 18.6 to 18.7 bits a coefficient whose 28-bit
escape mode 3 codes come in one run, at random places or in runs spanning two
macroblocks, the block takes 193.0 cycles a macroblock with the fabric keeping
up and 193.8 to 198.1 after the gap.

Requests that meet
------------------

=================================================  ===============================================
Requests                                           Outcome
=================================================  ===============================================
data, header, plane code and status words          data words first, then header and plane
written in one cycle                               words, then status; order within a stream kept
two lanes code in one cycle                        lane 0 holds the earlier coefficient
two first escape mode 3 codes in one cycle         the earlier carries the sizes
picture N+1 header arrives before N's planes are   held in the header buffer; N+1's header
coded                                              segment follows N's
picture N+2 CONFIG arrives while N is in flight    ``q_tready`` held low until N's status is queued
header and data words of different pictures        free order between TDESTs; picture order within
                                                   each TDEST
=================================================  ===============================================

Resets
------

Each reset input passes through a two-flop synchronizer in its own domain, so the
block reacts to both edges on a clock edge, two to three cycles of that domain's
clock later. Both clocks must run while either reset is asserted. Either clock
may run slower than rated, at any ratio to the other, and may stop, high or low,
while neither reset is asserted. Each reset must
stay low for at least 8 fab_clk cycles (10 ns); at power-up both must be asserted
together. In test modes the synchronizers are bypassed and the reset ports act
directly.

core_rst_n alone
~~~~~~~~~~~~~~~~

``q_tready`` falls on the core_clk edge where the synchronized reset asserts, so no
beat is taken from then on, and it rises on the first edge after the reset ends
in which the input unit can take a CONFIG beat, within 4 core_clk cycles of
core_rst_n rising. Every picture in the core domain is
lost: its banks, header buffer, flags, plane codes, partial codes and the FIFO
memory. Picture tags restart at 0. The crossing buffer into fab_clk is emptied
through a handshake with the fab side. The fab side takes words into its output
register until it sees the reset, within 4 core_clk and 3 fab_clk cycles of
core_rst_n falling. Those words are delivered, and words still in the crossing
buffer are dropped. A
word presented on ``f_`` is held until the fabric takes it. The segment that was
being sent therefore ends without ``f_tlast``, and the fabric must discard it. The
first picture after the reset starts a new header and data segment.

fab_rst_n alone
~~~~~~~~~~~~~~~

``f_tvalid`` falls on the fab_clk edge where the synchronized reset asserts, and
the word that was presented and up to 32 words in the crossing buffer are lost.
Words written into the crossing buffer until the core side sees the reset,
within 4 fab_clk and 3 core_clk cycles of fab_rst_n falling, count among those
32. From then on the core side sees the crossing buffer as full until both
sides have finished the reset handshake, so the FIFO memory keeps every later
word, the coder stalls if it fills, and nothing else is lost. After the reset
``f_tvalid`` rises with the
next word from the FIFO memory, within the segment that was being sent.

Both resets
~~~~~~~~~~~

Together they clear everything. Both must also be asserted to leave test mode.
