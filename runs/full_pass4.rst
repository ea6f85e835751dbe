Run F4: core_clk's tree raised for review case S3, tree stage to GDS
===================================================================

Review case S3 wants the port registers of both clocks at 335 to 350 ps
at SS with no sink over 350 ps. On run F3b core_clk's lay at 299.7 to
332.8 ps, held there by sign-off's port skew limit (5% of the period
about the mean of all core_clk sinks). Run F4 takes the plan that the
tree-stage study ended with (``s3_core_tree.rst``, attempts C and G)
through routing: ``CORE_CLOCK_RAISE=1`` (``flow/config.mk``;
``flow/post_cts.tcl``, ``flow/clock_balance.tcl``), with the post-route
stage's swap of those port delay cells on extracted wires
(``flow/post_route_eco.tcl``). The default, ``CORE_CLOCK_RAISE=0``,
still builds F3b's tree, so ``make`` rebuilds the signed-off A0 as
before.

The build
---------

A copy of the checkout with its own build folder. Synthesis, floorplan
and placement are F3b's, copied from its build (the same RTL, commit
2be9271, and the same placement steps; ``3_place.odb`` byte-equal), with
dates set so that make took them as up to date. make then ran from the
tree stage on with ``CORE_CLOCK_RAISE=1``:

==============================  ===========  =======  ==================  ========================================
Step                            Commit       Threads  Wall time           Result
==============================  ===========  =======  ==================  ========================================
tree stage (4_1_cts)            0945a02      8        22 min 15 s         below
test mode hold (4_2)            0945a02      8        about 4 min         capture 137 hold buffers, shift none
global route (5_1_grt)          0945a02      8        8 min 27 s          no overflow, below
detailed route (5_2_route)      0945a02      14       1 h 56 min 42 s     0 violations after 5 passes, 28.8 GB
post-route stage, first         ac6531d      14       24 min, stopped     a marker on a bus bit, below
post-route stage (flow-eco)     456f9c8      14       59 min 33 s         below
rule check, first               456f9c8      8        80 min, stopped     not converging after round 4, below
rule check, second              not landed   8        about 30 min        stopped: a non-default rule, below
rule check (flow-eco-check)     25f9ff3      8        1 h 47 min 40 s     8 rounds, 5 markers left, 9.5 GB, below
flavour step (flow-vt)          25f9ff3      8        about 7 min         3 swaps, every port register in the window
final steps                     25f9ff3      8        about 5 min         6_final.odb, GDS
sign-off, first start           25f9ff3      4        22 min, stopped     lvs: GDS of dummy cells, below
sign-off and own checks         25f9ff3      4        1 h 22 min          SIGNOFF FAIL: routing, record; below
rule check, trial 1             not landed   8        20 min, stopped     5 markers to 2 in one round, below
rule check, trial 2             not landed   8        21 min, stopped     a pair that stays either way, below
rule check, third rule          36ac093      8        1 h 20 min          8 rounds, 13 markers left, below
rule check, fourth rule         2e1ce2e      8        1 h 14 min          8 rounds, 2 markers left, 8.3 GB, below
flavour step, final, sign-off   2e1ce2e      4        1 h 37 min          SIGNOFF FAIL: routing, drc (one spot); below
rule check, rounds to twelve    not landed   8        stopped             2e1ce2e with twelve rounds; stopped, below
rule check, fifth rule          514fa1f      8        42 min              0 markers after four rounds, 7.6 GB, below
flavour, final, routing and drc 514fa1f      8        48 min              routing and drc pass (-j 2), below
rule check again at 514fa1f     514fa1f      8        41 min              the same database, byte for byte, below
==============================  ===========  =======  ==================  ========================================

The tree stage
--------------

``flow/post_cts.tcl`` with ``CORE_CLOCK_RAISE=1``: fab_clk's port
registers and tree as in F3b (eight rounds of BUFx4, 318.1 to 335.2 ps
at the estimate, then fab_clk's early sinks); then core_clk's sinks under
318 ps raised by delay cells sized by their loads, four rounds, 171
cells left in the database after repair (F3b: none on core_clk); the
latest core_clk sink at the estimate went from 354.8 to 361.6 ps. After
the repair and legalization, core_clk's 274 port registers were balanced
by the step table into 357 to 365 ps at the estimate (``balance_ports_fine``,
groups split at 3 ps of arrival and 10 um of place)::

   clock_balance: fine round 0, port registers 318.6 to 346.1 ps, 0 of 274 in 357.0 to 365.0, 0 over, 0 short by less than a step, 37 groups given cells, 0 cells swapped
   clock_balance: fine round 1, port registers 356.1 to 374.9 ps, 191 of 274 in 357.0 to 365.0, 75 over, 0 short by less than a step, 0 groups given cells, 16 cells swapped
   clock_balance: fine round 7, port registers 358.9 to 369.6 ps, 235 of 274 in 357.0 to 365.0, 39 over, 0 short by less than a step, 0 groups given cells, 0 cells swapped
   clock_balance: trim round 3, port registers 360.1 to 371.0 ps, 216 of 274 in 357.0 to 365.0, 1 cells swapped

50 port delay cells on 37 groups; no register was left short (study
attempt G: 4 short by less than a step). After the second repair and the
flavour trim, 216 of 274 lay in the window at the estimate and the rest
up to 6 ps over it.

======================================  ==============  ==============
Tree stage and global route             F3b             F4
======================================  ==============  ==============
hold buffers, functional repairs        2,327           3,557 + 105
hold buffers, capture and shift         35 and 10       137 and 0
hold buffers at global route            131             108
cells after global route                70,409          72,040
design area at global route (um2)       16,821          16,969
M2 usage at global route                56.04%          56.70%
overflow                                0               0
setup at global route, SS               +14.7 ps        +11.2 ps
hold at global route, FF                +7.5 ps         +9.8 ps
tree stage wall time (8 threads)        11 min 17 s     22 min 15 s
======================================  ==============  ==============

Detailed routing
----------------

The router's counts by pass: 23,507, 3,077, 2,234, 106, 0 (F3b: 23,110,
3,085, 2,386, 84, 4, 4, 0), 1 h 56 min 42 s at 14 threads against F3b's
1 h 50 min, peak 28.8 GB against 27.2.

The post-route stage
--------------------

Its first run stopped after the ECO's first routing::

   Error: post_route_eco.tcl, 594 eco_route: cross_read_data[26] is not in the design

A router marker named the bus bit ``cross_read_data\[26\]``, and
``eco_route::marker_nets`` read the report's line as a Tcl list, which
drops the backslashes, so the name was not found (F3b's markers named no
bus bit). The rule check after the stage already read those lines by
words; ``flow/eco_route.tcl`` now does the same (456f9c8), and the stage
ran again from its start.

On the extracted wires before any change (the same in both runs)::

   post_route_eco: before core_clk latest sink 352.6 ps at SS (u_input/u_skid/out_data\[93\]$_DFF_P_)
   post_route_eco: before fab_clk latest sink 339.2 ps at SS (u_fab_reset/u_sync/stage1$_DFF_P_)
   post_route_eco: before core_clk port registers 274, mean 344.2 ps, 339.6 to 352.6 ps at SS
   post_route_eco: before fab_clk port registers 83, mean 315.5 ps, 308.3 to 337.7 ps at SS
   post_route_eco: before setup WNS 45.05 ps at slow, 0 endpoints under 0 (u_scan/step_index[7]$_DFFE_PN_/D)
   post_route_eco: before hold WNS -2.14 ps at fast, 1 endpoints under 0 (u_packer/u_fifo/u_ram/u_ram/wd_in[52])
   post_route_eco: core_clk port registers into the window: sink mean 312.0 ps at SS, port skew reach 356.5 ps

The estimate's shift to extracted wires on core_clk's port registers was
about -18 to -19 ps (358.9 to 371.0 ps at the tree stage's end), inside
F3b's -16.0 to -20.4 ps. core_clk's sink mean by this measure is 312.0 ps
(F3b: 286.8 ps). The stage then swapped 9 of the 50 port delay cells,
taking the groups at 347.3 to 352.6 ps to 342.1 to 344.1 ps, and put 7
cells ahead of fab_clk's port registers under 335 ps, as on F3b::

   post_route_eco: port_fine_0_2_111526 BUFx2_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL ahead of 10 registers, 351.6 to 352.6 ps, now 343.1 to 344.1 ps
   post_route_eco: port_fine_0_12_011542 BUFx2_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL ahead of 9 registers, 350.3 to 350.4 ps, now 342.6 to 342.7 ps
   post_route_eco: 9 tree-stage port delay cells swapped
   post_route_eco: 7 port delay cells

It then repaired hold (11 buffers at FF, 3 delay cells for capture mode),
routed its 67 changed nets with every other net held (markers on 4 nets
after the first routing, 2 of them released and routed again), and after
its routed hold round (1 delay cell for capture mode) read, on the
extracted result::

   post_route_eco: after core_clk latest sink 352.4 ps at SS (u_input/u_skid/out_data\[18\]$_DFF_P_)
   post_route_eco: after fab_clk latest sink 348.6 ps at SS (u_output/f_tdata\[54\]$_DFFE_PP_)
   post_route_eco: after core_clk port registers 274, mean 343.5 ps, 339.6 to 352.4 ps at SS
   post_route_eco: after fab_clk port registers 83, mean 344.1 ps, 336.6 to 348.6 ps at SS
   post_route_eco: after setup WNS 45.05 ps at slow, 0 endpoints under 0 (u_scan/step_index[7]$_DFFE_PN_/D)
   post_route_eco: after hold WNS 3.76 ps at fast, 0 endpoints under 0 (u_output/u_side/pointer[2]$_SDFFE_PP0P_/SI)

So core_clk's port registers moved from 299.7 to 332.8 ps (F3b, the same
measure) to 339.6 to 352.4 ps, but 19 of them lay over 350 ps, and they
were core_clk's latest sinks. A listing on the stage's result (a scratch
session with its SPEF) showed them in three groups, each behind a port
delay cell that the stage had resized::

   out_data 18, 44, 31, 26: port_fine_0_11 (BUFx6f, SLVT), 352.0 to 352.4 ps, fed by tree_delay_clk_0_897848 (BUFx4, LVT)
   out_data 27, 46, 45, 17: port_fine_0_10 (BUFx6f, SLVT), 352.0 to 352.3 ps, fed by tree_delay_clk_1_477899 (BUFx4, LVT)
   out_data 33, 34, 14, 11, 36, 42, 2, 40, 128, 41, 8: port_fine_0_6_1 (BUFx6f, LVT), 350.8 to 351.1 ps

The stage had read these groups at 342.1 to 343.7 ps after the swap, on
the wires of the router's result; the larger cells were then legalized
and their nets routed again, and on the new wires the groups read 8 to
10 ps later: the swap's figure rests on the old wires.

The flavour step
----------------

A swap between flavours of one cell keeps its footprint and pins, so it
needs no legalization and no routing. ``flow/vt_trim.tcl`` (``make
flow-vt``, 0a0ea4b) runs after the rule check: it extracts its input in a
session of its own, then swaps, one at a time, the flow's delay cells up
to three stages above a port register outside 335 to 349.5 ps at SS, for
the flavour that most reduces how far the port registers lie outside,
with no sink over 350 ps (or over the latest as it stands). It was tried
on the post-route stage's result (5_4_eco.odb, the rule check's input),
2 threads, about 7 minutes; its first version took no swap, since every
swap left the latest sink over 350 ps while the port registers were
themselves the latest sinks, and the rule was changed to the latest as it
stands::

   vt_trim: before, 19 port registers outside 335.0 to 349.5 ps by 38.1 ps in all, latest sink 352.4 ps at SS
   vt_trim: round 0, port_fine_0_6_111534 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 8 port registers outside by 21.8 ps in all, latest sink 352.4 ps
   vt_trim: round 1, tree_delay_clk_0_897848 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 4 port registers outside by 10.8 ps in all, latest sink 352.3 ps
   vt_trim: round 2, tree_delay_clk_1_477899 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 0 port registers outside by 0.0 ps in all, latest sink 348.6 ps
   vt_trim: after, 3 swaps, 0 port registers outside 335.0 to 349.5 ps, latest sink 348.6 ps at SS
   vt_trim: after setup WNS 45.05 ps at slow (u_scan/step_index[7]$_DFFE_PN_/D)
   vt_trim: after hold WNS 3.76 ps at fast (u_output/u_side/pointer[2]$_SDFFE_PP0P_/SI)

As a flow step (``make flow-vt`` at 25f9ff3) on the rule check's result
below, it took the same three cells::

   vt_trim: before, 19 port registers outside 335.0 to 349.5 ps by 35.3 ps in all, latest sink 351.9 ps at SS
   vt_trim: round 0, port_fine_0_6_111534 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 8 port registers outside by 17.1 ps in all, latest sink 351.9 ps
   vt_trim: round 1, tree_delay_clk_1_477899 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 4 port registers outside by 7.8 ps in all, latest sink 351.6 ps
   vt_trim: round 2, tree_delay_clk_0_897848 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 0 port registers outside by 0.0 ps in all, latest sink 348.8 ps
   vt_trim: after, 3 swaps, 0 port registers outside 335.0 to 349.5 ps, latest sink 348.8 ps at SS
   vt_trim: after setup WNS 45.05 ps at slow (u_scan/step_index[7]$_DFFE_PN_/D)
   vt_trim: after hold WNS 3.77 ps at fast (u_output/u_side/pointer[2]$_SDFFE_PP0P_/SI)

``scripts/check_clocks.tcl`` on that trial's database (not the rule
check's result, not the final database)::

   check_clocks: port registers at SS within 335.0 to 350.0 ps, every sink at SS at most 350.0 ps
   check_clocks: SS core_clk insertion 283.4 to 347.8 ps over 12405 sinks (latest u_input/u_skid/spare_data\[18\]$_DFF_P_)
   check_clocks: SS fab_clk insertion 317.7 to 348.6 ps over 103 sinks (latest u_output/f_tdata\[54\]$_DFFE_PP_)
   check_clocks: SS core_clk ports 274 registers, mean 343.2 ps, widest 4.6 ps from the mean (u_input/u_skid/spare_data\[18\]$_DFF_P_)
   check_clocks: SS core_clk ports 339.6 to 347.8 ps (earliest u_core_reset/u_sync/stage2$_DFF_P_, latest u_input/u_skid/spare_data\[18\]$_DFF_P_)
   check_clocks: SS fab_clk ports 83 registers, mean 344.1 ps, widest 7.5 ps from the mean (u_output/f_tdata\[15\]$_DFFE_PP_)
   check_clocks: SS fab_clk ports 336.6 to 348.6 ps (earliest u_output/f_tdata\[15\]$_DFFE_PP_, latest u_output/f_tdata\[54\]$_DFFE_PP_)
   check_clocks: FF core_clk insertion 175.9 to 220.2 ps over 12405 sinks (latest u_input/u_skid/out_data\[27\]$_DFF_P_)
   check_clocks: FF fab_clk insertion 190.5 to 205.9 ps over 103 sinks (latest u_output/f_tdata\[9\]$_DFFE_PP_)
   check_clocks: FF core_clk ports 274 registers, mean 215.4 ps, widest 5.4 ps from the mean (u_input/u_skid/out_valid$_SDFFE_PP0P_)
   check_clocks: FF core_clk ports 210.0 to 220.2 ps (earliest u_input/u_skid/out_valid$_SDFFE_PP0P_, latest u_input/u_skid/out_data\[27\]$_DFF_P_)
   check_clocks: FF fab_clk ports 83 registers, mean 203.3 ps, widest 2.5 ps from the mean (u_output/f_tdata\[9\]$_DFFE_PP_)
   check_clocks: FF fab_clk ports 201.1 to 205.9 ps (earliest u_output/f_tdata\[59\]$_DFFE_PP_, latest u_output/f_tdata\[9\]$_DFFE_PP_)
   check_clocks: PASSED

Every sink at SS lies at 283.4 to 348.6 ps (F3b: 239.6 to 346.9 ps), and
the port registers of both clocks in the window. At FF the same registers
lie at 210.0 to 220.2 ps (core_clk) and 201.1 to 205.9 ps (fab_clk).

Sign-off's timing groups on the same trial database (``signoff run
signoff/vc1_vlc.toml --only clocks,slack,electrical -j 3``, from a copy
of the checkout at 0a0ea4b whose build names that database as its final
one; the GDS is not read by these groups)::

   PASS  electrical   19 of 19 items passed, 671 s
   PASS  slack        54 of 54 items passed, 673 s

   PASS  clocks       18 of 18 items passed, 1887 s
   figures: period_ns=0.88889 setup_slack_ns=0.045045 hold_slack_ns=0.00376
   SIGNOFF PARTIAL vc1_vlc (not signed off): 3 passed; not run: lock, design, bench, [...], record

Items read from its report:

======================  ==================================================================
Item                    Figure
======================  ==================================================================
setup, SS               +45.0 ps (every mode)
hold, FF                +3.8 ps (every mode)
port skew, SS           core_clk 33.3 ps (at most 44.4) about a mean of 290.4 ps (F3b:
                        42.5 ps about 266.8 ps); fab_clk 7.6 ps (at most 62.5)
port skew, TT and FF    core_clk 25.8 and 22.2 ps; fab_clk 5.4 and 4.6 ps
clock slew, TT          47.55 ps (at most 60; F3b 46.8 ps)
======================  ==================================================================

So sign-off's port skew limit no longer holds core_clk's port registers
under the window: its measure of core_clk's mean rose by 23.6 ps, as the
study's attempt C foresaw (about 310 ps by the stage's measure, 312.0 ps
read).

The rule check after the stage
------------------------------

``flow/route_check.tcl`` at 8 threads, on the post-route stage's result.
Its first run (at 456f9c8, five rounds allowed) did not fall as on F3b
(11, 6, 2, 0) and was stopped by the end of a session in its fifth
routing::

   route_check: round 0, 869 markers, 23 on the routed nets
   route_check: round 1, 862 markers, 16 on the routed nets
   route_check: round 2, 856 markers, 14 on the routed nets
   route_check: round 3, 851 markers, 17 on the routed nets
   route_check: round 4, 844 markers, 10 on the routed nets

Two causes were read in its reports:

- Four of each round's markers (one metal spacing and three end-of-line
  keep-outs on M3 at (7.992, 84.797) to (8.010, 84.811) um) name one net
  alone, ``port_fine_0_2_111525``, at the clock pin of
  ``u_input/u_skid/out_data[100]``, and came back at the same box after
  each of five routings of that net. The router gives the pin the same
  access each time; 143 more single-net metal spacing markers of round 0
  lie on nets the stage never routed (the router's own result).
- The rest are corner spacings on M3 and M2 (0.020 um corner to corner;
  adjacent tracks leave 0.018 um) between a net routed in that round and
  a held neighbour, at new places each round: 19, 12, 10, 13 and 6
  without the four above.

A non-default rule of twice the spacing on M2 and M3 for the nets routed
again (which the router judges against special wiring, as it does not
judge corner spacing) was then tried, at the same threads: the router's
first pass on round 0's 34 nets ended at 483 violations, and it held 70
through passes 4 to 8 at pins where the wider spacing cannot be met,
while its memory grew to 26.7 GB in the eighth; the run was stopped and
the rule dropped.

The check as committed at 25f9ff3 leaves a marker that comes back
unchanged after every net it names was routed again, and allows eight
rounds. Its run (``make flow-eco-check``, 20:31 to 22:19, router peak
9.5 GB)::

   route_check: 71 nets routed since 5_3_fillcell.odb
   route_check: round 0, 869 markers, 23 on the routed nets, 0 more left unchanged
   route_check: round 1, 862 markers, 12 on the routed nets, 4 more left unchanged
   route_check: round 2, 856 markers, 14 on the routed nets, 0 more left unchanged
   route_check: round 3, 851 markers, 13 on the routed nets, 4 more left unchanged
   route_check: round 4, 844 markers, 10 on the routed nets, 0 more left unchanged
   route_check: round 5, 844 markers, 6 on the routed nets, 4 more left unchanged
   route_check: round 6, 620 markers, 8 on the routed nets, 0 more left unchanged
   route_check: round 7, 401 markers, 9 on the routed nets, 0 more left unchanged
   route_check: round 8, 568 markers, 5 on the routed nets, 0 more left unchanged
   route_check: round 8 Lef58EolKeepOut on M3 (109.9980, 95.7550) - (110.0160, 95.7550): u_bitplane/u_count/g_plane\[0\].u_plane/u_rows/_1307_ u_bitplane/u_count/g_plane\[0\].u_plane/u_rows/net6938
   route_check: round 8 Corner Spacing on M3 (103.1580, 96.1790) - (103.1760, 96.1820): clknet_2_0__leaf_u_bitplane\/u_count\/g_plane\[1\].u_plane\/gated_clk_copy8 u_bitplane/u_count/g_plane\[1\].u_plane/u_rows/_1308_
   route_check: round 8 Corner Spacing on M3 (113.4900, 92.8180) - (113.5080, 92.8210): u_bitplane/u_count/net6992 u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/net6735
   route_check: round 8 Min Width on M3 (109.9800, 95.7470) - (109.9980, 95.7560): u_bitplane/u_count/g_plane\[0\].u_plane/u_rows/_1307_
   route_check: round 8 Corner Spacing on M3 (129.7620, 114.2380) - (129.7800, 114.2410): u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/_1161_ u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/net6742
   route_check: 5 markers on the routed nets are left after 8 rounds

The rule as written counts a left marker again in the round after it
was left, since its net was not routed in that round (rounds 2 and 4),
and routes it once more; that cost one net's routing in those rounds and
changed nothing else. The marker on ``port_fine_0_2_111525`` stays in the
result, in a strip that the last rounds did not check again.

From round 5 on, every marker lay in ``u_bitplane/u_count`` between x =
103 and 130 um, among a few long nets routed again and again
(``u_count/net6991``, ``net6993``, ``net6998``, ``net7000``,
``u_rows/net6742``). Two of the three corner spacings left were read in
the result's DEF: each is at a patch that the router drew above a VIA34
at the end of an M3 wire of the net it had routed (``net6742``: ``RECT
( -9 17 9 34 )`` at (129.753, 114.204) um, reaching 114.238 um, against
the held VIA23 of ``_1161_`` whose M3 starts at 114.241 um, 0.018 um to
the side; ``net6735``: ``RECT ( -9 17 9 22 )`` at (113.517, 92.796) um).
So the router places those end patches without judging corner spacing
against the held special wiring. Not tried yet: a rule for those
patches, or routing only the shorter net of a pair once both have been
routed again.

The final steps and sign-off
----------------------------

``make signoff-a0 CORE_CLOCK_RAISE=1`` in the copy of the checkout at
25f9ff3 (the flavour step, the final steps, then sign-off at 4 groups a
time with the own checks beside it). Its first start failed lvs at once
(``gds/cells``: 189,566 cells not at their place in the GDS): the GDS
merge's technology file (``objects/.../klayout.lyt``) had been copied
from F3b's build with the rest of the early stages, and its LEF paths
count from the results folder, which lies one level deeper in the copy,
so KLayout found no LEF and drew 216 dummy cells (``Macro not found in
LEF file`` in ``6_1_merge.log``). That start was stopped, the file
removed, ``make flow-final`` wrote it again and merged a GDS without the
warning, and sign-off started again. A clean checkout writes the file in
place and does not meet this.

The second start (23:02 to 00:24)::

   PASS  placement    4 of 4 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  electrical   19 of 19 items passed, 784 s
   PASS  slack        54 of 54 items passed, 790 s
   PASS  clocks       18 of 18 items passed, 1871 s
   PASS  power        4 of 4 items passed, 2730 s
   PASS  ir           2 of 2 items passed, 3424 s
   FAIL  routing      4 of 5 items passed, 3753 s
   fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: clknet_2_0__leaf_u_bitplane/u_count/g_plane[1].u_plane/gated_clk_copy8 and u_bitplane/u_count/g_plane[1].u_plane/u_rows/_1308_ at 103.167 96.180 um, u_bitplane/u_count/g_plane[3].u_plane/u_rows/_1161_ and u_bitplane/u_count/g_plane[3].u_plane/u_rows/net6742 at 129.771 114.239 um, u_bitplane/u_count/g_plane[3].u_plane/u_rows/net6735 and u_bitplane/u_count/net6992 at 113.499 92.820 um
   PASS  rtl          6 of 6 items passed, 3986 s
   PASS  drc          3 of 3 items passed, 4335 s
   PASS  mutants      2 of 2 items passed, 4828 s
   FAIL  record       14 of 16 items passed, 0 s
   fail setup_slack_ns: 0.045045, recorded as 0.02718 (within 0.0178)
   fail wire_length_um: 5.0267e+05, recorded as 4.8196e+05 (within 9.64e+03)
   SIGNOFF FAIL vc1_vlc (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, antenna, rebuilt, levels

(Lines shortened to the groups named here; every other group passed.
``lock`` is not applicable in the copy, which lies outside the project's
folder.) Routing fails on exactly the three two-net corner spacings that
the rule check left; its two other markers (an end-of-line keep-out and a
minimum width on ``_1307_`` at (110.0, 95.75) um) and the marker on
``port_fine_0_2_111525`` are not among sign-off's violations, and the
DRC deck found nothing. ``record`` compares the figures with
``runs/signoff.csv``, which holds F3b's: setup is 17.9 ps better and the
wire 4.3% longer (the 1,618 more cells, hold buffers most of them).

The own checks beside it::

   check_clocks: SS core_clk ports 339.6 to 347.4 ps (earliest u_core_reset/u_sync/stage2$_DFF_P_, latest u_input/u_skid/spare_data\[18\]$_DFF_P_)
   check_clocks: SS fab_clk ports 336.6 to 348.8 ps (earliest u_output/f_tdata\[15\]$_DFFE_PP_, latest u_output/f_tdata\[54\]$_DFFE_PP_)
   check_clocks: SS core_clk insertion 283.4 to 347.4 ps over 12405 sinks (latest u_input/u_skid/spare_data\[18\]$_DFF_P_)
   check_clocks: SS fab_clk insertion 317.8 to 348.8 ps over 103 sinks (latest u_output/f_tdata\[54\]$_DFFE_PP_)
   check_clocks: FF core_clk ports 210.0 to 219.7 ps (earliest u_input/u_skid/out_valid$_SDFFE_PP0P_, latest u_input/u_skid/out_data\[45\]$_DFF_P_)
   check_clocks: FF fab_clk ports 201.0 to 205.9 ps (earliest u_output/f_tdata\[59\]$_DFFE_PP_, latest u_output/f_tdata\[9\]$_DFFE_PP_)
   check_clocks: PASSED
   SCAN PASS
   XCHECK PASS
   ci_check: func passed
   ci_check: shift passed
   ci_check: capture passed
   check_floorplan: ok   38 spare groups, 241.6 um2, 2.28% of 10579.8 um2 of cells
   check_floorplan: ok   SLVT 24.2% of 71917 cells
   check_floorplan: all checks passed

Figures from sign-off's report, F3b's run against F4's:

==========================  ==============  ==============
Figure                      F3b             F4
==========================  ==============  ==============
placed cells                70,449          72,067
cell area (um2)             10,437.7        10,586.4
wire length (um)            481,959         502,667
vias                        785,612         802,393
setup, SS (ps)              +27.2           +45.0
hold, FF (ps)               +1.7            +3.8
power (mW)                  74.25           74.96
clock power (mW)            10.22           10.84
IR drop                     0.54%           0.60%
router violations           0               3
==========================  ==============  ==============

Power rests on the SRAMs' typical views and is an estimate.

Trials of the rule check on F4's final database
-----------------------------------------------

After the sign-off, two changed copies of ``flow/route_check.tcl`` (not
committed) were run by hand on the flavour step's result
(``5_6_vt_trim.odb``), at 8 threads, each writing under a stem of its
own in F4's build; neither result was taken further.

Trial 1 routes again only the net of a marker's pair whose pins span the
narrowest, and keeps a marker left once it has been left::

   route_check: 140 nets routed since 5_3_fillcell.odb
   route_check: round 0, 846 markers, 9 on the routed nets, 0 more left unchanged
   route_check: round 0, 5 nets to route again
   route_check: round 1, 460 markers, 2 on the routed nets, 4 more left unchanged
   route_check: round 1, 2 nets to route again
   route_check: round 2, 394 markers, 2 on the routed nets, 0 more left unchanged

One routing took the five markers (the three of sign-off and the two
single-net ones on ``_1307_``) to two, one of them new
(``u_count/net6992`` against ``u_rows/net6809`` at (113.13, 97.09) um).
The other, ``_1161_`` against ``net6742`` at (129.76, 114.24) um, came
back unchanged after ``_1161_`` was routed again, as it would: it is
``net6742``'s end patch. The trial was stopped in its third round.

Trial 2 adds one rule to trial 1: a marker that stays after one net of
its pair was routed again gets the other net routed::

   route_check: round 0, 846 markers, 9 on the routed nets, 0 more left unchanged
   route_check: round 0, 5 nets to route again
   route_check: round 1, 460 markers, 2 on the routed nets, 4 more left unchanged
   route_check: round 1, 2 nets to route again
   route_check: round 2 Corner Spacing on M3 (113.1300, 97.0850) - (113.1480, 97.0850): u_bitplane/u_count/net6992 u_bitplane/u_count/g_plane\[2\].u_plane/u_rows/net6809 (routing u_bitplane/u_count/g_plane\[2\].u_plane/u_rows/net6809)
   route_check: round 2 Corner Spacing on M3 (122.6700, 95.9500) - (122.6880, 95.9530): u_bitplane/u_count/net6998 u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/net6742 (routing u_bitplane/u_count/net6998)
   route_check: round 2 Corner Spacing on M3 (129.7620, 114.2380) - (129.7800, 114.2410): u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/_1161_ u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/net6742 (routing u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/_1161_)
   route_check: round 2, 395 markers, 3 on the routed nets, 0 more left unchanged

Rounds 0 and 1 were trial 1's. In round 1 ``net6742`` was routed in
place of ``_1161_``; the marker at (129.76, 114.24) um came back
unchanged all the same, and ``net6742``'s new wire met ``net6998`` at
(122.67, 95.95) um. So that pair stays whichever one net is routed
again, each time with the other held: the router draws the same end
patch and the same via there. The trial was stopped in its third round.

Read together, the runs say that single-side routing clears most of
these markers in one round (5 to 2) where both-side routing did not
converge, and that a pair whose geometry the router repeats needs both
nets routed in the same round, or the end patch handled. Neither is in
the committed script yet.

Two more rule checks from the post-route database
-------------------------------------------------

Both run ``make flow-eco-check CORE_CLOCK_RAISE=1`` from F4's
``5_4_eco.odb`` (the post-route stage of 456f9c8, unchanged), at 8
threads, each in a copy of the checkout with its own build folder.

**Third rule (36ac093)**, in F4's copy. A new marker sends only the net
of its pair whose pins span the narrowest width; a marker that comes
back after one of its nets was routed again sends every net it names, in
the same round; a marker that comes back unchanged after all its nets
were routed again is left for the rest of the check. 1 h 20 min::

   route_check: round 0, 869 markers, 23 on the routed nets, 0 more left unchanged
   route_check: round 1, 864 markers, 14 on the routed nets, 4 more left unchanged
   route_check: round 2, 856 markers, 6 on the routed nets, 4 more left unchanged
   route_check: round 3, 786 markers, 6 on the routed nets, 0 more left unchanged
   route_check: round 4, 739 markers, 8 on the routed nets, 0 more left unchanged
   route_check: round 5, 572 markers, 4 on the routed nets, 0 more left unchanged
   route_check: round 6, 399 markers, 2 on the routed nets, 0 more left unchanged
   route_check: round 7, 401 markers, 4 on the routed nets, 0 more left unchanged
   route_check: round 8, 405 markers, 13 on the routed nets, 0 more left unchanged
   route_check: 13 markers on the routed nets are left after 8 rounds

Round 0 is the same as in the run of 25f9ff3, marker for marker. In round
1, 7 of the 14 markers were back at the same box after the narrowest net
alone had been routed, and the marker on ``port_fine_0_2_111525`` was
left from round 1 on. From round 4 the markers gathered in
``u_bitplane/u_code/u_look_here`` and ``u_bitplane/u_count`` (x = 105 to
140 um, y = 91 to 107 um), and in round 8 the long ``u_count/net6991``
and ``net6998``, routed again in round 7, met eight held neighbours. Not
taken further.

**Fourth rule (2e1ce2e)**, in a second copy with F4's build folder
copied up to ``5_4_eco.odb``. The same rule, and each marker's spot,
grown by its layer's wire width, becomes a routing obstruction while the
nets are routed again, in its round and each round after, as revision
A1's keep-outs; one on M1, V1 or M2 over a pin of a net routed in that
round is left out. 1 h 14 min, router peak 8.3 GB::

   route_check: round 0, 869 markers, 23 on the routed nets, 0 more left unchanged
   route_check: 20 keep-outs, 2 left out over a pin of a net routed again
   route_check: round 1, 855 markers, 9 on the routed nets, 0 more left unchanged
   route_check: 27 keep-outs, 2 left out over a pin of a net routed again
   route_check: round 2, 783 markers, 3 on the routed nets, 0 more left unchanged
   route_check: 30 keep-outs, 2 left out over a pin of a net routed again
   route_check: round 3, 350 markers, 3 on the routed nets, 0 more left unchanged
   route_check: 32 keep-outs, 2 left out over a pin of a net routed again
   route_check: round 4, 337 markers, 7 on the routed nets, 0 more left unchanged
   route_check: 37 keep-outs, 4 left out over a pin of a net routed again
   route_check: round 5, 181 markers, 6 on the routed nets, 0 more left unchanged
   route_check: 46 keep-outs, 1 left out over a pin of a net routed again
   route_check: round 6, 401 markers, 4 on the routed nets, 0 more left unchanged
   route_check: 47 keep-outs, 4 left out over a pin of a net routed again
   route_check: round 7, 177 markers, 2 on the routed nets, 0 more left unchanged
   route_check: 47 keep-outs, 6 left out over a pin of a net routed again
   route_check: round 8 Corner Spacing on M2 (131.6390, 98.4780) - (131.6420, 98.4960): u_bitplane/u_code/u_look_here/_025_ u_bitplane/u_code/u_look_here/_145_ (routing the narrowest net: u_bitplane/u_code/u_look_here/_145_)
   route_check: round 8 Corner Spacing on M3 (131.6700, 98.4770) - (131.6880, 98.4910): u_bitplane/u_code/u_look_here/_025_ u_bitplane/u_code/u_look_up/_141_ (routing the narrowest net: u_bitplane/u_code/u_look_up/_141_)
   route_check: round 8, 177 markers, 2 on the routed nets, 0 more left unchanged
   route_check: 2 markers on the routed nets are left after 8 rounds

(The last round's lines name the net that the next round would route;
after the eighth round none is routed.) The marker on
``port_fine_0_2_111525`` was gone after round 0: its spot on M3 became
a keep-out, and the router took another way there.
Round 1's nine markers were all among the third rule's fourteen of
round 1: the keep-outs cleared the four that had come back at a spot
already seen, not the new ones that round 0's routing made elsewhere.
Every later marker was in ``u_bitplane/u_code`` and
``u_bitplane/u_count`` between x = 77 and 140 um, most of them around
``u_look_here``'s nets ``_017_``, ``_025_`` and ``net6175``. The two
left are one spot: ``u_look_here/_025_``'s VIA23 at (131.66, 98.48) um
against ``_145_`` on M2 and ``u_look_up/_141_`` on M3, new in round 8.
The router's own rule check ended clean in rounds 0 to 6; in round 7 it
left markers of ``u_look_here/net6175`` against keep-outs (below).

Sign-off of the fourth rule's database
--------------------------------------

``make signoff-a0 CORE_CLOCK_RAISE=1 SIGNOFF_FLAGS=--record`` in the
second copy at 2e1ce2e (03:55 to 05:33, 96 min 58 s with the flavour
step and the final steps; sign-off at 4 groups, alone on the machine but
for one more rule check started in its last 20 minutes). The flavour
step made the same three swaps as before (latest sink 348.6 ps at SS).
The groups that failed::

   FAIL  routing      4 of 5 items passed, 4180 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_bitplane/u_code/u_look_here/_025_ and u_bitplane/u_code/u_look_here/_145_ at 131.641 98.487 um
   FAIL  drc          3 of 4 items passed, 4589 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (131.64, 98.49) in vc1_vlc; stock blocks have none
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vc1_vlc (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every other group passed, with the figures of the first sign-off within
rounding: setup +45.0 ps at SS, hold +3.8 ps at FF, core_clk's port skew
33.3 of 44.4 ps about a mean of 290.4 ps, fab_clk's 7.6 of 62.5 ps, wire
502,653 um, power 74.96 mW (an estimate: typical SRAM views), IR drop
0.60%. The csv it wrote is not committed, since the run failed. The own
checks passed beside it: ``check_clocks: PASSED`` (core_clk's port
registers 339.6 to 347.8 ps and fab_clk's 336.6 to 348.6 ps at SS; 210.0
to 219.6 and 201.1 to 205.9 ps at FF), ``SCAN PASS``, ``XCHECK PASS``,
the three mode checks and ``check_floorplan`` (SLVT 24.2% of 71,917
cells).

So the one spot both routing and DRC fail is the first of the two
markers the rule check left; the second, on M3 against ``_141_`` at the
same via, is in neither list. Read in the rule check's DEF:
``_025_``'s VIA23 at (131.661, 98.505) um carries an M2 patch
``RECT ( -19 -9 -14 9 )`` whose corner at x = 131.642 um meets the end of
``_145_``'s short M2 wire (131.589 to 131.625 um at y = 98.469 um, a
VIA12 at each end) 18 nm below it. The spot was new in round 8, the
last. In round 7 the router's own repair loop inside the round
(``eco_route::route_clean``) released one held net that its markers
named beside ``net6175`` and routed it again, and ended with markers of
``net6175`` against keep-outs, which go once the obstructions are
removed; which net it released is not logged.

The fifth rule: keep-outs that are made
---------------------------------------

In the fourth rule's rounds up to six keep-outs a round were left out,
since each lay over a pin of the narrowest net, the one routed again;
that net then met the held neighbour at the same spot or beside it. The
fifth rule sends, for a new marker, the narrowest of the nets whose pins
the marker's keep-out leaves clear (the narrowest net if it covers a pin
of each), so that the keep-out is made, and allows twelve rounds.

It ran in a third copy with F4's build up to ``5_4_eco.odb`` (05:18 to
06:01, router peak 7.6 GB), with the code of 514fa1f; the commit then
brought the script's header comments up to date, and make runs the check
again for that change of content (a fourth copy at 514fa1f, below)::

   route_check: round 0, 869 markers, 23 on the routed nets, 0 more left unchanged
   route_check: 22 keep-outs, 0 left out over a pin of a net routed again
   route_check: round 1, 853 markers, 7 on the routed nets, 0 more left unchanged
   route_check: 29 keep-outs, 0 left out over a pin of a net routed again
   route_check: round 2, 783 markers, 3 on the routed nets, 0 more left unchanged
   route_check: 32 keep-outs, 0 left out over a pin of a net routed again
   route_check: round 3, 505 markers, 3 on the routed nets, 0 more left unchanged
   route_check: 35 keep-outs, 0 left out over a pin of a net routed again
   route_check: round 4, 175 markers, 0 on the routed nets, 0 more left unchanged

Round 0's nets differ from the fourth rule's in two of nineteen
(``u_count/_0066_`` in place of ``_0067_`` and ``u_packer/u_queue/_0187_``
in place of ``net11935``, whose pins lay under the keep-outs). The last markers were again around
``u_look_here/_025_``, whose neighbours were routed clear of it. A run of
the fourth rule with twelve rounds, started beside it to see whether
more rounds alone would do, was stopped in its first round to leave the
memory to the sign-off runs.

In the same copy, ``make flow-final CORE_CLOCK_RAISE=1`` (the flavour
step made the same three swaps, latest sink 348.6 ps at SS, setup +45.05
ps and hold +3.78 ps by its reading) and then sign-off's two groups that
had failed, alone with their own output folder (``signoff run
signoff/vc1_vlc.toml --only routing,drc -j 2``, 06:12 to 07:00)::

   PASS  routing      5 of 5 items passed, 1424 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2709 s
   SIGNOFF PARTIAL vc1_vlc (not signed off): 2 passed; not run: ...

The rule check was then run again by make in a fourth copy at 514fa1f,
whose script differs from the run's only in its comments (06:01 to
06:43): the same rounds, and ``5_5_route_check.odb`` equal byte for byte
to the third copy's (``cmp``). So the routing and DRC result above is
514fa1f's; the fourth copy's final steps gave a ``6_final.odb`` equal
byte for byte to the third copy's as well (the GDS differs in its header
date). The whole sign-off of that database, with ``--record``, has
not been run; every group but routing, drc and record passed on the
fourth rule's database, which differs from it only in the nets the
rule checks routed again.

What this run shows, and what it does not
-----------------------------------------

- The tree of the S3 study goes through the whole flow and meets S3:
  on the final database ``scripts/check_clocks.tcl`` passes at SS, TT and
  FF (core_clk's port registers 339.6 to 347.4 ps, fab_clk's 336.6 to
  348.8 ps, no sink over 348.8 ps at SS), and sign-off's clocks, slack,
  lvs, DRC, equivalence, RTL, power and IR groups pass, with setup +45.0
  ps and hold +3.8 ps.
- It is not signed off. At 25f9ff3 sign-off's routing group failed on
  three M3 corner spacings that the rule check after the post-route
  stage left after eight rounds, each between a net it had routed again
  and a held neighbour, two of them at an end patch that the router drew
  above a VIA34, and its record group only against F3b's recorded
  figures. At 2e1ce2e (keep-outs in the rule check) routing and DRC fail
  on one M2 corner spacing, at a spot that was new in the check's last
  round. At 514fa1f the rule check ends at 0 markers after four rounds,
  and sign-off's routing and DRC groups pass on the final database; the
  whole sign-off of that database is still to be run.
- Its costs against F3b: 1,618 more placed cells and 149 um2 more cell
  area, 4.3% more wire; the tree stage 11 minutes longer, the router 7,
  the post-route stage 15, and the rule check 1 h 48 min (25f9ff3),
  1 h 14 min (2e1ce2e) or 42 min (514fa1f) against 45.
- Not run on F4: revision A1 and the views. Until F4 signs off, the
  default (``CORE_CLOCK_RAISE=0``) stays F3b's signed-off tree.
- Timing read through an SRAM is an estimate (the SRAMs' views are
  typical only).

Sign-off's RTL comparison and the lane tables
---------------------------------------------

The whole sign-off of the 514fa1f database (``make signoff-a0
CORE_CLOCK_RAISE=1 SIGNOFF_FLAGS=--record``, alone, 07:28 to 08:42) ended::

   SIGNOFF FAIL vc1_vlc (not signed off): 27 passed; failed: rtl

Every other group passed, with the own checks. The rtl group's two
readers of the RTL (read_verilog and read_slang, which sign-off runs side
by side) grew to 28 and 18 GB about 23 minutes in, beside the mutant
group's Yosys; the kernel killed read_slang for memory (47.9 GB in use, a
sampler of ``free`` every 20 s) and read_verilog then stopped at its
30-minute time-out. Run again with ``SIGNOFF_JOBS=3`` (stopped at 09:18),
the kernel killed read_verilog at 28.4 GB. The earlier passes of this
group at 4 jobs (F3b, the 2e1ce2e database) had only missed the overlap.

Cause: the four lane table modules were a constant vector indexed by
``17 * address``, a 32-bit product. Read as written (``proc -norom``,
``memory_map``, the readers' own techmap, no optimisation), that is a
shifter of the whole table (34,816 bits for the code table) by a 32-bit
amount, in two lanes. Fix (5289164): ``scripts/gen_lane_roms.py`` writes
each table as a case statement, one arm an address. Each new module was
proved equal to the old one (Yosys ``miter -equiv``, ``sat -verify
-prove-asserts``; 20 s for the code table), and the proof fails on a
table with one entry changed. The read_verilog reader's script on the
whole design now takes 60 s and 1.8 GB. The flow's synthesis of the new
RTL gives a different netlist (11,176 lines of difference), so a clean
checkout builds a new layout, not run yet.

Run F4's layout, synthesized from the RTL before the change, was then
signed off against the new RTL (the four table files and the generator
copied into the run's checkout with the old file dates, so that nothing
was built again; 09:47 to 10:38, A1's routing running beside it from
10:12)::

   SIGNOFF PASS vc1_vlc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

- 50 min 54 s, against 74 to 97 min before the change; at most 26.9 GB
  in use on the machine with A1's routing beside it (sampler).
- rtl 6 of 6: the F4 netlist proves equal to the new RTL.
- setup +45.0 ps (func, SS), hold +3.8 ps (FF); core_clk's port skew
  33.3 of 44.4 ps about a mean of 290.4 ps; power 74.96 mW and IR drop
  0.60% (estimates, the SRAMs' views are typical only); 502,641 um of
  wire; DRC 0; mutants 28 of 30 and 16 of 20.
- Coverage fell to 91.7% of lines and 90.2% of branches (99.5% and 98.8%
  before), against the limit of 90%: each case arm of the tables is now a
  line and a branch, and the bench reaches only the table entries that its
  cases use. Not yet addressed.
- Own checks (beside it): ``check_clocks: PASSED`` (core_clk's port
  registers 339.6 to 347.8 ps at SS, fab_clk's 336.6 to 348.6 ps, no sink
  over 348.6 ps; at FF 210.0 to 219.6 and 201.1 to 205.9 ps), SCAN PASS,
  XCHECK PASS, the three mode checks and ``check_floorplan`` (SLVT 24.2%
  of 71,917 cells).

``runs/signoff.csv`` holds this run's figures for A0 (``--record``);
``runs/signoff_f4.txt`` its group lines. Review case S3 is met by this
run, and ``CORE_CLOCK_RAISE=1`` is now the default.

What this does not show: it is not one ``make signoff`` from a clean
checkout. The layout was built from F3b's placement by several make runs
(the table at the top), and its netlist came from the RTL before
5289164. A clean checkout now synthesizes the new RTL into a different
netlist, which has been through CI's placement (``make ci-place``, the
mode and floorplan checks pass; the early sign-off run passes) but not
through the tree, routing or sign-off.

Revision A1 on F4
-----------------

``make a1-eco`` on F4's final database stopped at its first step:
``no VIA12 inside spare_group13_ao22_5/A2 that is clear of other nets and
can be reached``. With the avoid list (a spare with such a pin is passed
over and the changes run again with the next one) it took
``spare_group13_ao22_2`` and routed; the rule check found 13, 3 and 2
markers on A1's nets after the three attempts (10:12 to about 11:50).
A1's final steps and sign-off on F4 have not been run.
