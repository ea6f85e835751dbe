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

Fifth mutant run
----------------

The bench cases were trimmed to keep the twelve runs under 40 s together.
codes_a and codes_b code 30 random pictures after their opening pictures
instead of 40, mixed 18 instead of 24, the fifo run's three plane pictures are
12x10 instead of 16x12, and the bigplane picture is 114x18 instead of 120x20.
At 2,052 flags it still reaches word 64 of a plane memory, and at 114 columns
it still holds the plane whose choice changes if the bit above is taken 75
places back. The opening pictures of codes_a and codes_b and their first 30
random pictures are the same records as before. The fifo run still fails with
the coder's ``ST_FLUSH`` exit put back to ``out_free`` (``TDEST 0 word 93``).

``signoff run signoff/vc1_vlc.toml --only lock,design,bench,coverage,mutants
-j 4`` on the trimmed cases, same RTL as the fourth run::

   PASS  bench        17 of 17 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 588 s
   figures: bench_mb_cycles=197

=================================  ===================  ===================
Figure                             before the trim      after the trim
=================================  ===================  ===================
simulated time, twelve runs        535 us               481 us
``rtl_simulation_s``               38.5 s (1)           29.1 s
line coverage                      91.99%               91.81%
branch coverage                    90.65%               90.44%
mutants, all modules               27 of 30 (90%)       27 of 30 (90%)
mutants, control                   17 of 20 (85%)       17 of 20 (85%)
=================================  ===================  ===================

(1) sign-off's bench check alone (``--only lock,design,bench -j 4``) on the
cases before the trim. Both figures depend on the load of the shared machine.
The runs were also timed one after another directly, 47.6 s before and 38.8 s
after (Verilator walltime), on a busier machine.

The survivors are the same. Each was tried on a hand-mutated copy of the RTL
with the bench runs that reach its logic.

=====  =========================================  ==============================================
No.    Mutant                                     State
=====  =========================================  ==============================================
4      ``vlc_bitplane_code.v:495`` ``end_index``  equivalent at the ports: in Norm-6 and Diff-6
       bit 0 inverted at segment step 0           the tile segment never reads ``end_index``,
                                                  and steps 1 and 2 write it before the column
                                                  and row segments compare against it. The copy
                                                  passed bitplane, bigplane, workload, fifo,
                                                  mixed and codes_a
13     ``clock_gate.v:11`` test enable stuck at 0  seen only in scan shift
14     ``vlc_stall.v:50`` ``used[3]`` inverted    logically equivalent: the drain start is 96,
       in ``used >= DRAIN_START``                 so the compare reads only bits 7 to 5 of
                                                  ``used``. It changes no rate, so no window of
                                                  the workload run can catch it and none was
                                                  tightened. With A1's drain start of 88 the
                                                  same mutant would move the start to 80
101    ``vlc_bitplane_code.v:548`` (control)      with the step assignments of ``ST_USE`` taking
       ``ST_ADDRESS`` stuck at 1 for              precedence, ``addr_here`` is reloaded with
       ``addr_here``                              ``row_base + col``, which it already holds in
                                                  every state that reads it. That copy passed
                                                  bitplane, bigplane, fifo and workload. The
                                                  copy where the reload wins over ``ST_USE``
                                                  fails bitplane (``TDEST 0 word 0``) and
                                                  bigplane (watchdog), so the drawn mutant is
                                                  taken to be the first form
107    ``vlc_bitplane.v:98`` (control)            the counter's best mode
       ``res_valid`` inverted for ``mode_tag1``   settles at choose step 12, so the copy loads
                                                  the final modes in the cycle before
                                                  ``res_valid``, and nothing reads
                                                  ``mode_tag1`` while tag 1 is not counted.
                                                  The copy passed bitplane, bigplane, fifo and
                                                  tiny
108    ``vlc_bitplane_code.v:548`` (control)      a plane word is fetched
       ``ST_ADDRESS`` inverted for ``done_up``    again after a miss, which changes timing but
                                                  not the bits. A bound on the plane code time
                                                  tight enough to see one extra fetch in 32
                                                  flags would make the bench brittle. The copy
                                                  (``done_up`` cleared outside ``ST_ADDRESS``)
                                                  passed bitplane, bigplane, fifo and tiny
=====  =========================================  ==============================================

No bench check was added, since no survivor showed at the ports in these
probes. Not run: gatesim and faults after the trim, and the copies on the
other runs.
A debug copy of the bench showed that in the bigplane run the third
picture's CONFIG is taken without a wait both before and after the trim, so
the run does not hold a CONFIG behind the large picture's planes, and no
flag of either bigplane picture misses on its left neighbour alone.

Sixth mutant run
----------------

At 59ace3e (mode lengths of 15 bits, the DC code by the macroblock's
quantizer, the regenerated cases), ``signoff run signoff/vc1_vlc.toml --only
lock,design,bench,coverage,mutants,faults -j 7`` on signoff 1.6d: bench 17
of 17 items (60 s for the group), coverage 91.88% of lines (4,742 of 5,161)
and 90.51% of branches (4,016 of 4,437), mutants 28 of 30 over all modules
with one more (4) proved equivalent by sign-off, and 17 of 20 in control
logic (350 s), faults 1 of 1. The survivors are 13 and 14 over all modules
and 101, 107 and 108 in control logic, the fifth run's less mutant 4, with
the states in the table above. One mutant was drawn in the changed logic
(0, an index bit of the length shift in ``vlc_bitplane_plane.v``) and was
caught. The
``wideplane`` run is outside sign-off's bench, so no mutant is judged
against it.
