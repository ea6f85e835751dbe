Layout trials of the repaired RTL (runs T1 and T2)
==================================================

Two clean clones were taken through the flow to judge the repaired RTL
before a full run. T1 is a clone of 3c03580 (the input and lane repairs
only), with the core still sized from the cell area. T2 is a clone of
d0b4d68 (all four repairs, the 32-entry crossing buffer included) on the
outline frozen at RTL freeze. Both ran ``make flow-grt FLOW_THREADS=8`` in an
empty build folder. Neither was routed.

T1: lane and input repairs
--------------------------

Synthesis gave 67,326 cells (8,933.9 um2 of standard cells). Sized from
that area, the core came out at 182.250 x 145.800 um, so the die (28,008
um2) would have broken the locked die area of 27,811 um2. That is why the
outline is now frozen (``frozen_core`` in ``flow/floorplan_plan.tcl``); on
the frozen core the same netlist reads 47.49%.

The tree stage took 19 min 27 s and ended at setup +5.48 ps and hold
+9.04 ps at the estimate. Global route had no overflow::

   post_grt: slow setup WNS -1.3 ps, hold WNS 26.2 ps
   post_grt: fast setup WNS 255.6 ps, hold WNS 9.4 ps
   post_grt: setup TNS -7.5 ps

Run F5 read +0.7 ps at the same point. The worst endpoints are the scan
unit's ``search_mask`` flops (-1.3 to 0 ps), the path that has led since the
first full pass; no path through the new lane logic (DC low bits, escape
mode 3 sizes) is among the 20 worst.

The core_clk port trim after the fine balance swapped the same 13 cells in
every round (170 and 149 of 274 registers in the window, alternately) and
ended on the worse state. That is a fault of the trim, left as it is here.

T2: all four repairs on the frozen outline
------------------------------------------

======================  =================  =================
Figure                  T1 (sized core)    T2 (frozen core)
======================  =================  =================
cells, synthesized      67,326             71,627
cell area               8,933.9 um2        9,772.1 um2
flops                   12,577             14,280
core                    182.250 x 145.800  181.602 x 145.260
starting utilization    47.0%              51.95%
crossing buffer         355.2 um2          928.3 um2
bitplane unit           5,970 um2          6,190 um2
======================  =================  =================

The floorplan check passed on T2's placement, with the starting utilization
reported as open (``scripts/check_floorplan.tcl``)::

   check_floorplan: open starting utilization 51.95% (synthesized 9772.1 um2 over 18811.7 um2) (signoff/pending: starting_utilization)
   check_floorplan: ok   die 185.922 x 149.580 um, 27810.2 um2 (limit 27811)

The tree stage stopped after 21 min 25 s, in the legalization after the
stage's repair (``repair_timing_helper`` in ``flow/post_cts.tcl``, 3,161 hold
buffers inserted), which follows core_clk's raise (``balance_tree``)::

   [INFO RSZ-0032] Inserted 3161 hold buffers.
   [INFO DPL-0035]  u_bitplane/u_count/g_plane\[2\].u_plane/u_rows/stages\[23\]\[2\]$_DFF_P_
   [INFO DPL-0035]  u_bitplane/u_count/g_plane\[2\].u_plane/u_rows/stages\[23\]\[0\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

A second start of the tree stage in the same clone, with the legalization
right after the raise given ``-max_displacement {200 40}`` (a local edit,
not committed), passed that legalization and stopped in the one after the
repair, on the same two flops, after 17 min (the legalizer's default reach
there, 500 sites and 100 rows, is 27 um each way). In T2's placement both
sit at the top of the core (y 146.3 and 146.6 um, the core ends at
147.42 um) at x 127.1 and 128.2 um, in the channel between the plane SRAM
pairs 5 and 6 (124.4 to 137.3 um, 126.4 to 135.3 um inside the halos).
That channel is 42 um deep and closed at the core's top edge, so from
there the default reach finds rows in the channel and in its neighbour
only, and both are full once the raise's delay cells, the hold buffers of
the bitplane row buffers' shift stages and a site of padding on each side
of every cell are in them. The remedy is in ``flow/channels.tcl``
(``full_pass6.rst``).

Not run: global route, routing and sign-off of the repaired RTL.
