Streams out of order
====================

The interface specification (Packets) allows an undefined bitstream after a
stream that breaks the picture order, but no hang unless a header packet has
more than 8 beats. On d54e5c1 several such streams stopped ``q_tready`` for
good, with the next beat presented, until a core reset.

Cause
-----

Every unit behind the input frees what it holds for a picture only on that
picture's own events, in order. A tag is freed by ``pic_done``, which the
status unit gives once the data segment is closed (the END item of
PICTURE_END), the header segment is closed (an entry with ``hb_last``) and the
planes are counted (at PICTURE_END). The header buffer's entries after a
picture's first enabled plane mark wait for those planes. The input unit
passed on whatever came, so a picture without PICTURE_END, without a header
packet, or with a header packet that lacks its last beat never freed its tag,
and the next CONFIG of that tag waited. Header packets outside a picture were
played for the last picture's tag, whose planes are never counted again, so
the header unit waited on its first plane mark and the buffer filled. A
second and third header packet in one picture filled the 16 entries behind
the picture's first plane mark before its PICTURE_END could come.

Fix
---

The input unit (``rtl/vlc_input.v``) follows the picture order with two flops,
``in_header`` and ``in_body``, and passes on only CONFIG, one header packet,
macroblocks and PICTURE_END. A CONFIG inside a picture, header beats outside
the header packet and MB or PICTURE_END beats between pictures are taken and
dropped. A CONFIG, MB or PICTURE_END beat that ends a header packet without
its last beat, or a picture with no header packet, first pushes an empty
entry with ``hb_last`` and waits one cycle. Every picture behind the input
then has one CONFIG, one header segment that closes (at most 9 entries while
header packets have at most 8 beats) and one PICTURE_END, so the status unit,
the header unit, the header buffer and the bitplane unit's ``counted``
handshake are unchanged. A well-formed stream takes the same path in every
cycle. The header buffer push reads the valid
beat, the two flops and ``hb_full`` directly, a shorter path than the old
``take``; ``accept`` keeps four terms, each from flops.

Test
----

``reset_core`` gets six streams out of order, each as the unchecked tail of a
phase after clean pictures, then a core reset and a clean picture (phases 6
to 12): four CONFIG and HEADER beats with no macroblock and no PICTURE_END;
four pictures of one macroblock without PICTURE_END; four pictures without a
header packet; four five-beat header packets of plane marks before any
CONFIG, then a picture; one picture with 18 plane marks in packets of 8, 8
and 2 beats; header packets without their last beat, cut by an MB, a CONFIG
or a PICTURE_END beat. The bench fails a run when a beat of an unchecked part
waits more than 5000 cycles, and when a tail phase's checked words are not
all received before its reset. Each tail starts with four reserved beats
after 255 idle cycles each, so that the clean pictures finish first.

On d54e5c1 (with the new bench)::

   build/sim/Vvc1_vlc_tb +test=reset_core +period_ns=0.888889
   ERROR 21056.9 ns: q_tready low for 5001 cycles on record 6664 of a stream out of order
   BENCH FAIL 4 errors, first: q_tready low for 5001 cycles on record 6664 of a stream out of order

With the fix::

   INFO 26439.7 ns: phase 12 starts at record 8063
   INFO received 36 header, 7229 data, 20 status words; 8904 beats taken
   BENCH PASS

Each stream was also run alone (``reset_core`` written with that stream only,
outside the repository). The record is that of the beat at the port, with two
more held in the skid buffer:

===============================================  ===================================  ==========
Stream                                           d54e5c1                              fix
===============================================  ===================================  ==========
CONFIG and HEADER, no MB, no PICTURE_END         held at record 6664 (CONFIG)         BENCH PASS
one MB, no PICTURE_END                           held at record 6762 (MB)             BENCH PASS
no header packet                                 held at record 6762 (COEF)           BENCH PASS
header packets before any CONFIG                 held at record 6677 (PLANE_MARK)     BENCH PASS
18 plane marks in packets of 8, 8 and 2          held at record 6678 (COEF)           BENCH PASS
header packets without their last beat           held at record 6768 (HEADER)         BENCH PASS
===============================================  ===================================  ==========

The longest wait of a beat out of order with the fix is 359 cycles (a debug
copy of the bench). The tail check was seen to fail once on a bad input:
with each tail's reset moved to the PICTURE_END before it, the run gives
``TDEST 1 phase 6: 526 of 576 words before the tail's reset`` and the like.

The logs of the other eleven runs are byte for byte the same on d54e5c1 and
with the fix, core cycle counts included, and so are those of ``reset_core``
through the start of phase 6.

==============================================  =================  =====================
Check                                           d54e5c1            fix
==============================================  =================  =====================
``reset_core`` (core cycles, wall time)         18,343, 1.15 s     31,083, 1.95 s
sign-off bench (lock, design, bench)            -                  17 of 17, runs 27.1 s
sign-off coverage, lines and branches           91.7%, 90.2% (1)   92.0%, 90.66%
``make model-test``                             -                  23 passed
``make xcheck``                                 -                  XCHECK PASS
``make a1-bench``                               -                  0 failing runs (18)
==============================================  =================  =====================

(1) the README's figures, not run again here.

Not run: synthesis and timing (the depth above is read from the RTL, not
from a netlist), mutants, the gate-level runs and the layout. The reference
model does not model a broken order and is unchanged.
