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

Second mutant run
-----------------

The generator now searches for planes whose chosen mode would change under a
faulty count: each candidate is coded twice in the generator, once by the
specification and once with one rule altered (the other Norm-6 tiling, a row
restarting at column 32, the bit above taken from the wrong place), and kept
where the two choices differ. The bitplane run gained three pictures of such
planes (2x9, 2x8, 33x1) and plane 1 of the bigplane run's 120x20 picture became
one. Hand-mutated copies of the counter confirmed that survivors 6, 8 and 29
now fail the bitplane or bigplane run. The FIFO drain mode had changed two
files since the first run, so the draw moved::

   PASS  bench        17 of 17 items passed, 68 s
         all 86.667 %, 26 of 30 caught (at least 85); control 80 %, 16 of 20

Survivors still standing, all listed here as misses of the bench:

State after the second run:

=====  ===========================================  =============================================
No.    Mutant                                       State
=====  ===========================================  =============================================
1      ``vlc_packer_fifo.v:88`` tag entry 67 bit 0  not attacked yet; needs the memory full to
       stuck at 1                                   the last entries with a one-byte last word
5      ``vlc_bitplane_code.v:504``                  no port effect found: the next step rewrites
                                                    the index before any segment reads it
12     ``clock_gate.v:11`` test enable stuck at 0   seen only in scan shift
24     ``vlc_stall.v:60`` ``draining & room``       not attacked yet
       inverted
94     ``vlc_scan.v:561`` (control)                 a slow-fabric case with mixed intra and inter
                                                    macroblocks did not catch it
102,   ``vlc_bitplane_code.v:557`` (control)        not attacked yet
109
107    ``vlc_bitplane.v:98`` (control)              no port effect found: the value is replaced
                                                    before any status word reads it
=====  ===========================================  =============================================

The bench's simulated time rose from 399 to 402 us (20.8 s of simulation in
the check).

Third mutant run
----------------

Two more bench changes, on the same RTL as the second run. The fifo run ends
with 60 one-macroblock pictures whose segments are single words with odd byte
counts, under a long ``f_tready`` gap and a slow fabric, so that every address
of the memory, 67 included, holds a segment's last word. The workload run now
fails a measurement over 224 cycles a macroblock, or over 208 in the 24
macroblocks after the gap, the drain-mode bound of the specification::

   PASS  mutants      2 of 2 items passed, 1041 s
   figures: bench_mb_cycles=197

All modules: 28 of 30 (survivors 1 and 24 now caught, by fifo and workload).
Control: 16 of 20. Of the control survivors, 94 and 102 showed no effect in
probes over 36 to 48 runs (the set select and the coder address agree in every
stalled or fetching cycle), and 109 only fetches a plane word again after a
cache miss, which changes timing but not the bits. These stay listed as misses
with that reasoning, since no port-level test can reach them.

Fourth mutant run
-----------------

The whole sign-off run of the second full pass (``full_pass2.rst``) drew the
mutants again after the state-encoding attribute went into
``vlc_bitplane_code.v``. All modules 28 of 30 (93.3%), control 16 of 20
(80.0%), the same survivors as before. The coder's ``ST_ADDRESS`` pair is now
numbered 102 and 108 (line 562, five lines lower after the attribute) instead
of 102 and 109. No bench change was made, so these stay listed.
