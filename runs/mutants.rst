First mutant run
================

``signoff run signoff/vc1_vlc.toml --only lock,design,bench,mutants -j 4`` on
the RTL of the bench's first passing landing (before the FIFO drain mode). The
bench passed all twelve runs in 55 s of the check. The mutant check took
1078 s, most of it in two proof steps that time out::

   FAIL  mutants      1 of 2 items passed, 1078 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: yosys had not finished after 15 minutes

The control draw passed (16 of 20, 14 needed). The five survivors of the main
draw were:

=====  ===============================================  ========================================
No.    Mutant                                           Why the bench missed it
=====  ===============================================  ========================================
5      ``vlc_bitplane_code.v:504`` ``end_index[0]``     that coder segment is never reached
       inverted
6      ``vlc_bitplane_count.v:252`` ``col[5]`` stuck    a wrong Diff count at column 32 shows
       at 0 in ``col == 0``                             only if it changes the chosen mode
8      ``vlc_bitplane_rowbuf.v:24`` row-buffer entry    as 6, at column 53
       53 stuck at 1
12     ``clock_gate.v:11`` test enable stuck at 0       seen only in scan shift, which the RTL
                                                        bench does not model
29     ``vlc_bitplane_mod3.v:10`` height mod 3 wrong    the tiling choice never decided the
       for heights 8 to 15 and 24 to 31                 chosen mode in the cases
=====  ===============================================  ========================================

Control survivors: ``vlc_scan.v:561`` (registered stall in the set select),
``vlc_bitplane.v:98`` (result valid for the second tag) and two on the coder's
``ST_ADDRESS`` state.

The answer is better bitplane cases: planes of at least 54 macroblocks width,
heights with bit 3 set, and shapes that reach every coder segment, chosen so
that the faulty count would change the mode. Survivor 12 needs a scan shift
test on the netlist and stays listed.
