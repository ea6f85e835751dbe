core_clk's tree raised at the tree stage: a study for review case S3
===================================================================

Review case S3 wants the port registers of both clocks at 335 to 350 ps at
SS. core_clk's sit at 299.7 to 332.8 ps in run F3b, because sign-off's port
skew limit holds them within 44.4 ps (5% of the period) of the mean of all
core_clk sinks, and that mean is low. This study asks how far the mean can
be raised at the tree stage, and at what cost, before a full pass is spent
on it. Nothing here was routed: the figures are the tree stage's placement
estimates and global route's, on copies of run F3b's placement. The first
attempt at S3, port delay cells after routing, is in
``post_route_eco.rst``.

What the window needs
---------------------

Sink arrivals at SS were listed for every core_clk register and SRAM clock
pin (12,405 sinks, ``vc1_clock::sink_arrivals`` of
``flow/clock_balance.tcl`` in a scratch session: SS libraries, the SDC,
``set_wire_rc -clock -layer M5`` and the placement estimate at the tree
stage, ``scripts/check_clocks.tcl``'s extraction on the final database).

==========================  =================  =================  ==================
Run F3b, core_clk at SS     all sinks (mean)   other sinks        port registers
==========================  =================  =================  ==================
tree stage, estimate        306.1 ps           263.9 to 354.8     318.4 to 349.4
final, extracted            286.8 ps           239.6 to 334.5     299.7 to 332.8
routed less estimate        -19.4 ps (mean)    -34.5 to -8.4      -20.4 to -16.0
==========================  =================  =================  ==================

The extracted arrivals fall in two groups: 5,335 sinks under 280 ps and
7,070 at 280 to 335 ps. Sign-off's clocks group gave core_clk's mean as
266.8 ps on the same database, 7% under this measure. With port
registers at 335 to 350 ps by this measure (about 312 to 326 ps by
sign-off's), the port skew limit
holds only if sign-off's mean is at least 281 ps, about 302 ps by this
measure: 15 ps more than F3b's, with no sink over 350 ps.

Attempt A: the fab_clk balance on core_clk
------------------------------------------

``vc1_clock::balance_tree`` (which raises fab_clk after its port
registers) was run on core_clk's root net ``clk`` too, with the port
target of 348 ps and a window of 40 ps: each round puts a BUFx4 ahead of
the highest nets whose whole subtree lies under 308 ps at the estimate,
and ahead of the early registers of the others. Tree stage, capture and
shift hold, then global route, 4 threads, on a copy of F3b's placement
(commit ee3d236 with ``s3_core_tree.patch`` less its cell choice).

- 135 buffers in four rounds; core_clk's mean 326.7 ps at the estimate
  (+20.6 ps), earliest 308.0 ps, but latest 367.5 ps and 825 sinks over
  350 ps (F3b: 721). A BUFx4 ahead of a net of tree buffers gives much
  more than one 26 ps step: the spare flops of groups 26 and 28 rose by 65
  and 73 ps.
- Hold buffers of the tree stage's repair: 3,209 (F3b: 2,327); test modes
  27 more in capture and none in shift (F3b: 35 and 10).
- Global route: no overflow (M2 56.40%, F3b 56.04%); setup +6.9 ps at SS,
  hold +10.0 ps at FF (F3b: +14.7 and +7.5); cell area 16,895 um2 with
  the SRAMs (F3b: 16,821).

Attempt B: the delay cell by what it drives
-------------------------------------------

As A, with the cell chosen by its loads on core_clk only
(``s3_core_tree.patch``): BUFx12f ahead of tree buffers, clock gates or
more than 12 registers, BUFx8 ahead of 5 to 12 registers, BUFx4 ahead of
up to 4.

- 171 buffers in six rounds (150 of them in the database after repair);
  mean 321.5 ps at the estimate (+15.4 ps), earliest 306.6 ps, latest
  unchanged at 354.8 ps, 721 sinks over 350 ps as in F3b, whose latest
  extracted was 334.5 ps.
- Hold buffers of the tree stage's repair: 3,445; test modes 17 and 7.
- Global route: no overflow (M2 56.45%); setup +1.0 ps at SS, hold
  +10.0 ps at FF; cell area 16,935 um2.

Reading
-------

With the estimate's shift to routed wires as in F3b, B puts core_clk's
mean near 302 ps by the extracted measure, which is just what the window
needs and leaves nothing for the spread of the shift (8 to 35 ps); A puts
it near 307 ps, but with its latest sinks near 348 ps. A floor of about
318 ps at the estimate with B's cell choice is the next setting to try.

Neither moves the port registers. They stay at 318 to 349 ps at the
estimate and would land near 300 to 333 ps again; the post-route stage
would then have to bring them into the 15 ps window with delay cells whose
step (a BUFx4, about 26 ps) is wider than the window, across a spread of
33 ps. The tree stage's port balance needs a narrower window with a finer
step for S3 to close.

The costs seen so far: about 1,100 more hold buffers after the tree
(3,445 against 2,327), setup at global route 14 ps nearer zero, and
114 um2 of cell area. None of it has
been through detailed routing, post-route repair or sign-off, and the RTL
and the committed flow are unchanged by it. Review case S3 stays open
under the pending row ``port_registers``.
