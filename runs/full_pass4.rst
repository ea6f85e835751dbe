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
rule check after the stage      456f9c8      8        not ended          still routing after round 4, below
flavour step (flow-vt)          0a0ea4b      8        not run             see below: tried on the stage's result
final steps                     0a0ea4b      8        not run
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
The markers on the nets that the stage routed did not fall as on F3b
(11, 6, 2, 0)::

   route_check: round 0, 869 markers, 23 on the routed nets
   route_check: round 0, 34 nets to route again
   route_check: round 1, 862 markers, 16 on the routed nets
   route_check: round 1, 22 nets to route again
   route_check: round 2, 856 markers, 14 on the routed nets
   route_check: round 2, 18 nets to route again
   route_check: round 3, 851 markers, 17 on the routed nets
   route_check: round 3, 18 nets to route again
   route_check: round 4, 844 markers, 10 on the routed nets

Most are corner spacings on M3 and M2 against held wiring, which move to
other neighbours each round, as on F3b. One kind stays from round 2 on, a
metal spacing and three end-of-line keep-outs on M3 at about (8.0,
84.8) um that name only ``port_fine_0_2_111525``, the output net of a
port delay cell near the west edge; why it stays has not been read yet.
The check was routing after its fifth round (rounds 0 to 4; the script
allows five), about 80 minutes in, when this record was written; the
flavour step and the final steps have not run on its result.

What this run shows, and what it does not
-----------------------------------------

- The tree of the S3 study routes clean and reaches S3's window: on the
  post-route stage's result with 3 flavour swaps, ``check_clocks.tcl``
  passes at SS, TT and FF (port registers 339.6 to 347.8 ps for core_clk,
  336.6 to 348.6 ps for fab_clk, no sink over 348.6 ps at SS), and
  sign-off's clocks, slack and electrical groups pass (core_clk's port
  skew 33.3 of 44.4 ps, setup +45.0 ps, hold +3.8 ps).
- Its costs against F3b: 1,335 more hold buffers in the tree stage's
  repairs, 1,631 more cells and 148 um2 more at global route, M2 usage
  0.66 points higher; the tree stage 11 minutes longer, the router 7 and
  the post-route stage 15.
- Not shown: the rule check's result and what its persistent marker is;
  the flavour step on that result as a flow step; the final database and
  GDS; sign-off's other groups (routing, drc, lvs, rtl, equiv and the
  rest); revision A1 on this A0; the views. Until those pass, the default
  (``CORE_CLOCK_RAISE=0``) stays F3b's signed-off tree.
- Timing read through an SRAM is an estimate (the SRAMs' views are
  typical only).

