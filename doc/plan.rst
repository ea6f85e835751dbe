Design plan
===========

``vc1_vlc`` is one flat block of five units on core_clk and one small output
stage on fab_clk. Data flows west to east: the input unit fills two coefficient
banks, the scan unit turns each block into run-level items, two VLC lanes turn
items into codewords, and the packer merges them into 64-bit words for a FIFO
that crosses into fab_clk. The bitplane unit sits beside this path and adds the
plane codes to the header stream at picture end. What is seen at the ports is in
``doc/interface.rst``.

Units
-----

==============  ======================  ============================  ============================================
Unit            Module                  Memories                      Job
==============  ======================  ============================  ============================================
input           ``vlc_input``           2 ``coef_ram`` (64x256)       packet decode, configuration sets, bank fill,
                                                                      header buffer, flags to the bitplane unit
scan            ``vlc_scan``            none                          block register, scan order, run-level
                                                                      extraction, DC, header and end items
VLC lanes       ``vlc_lane`` x 2        none                          table lookup, escape modes, codeword
escape state    ``vlc_escape_first``    none                          first escape mode 3 of a picture, across lanes
packer          ``vlc_packer``          ``fifo_ram`` (128x64)         merge, header stream, status, FIFO, stall
stall           ``vlc_stall``           none                          free-entry count and threshold compare
output          ``vlc_output``          none                          crossing buffer read side, ``f_`` register
bitplane        ``vlc_bitplane``        8 ``plane_ram`` (256x32)      flag planes, mode lengths, plane codes
==============  ======================  ============================  ============================================

Wrappers keep kit cells and macros out of the unit code: ``coef_ram``,
``fifo_ram``, ``plane_ram`` (SRAMs, chip enable forced low while ``scan_en`` is
high), ``clock_gate`` (ICGx1 with its test enable on ``scan_en``, then one
buffer), ``clock_mux`` (functional or scan clock from an AO22, since ASAP7 has no
MUX2), ``reset_sync`` and ``sync_cell`` (two-flop synchronizer).

Conventions
~~~~~~~~~~~

Every core unit has ports ``clk`` and ``rst`` (active high, synchronous, from the
core ``reset_sync``). Control registers take that reset synchronously, because
ASAP7 scan flops have no asynchronous reset. Data registers that a valid bit
qualifies, and the bitplane unit's lengths, which are cleared at each picture's
first flag, take none. A unit that
gates a clock also has ``scan_en`` and ORs ``rst`` into the gate's enable, so the
registers behind it see their reset. Multi-lane buses are flattened, lane ``l`` at
bits ``[W*l +: W]``. Lane 0 always holds the earlier item of a cycle.

Configuration sets
~~~~~~~~~~~~~~~~~~

The input unit assigns each picture a tag, 0 and 1 in turn from reset, and keeps
the CONFIG beat's bits 41:0 for each tag in ``cfg0`` and ``cfg1``. Every unit
decodes from these what it needs, selecting by the tag carried with its data. A
tag is busy from its CONFIG beat until the packer pulses ``pic_done`` for it.

Input to scan
~~~~~~~~~~~~~

A bank holds one macroblock or one picture-end marker. The input unit fills
bank 0, then 1, then 0, and the scan unit reads them in that order.

============  ========================================================================
Word          Contents
============  ========================================================================
0 to 23       block ``w / 4``, rows ``2(w mod 4)`` in bits 127:0 and ``2(w mod 4) + 1``
              in bits 255:128, eight saturated 16-bit levels a row, column 0 lowest
24            descriptor: 63:0 header bits, 70:64 length, 71 intra (already 1 in I
              and BI pictures), 83:72 ttype, 95:84 scan_class, 96 tag, 97 picture end,
              99:98 DC low-bit count of the macroblock's quantizer (MQUANT with
              DQUANT in use, else PQUANT)
============  ========================================================================

A picture-end bank has only word 24, with bit 97 set and its tag.

=======================  ===  ===========================================================
Signal                   Dir  Meaning
=======================  ===  ===========================================================
bank_ready[1:0]          out  bank holds a complete macroblock or marker
bank_release             in   pulse: the scan unit has read the bank ``bank_release_id``
bank_release_id          in
rd_en, rd_bank, rd_addr  in   read request (6-bit word address)
rd_data[255:0]           out  the word, in the cycle after ``rd_en``
=======================  ===  ===========================================================

Scan to lanes
~~~~~~~~~~~~~

Each cycle the scan unit issues up to ``LANES`` items, packed from lane 0, unless
its registered copy of ``stall`` is high. HDR and END items are issued alone on
lane 0.

==================  =====  ================================================================
Field (per lane)    Width  Meaning
==================  =====  ================================================================
item_valid          1
item_kind           2      0 COEF, 1 DC, 2 HDR (header codeword), 3 END (picture end)
item_run            6      COEF: run
item_level          12     COEF and DC: signed level, saturated to +-2047
item_last           1      COEF: last
item_set            3      COEF: AC coding set
item_dctab          2      DC: DC table
item_esc_level      4      COEF: esc_level_bits field of the picture (0 to 15)
item_esc_run        2      COEF: esc_run_code of the picture
item_esc_table      1      COEF: escape mode 3 level size table, 1 at PQUANT 8 and up
                           without DQUANT
item_dc_low         2      DC: low bits beside the DC entry, 2 at quantizer 1, 1 at
                           quantizer 2 (the macroblock's, from its descriptor)
item_bits           64     HDR: codeword, right-aligned
item_len            7      HDR: length, 0 to 64
item_tag            1      picture tag
==================  =====  ================================================================

Lanes to packer
~~~~~~~~~~~~~~~

The lanes have a fixed latency and never stall. Each lane's output register:

==================  =====  ================================================================
Field (per lane)    Width  Meaning
==================  =====  ================================================================
code_valid          1
code_bits           64     codeword, right-aligned (HDR passes its bits through)
code_len            7      0 to 64
code_end            1      END item: close the data segment of ``code_tag``
code_tag            1
code_esc3           1      this code is escape mode 3 (kept for revision A1)
==================  =====  ================================================================

``vlc_escape_first`` holds one bit, set when an escape mode 3 code has been sent in
the current picture. At the lanes' escape stage it takes each lane's
``esc3_need`` and END indication and returns ``esc3_first``, set for the lowest lane
needing escape mode 3 while the bit is clear. An END item clears the bit.

Flags to bitplane
~~~~~~~~~~~~~~~~~

=============  ===  =================================================================
Signal         Dir  Meaning
=============  ===  =================================================================
flag_valid     in   an MB beat was taken: ``flag_bits[3:0]`` of picture ``flag_tag``
flag_end       in   the PICTURE_END beat of ``flag_tag`` was taken
flag_ready     out  the unit can take a flag or end in this cycle
=============  ===  =================================================================

Header buffer to packer
~~~~~~~~~~~~~~~~~~~~~~~

The input unit keeps 16 entries, one per HEADER or PLANE_MARK beat, as a FIFO.

=============  ===  =================================================================
Signal         Dir  Meaning
=============  ===  =================================================================
hb_valid       out  an entry is at the head
hb_bits[63:0]  out  HEADER bits, right-aligned
hb_len[6:0]    out  HEADER length
hb_mark        out  the entry is a PLANE_MARK of plane ``hb_plane[1:0]``
hb_last        out  last entry of the picture's header packet
hb_tag         out
hb_ready       in   pop the head
=============  ===  =================================================================

Bitplane to packer
~~~~~~~~~~~~~~~~~~

==================  ===  ============================================================
Signal              Dir  Meaning
==================  ===  ============================================================
bp_req              in   level: send the code of plane ``bp_req_plane`` of ``bp_req_tag``
bp_req_tag          in
bp_req_plane[1:0]   in
bp_valid            out  a chunk of the plane code: ``bp_bits[31:0]`` right-aligned,
                         ``bp_len[5:0]`` 1 to 32 bits
bp_done             out  with the plane's last chunk
bp_ready            in   the chunk is taken
bp_counted[1:0]     out  the tag's planes are counted and their modes chosen
bp_modes0, 1        out  12 bits each: plane_mode of each tag's status word
bp_raw0, 1          out  4 bits each: raw_shorter of each tag's status word
pic_done            in   pulse: the status word of ``pic_done_tag`` is queued
==================  ===  ============================================================

The packer raises ``bp_req`` when its header stream reaches an enabled plane's
mark, holds it until ``bp_done`` is taken, and drops it in the next cycle.

Clocks and resets
-----------------

==========  ===========  ====================================================
Clock       Period       Reaches
==========  ===========  ====================================================
core_clk    888.889 ps   every unit but the output stage, all 11 SRAMs
fab_clk     1250 ps      crossing buffer read side and the ``f_`` registers
scan_clk    10 ns        both domains in ``shift`` and ``capture``
==========  ===========  ====================================================

``clock_mux`` puts scan_clk on both domains when ``test_mode`` is 1. The three
modes are ``func`` (``test_mode`` 0), ``shift`` (``test_mode`` 1, ``scan_en`` 1) and
``capture`` (``test_mode`` 1, ``scan_en`` 0). In capture both domains run on
scan_clk, so the crossing paths become timed paths with real hold checks, and
the flow repairs hold on them in that mode.

Each reset port goes through ``reset_sync``: two flops in its own domain for
both edges, bypassed in test modes. The synchronized reset is synchronous to
every register, since the scan flops have none, and is ORed into the enable
of every clock gate except the crossing buffer's. ``q_tready`` and ``f_tvalid``
are flops cleared by it, so both fall on a clock edge and no beat is taken
while a domain is in reset.

The crossing buffer is 32 words of flip-flops with 6-bit Gray pointers through
``sync_cell``. Each entry's clock gate is enabled by its write select alone,
because a core reset that clocked every entry could change the word the fab
side is loading. Each domain's reset reaches the other domain only through a
synchronizer. A side in reset freezes its pointer and raises a request, and the
other side stops using the pointers and acknowledges before either pointer is
cleared. A pointer therefore never jumps by more than one Gray step while the
other side samples it, and the core side treats the buffer as full for the
whole handshake.

Crossings are bounded by ``set_max_delay`` of one core_clk period with
``set_false_path -hold``, never by clock groups.

Clock trees
~~~~~~~~~~~

Both trees are built after placement (``flow/pre_cts.tcl``,
``flow/post_cts.tcl``) from BUFx12 buffers in the fast-threshold flavour, with
the clock nets routed on M4 and above. Before the tree is built:

- each clock mux is sized to AO22x2 in the fast-threshold flavour;
- each ``clock_gate`` is copied, with its buffer, once for every 40 registers
  behind it, cut by the registers' placed positions, and every gate is sized
  to ICGx2 with a BUFx6f behind it (``flow/gate_clone.tcl``). A bitplane row
  buffer (640 flops) or the scan unit's extract register (768) behind one gate
  needs four tree levels below it, and the builder delays every other branch to
  match; with the copies the gated branches are about as deep as the rest;
- the 11 SRAM clock pins are taken off the net, so that the builder does not
  give them a macro tree of their own.

After the tree, each SRAM clock pin gets a BUFx12 of its own beside the pin,
fed from the net two levels above the nearest leaf: the pin's 25 fF loads no
flop leaf, and the SRAM is clocked with the flops around it or a little
earlier, which its 50 ps input hold needs. The quantizer and the fabric are
built for a 350 ps insertion delay with no skew allowance, so the port
registers of both interfaces are placed in a window of 335 to 350 ps at SS.
For core_clk the tree stage first raises the early sinks with delay cells
sized by their loads, because sign-off's port skew limit counts from the mean
of all sinks and would otherwise hold the port registers near that mean. The
post-route stage then delays or swaps the cells ahead of the port registers
of both clocks on extracted wires, and the rest of fab_clk is delayed to
within 30 ps of them. In run F4 the port registers lie at 339.6 to 347.8 ps
(core_clk) and 336.6 to 348.6 ps (fab_clk) at SS.
``scripts/check_clocks.tcl`` measures both trees at every corner on the final
database.

``scan_en`` is one port for all chains. The functional mode holds it low by
case analysis, as the test controller does outside test: timed there, its
paths into the fab_clk flops would be crossings bounded from the core_clk
port budget. Its input delay (40% of the core_clk period) stays in the
constraints. Shift-path hold is repaired in the shift mode after the tree.

Stall headroom
--------------

The packer counts the words in use, SRAM words plus write-queue words, and
raises ``stall`` when 16 or fewer of the 128 entries are free. The stall is a flop
in the packer and is registered again in the scan unit, so the scan unit stops
issuing two cycles after the count crosses. Behind that point are the scan
unit's last stage, the lane pipeline and the merge, about 8 cycles at up to
80 bits a cycle, so about 10 words, plus rounding in the merge. These fit in the
16 entries. The header, plane code and status writers sit in the packer and stop
on the same condition.

Revision A1 raises the threshold to 24 free entries, so the stall rises at 104
words in use, and drain mode starts at 88. The count is a register
that moves by up to two words a cycle, so it is at most one word over the limit
when the stall rises. Behind that are the items of 11 scan cycles (the
packer's and the scan unit's stall registers, one more issue, five lane stages
and three merge stages), which at 80 bits a cycle, with the 64 bits held in the
merge, make 14 words. The header and status writers add 2 in the first cycle.

=====================================  ===========  ===========
Words                                  A0           A1
=====================================  ===========  ===========
limit (words in use)                   112          104
count when the stall rises, at most    113          105
still arriving behind the stall        16           16
most in use                            129          121
room (memory and write queue)          136          136
=====================================  ===========  ===========

A0 needs the write queue's 8 entries on top of the memory, while A1 fits in the
128 words of the memory alone with 7 to spare. The A1 bench checks the limit at
the ports (run ``a1_stall``): with one data word a macroblock and ``f_tready``
held low, the input takes 141 complete MB packets before ``q_tready`` stays
low, and the MB beat of one more, and the same case takes 149 with A0's limit.
Each count is the limit (104 or 112 words in use) plus 33 words in the crossing
buffer and the fab side's output register, 1 full word that the merge holds
until a later bit shows whether it is the last, 1 macroblock in the scan unit
and 2 in the coefficient banks. The bench counts the MB beats taken from the
start of the gap, which begins after the third macroblock: 139 in A1 and, on a
picture of 160 macroblocks, 147 with A0's limit.

The stall also rises while three words wait in the write queue, and the queue
gives up a word every cycle while two or more wait, so it never holds more than
seven of its eight. Once the count comes within 16 words of the limit the
packer enters drain mode: memory reads go first whenever the crossing buffer
has room, and the stall also rises while two words wait, until the memory is
empty. Without it
the memory never empties after an ``f_tready`` gap, because the lanes bring
0.58 words a cycle against the port's 0.5, and the block stays at the slower
rate. With it the workload run takes 193.8 to 198.1 cycles a macroblock over
the 24 after a gap.

Floorplan
---------

The core was sized at RTL freeze from the synthesized cell area so that cells
fill 47% of the core left to them, which is the core less the SRAMs and their
2 um halos, each clipped at the core edge. With the run 3 netlist (8,857 um2 of
cells) and 7,568 um2 blocked by SRAMs and halos, this gave a core of 181.602 x
145.260 um (1.25 : 1) and 47.08%, and a die of 185.922 x 149.580 um
(27,810.2 um2). That outline is kept (``frozen_core`` in
``flow/floorplan_plan.tcl``), since the die area is a locked limit. The RTL
repairs after the freeze, chiefly the 32-entry crossing buffer, bring the
cells to 9,772.1 um2 and the starting utilization to 51.95%, over the 47%
target, which stays listed as a miss.

===========================  =====================  ==============================================
Block                        Size (um)              Place
===========================  =====================  ==============================================
coefficient SRAMs (2)        33.25 x 46.8           north-west and south-west corners, mirrored
                                                    (MY) so the pin edges face east
plane SRAMs (8)              8.36 x 42.0            north band, four back-to-back pairs (R0, MY)
                                                    with the pins of each pair facing a 12.8 um
                                                    channel
FIFO SRAM                    16.72 x 21.6           east edge above the ``f_`` pins, R0, pins west
===========================  =====================  ==============================================

Data flows west to east. The ``q_`` pins sit in the middle of the west edge
between the coefficient SRAMs, and the input and scan units fill the strip east
of their pin edges. The lanes take the centre, the packer the east, and the
bitplane logic the plane SRAM channels and the area below the band. The ``f_``
pins sit in the middle of the east edge. Clocks, resets, ``test_mode`` and the
scan ports are on the south edge, core_clk near the centre and fab_clk toward
the east.

The SRAMs block M1 to M4, so signals cross them on M5 to M7. Signals use M2 to
M7. The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um, both at a 5.4 um pitch, and block pins on the M6 straps. Each SRAM's
M4 supply pins join the M5 straps.

Spare cells
-----------

38 groups of four SDFHx1 scan flops, two tie cells and 36 gates (NAND2, NOR2,
inverters, AOI22, OAI22, AO22), about 6.4 um2 each, are placed after global
placement. Each group's site comes from a grid over the core, moved to the
nearest free site where it falls in an SRAM or halo, with extra groups in the
plane SRAM channels, at the coefficient SRAM pin edges, beside the FIFO SRAM
and in the fab_clk domain. The gates have tied inputs and are dont_touch; the
flops are clocked by their domain's tree and sit in the scan chains. In run 3
they come to 2.48% of cell area, and every core point outside the SRAMs lies
within 19.5 um of a group.

Revision A1 needs, beside the packer, four spare flops and about ten gates for
the escape mode 3 flag, and the stall compare in ``vlc_stall`` for the new
threshold. Three flops were first counted, but up to four pictures' flags are
alive at once (two queued status words, one picture waiting for its status
word and one being coded), so the flag takes one flop for each picture tag and
one for each status queue slot. One spare group holds exactly four flops.
