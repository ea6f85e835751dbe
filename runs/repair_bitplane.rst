Bitplane repairs: flush exit and Norm-6 tile code
=================================================

Two faults of the bitplane unit, each shown at the ports, mended in
``rtl/vlc_bitplane_code.v`` and ``rtl/vlc_bitplane_plane.v`` with a bench
test that fails on the starting RTL (d54e5c1) and passes after.

Plane code sent again at the FIFO limit
---------------------------------------

The coder's ``ST_FLUSH`` moved to ``ST_WAIT`` on ``out_free`` alone, while
``flush_now`` also needs an empty code register. When the walk's last code
did not fit the 32-bit pack buffer and the packer held the previous chunk
(the header writer stopped by the stall at the FIFO limit), the state left
``ST_FLUSH`` in the cycle in which ``spill_now`` sent the buffer as a chunk
with ``bp_done`` 0. The last code stayed behind, ``bp_done`` never came,
``bp_req`` stayed high and the coder started the same plane again. The plane
code then went out without its tail and again in full, and with a slow
fabric without end. ``ST_FLUSH`` now leaves with ``flush_now``. The other
states already leave with the action they wait for.

The test is in the fifo run: four P pictures (11x6, 9x7, 13x5, 8x8) of inter
macroblocks with zero levels, plane 0 alone enabled with a 65-bit best
code, and headers of a 20-bit codeword and seven marks of plane 0 (475
bits). A new bench event holds ``f_tready`` low until ``q_tready`` has been
low for 1,000 core cycles, then raises it one fab cycle in 200 for 24
words. On the starting RTL::

   build/sim/Vvc1_vlc_tb +test=fifo +period_ns=0.888889
   BENCH FAIL 2 errors, first: TDEST 0 word 98 (phase 0 index 98, fab 48442):
     expected 0fff97e360d5239b0fa seen 0fff3fd6c1aa43ab0fa

The status word read ``header_bits`` 1,051 where 475 were due. With the
mend the run ends ``BENCH PASS``. On the final RTL with only this exit put
back to ``out_free``, fifo is the one run that fails (``TDEST 0 word 96``),
so the test still isolates the fault after the second repair.

Norm-6 tile code
----------------

The coder sent a tile as ``1``, as ``01`` and a 3-bit index, or as ``00``
and its 6 bits, and the length counts priced a tile by its number of set
bits. SMPTE 421M, clause 8.7, codes the tile's value with a 64-entry
variable-length table, and the mode choice counts those lengths. The table
now comes from ``scripts/vlc_tables.py`` with the standard's structure
(value 0 is ``1``, the six one-bit values take 4 bits, the other 57 take 6
to 13 bits, prefix-free) and generated values, and
``scripts/gen_tile_rom.py`` writes it as a case statement,
``rtl/vlc_bitplane_tile_rom.v``. The tile's first bit is bit 0 of the value,
as in the standard.

The coder takes the code from one table instance fed straight from
registers. The length counts keep a 6-bit value per tile for the flags and
the two differential planes and look up four lengths (flags, inverted
flags, both Diff planes). A tile ends at most once per flag, that is once
in six cycles, and the lookups stand where the 3-bit adders and compares
stood, one mux level from registers.

The bitplane run gets the 6x2 picture (rows ``000100`` and ``000000``,
now ``0 11 1 0111``, 8 bits) and eight 9x4 pictures whose Norm-6 and Diff-6
planes send all 64 tile values. Every case is regenerated, since Norm-6 is
chosen throughout. On the RTL of the first repair (ab52ae8) with these
cases::

   build/sim/Vvc1_vlc_tb +test=bitplane +period_ns=0.888889
   ERROR: TDEST 0 word 0 (phase 0 index 0, fab 1850): expected
     0ff441df10903c4c96c seen 0ff510729621529a26c
   BENCH FAIL 3 errors, first: watchdog: no transfer on either stream for
     150000 core cycles

The watchdog line comes first because the final status word differs, so
the bench never sees the end. On the starting RTL every run but reset_fab
fails in the same way. After the repair all twelve pass.

Results
-------

==========================  ================  ================
Check                       before (d54e5c1)  after
==========================  ================  ================
bench, twelve runs          12 pass           12 pass
sum of run times            22.8 s            26.2 s
fifo run (core cycles)      57,595            78,049
bitplane run (core cycles)  72,732            88,127
sign-off bench              -                 PASS, 17 of 17
coverage, lines             91.65%            91.49%
coverage, branches          90.25%            90.07%
``make model-test``         -                 25 passed
``make xcheck``             -                 XCHECK PASS
``make a1-bench``           -                 18 of 18 pass
==========================  ================  ================

A dash marks a check not run on the starting RTL. Both run-time sums were
taken one after the other on the shared machine;
the other ten runs keep their core cycles. The sign-off bench ran as
``signoff run signoff/vc1_vlc.toml --only lock,design,bench -j 3``
(``SIGNOFF PARTIAL``, 3 passed). Coverage stays above the 90% limit with
little room: the tile table is fully reached, and the 12 more uncovered
items are level table entries that the bitplane run's random macroblocks
no longer reach, since its planes and therefore its random draws changed.
``make lint`` shows one new warning, the timescale note that every RTL
module has.

Not run: synthesis, timing and the flow, so the depth of the new lookups
at 1.125 GHz is argued from the logic, not measured; mutants; sign-off
groups other than lock, design, bench and coverage. The table's values
are generated, not the standard's, and are listed as such in the README.
