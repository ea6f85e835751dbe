Run F5: make signoff from a clean checkout, lane tables as case statements
==========================================================================

Run F5 is the first build of the netlist that the lane tables as case
statements (5289164) give, and the first ``make signoff`` from a clean
checkout since the third full pass: a clone of main at c5425a8 under
``/var/cache``, its own empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` under ``/usr/bin/time`` (``CORE_CLOCK_RAISE=1``
by default). Memory was sampled every 20 s beside it.

It is not one uninterrupted run. Its first start stopped in the tree
stage (below); the fix (8800508) was pulled into the clone and make was
started again, which kept synthesis, floorplan and placement and ran from
the tree stage on. Before the post-route stage began, the change to the
post-route stage's port cells (8323121) was pulled in as well, so the
stages from there on run the committed scripts of 8323121.

Stage times
-----------

From the flow's step logs (``scripts/stage_times.py``), first start for
synthesis to placement, second start from the tree stage:

============================  =======  =======  ============  ===============================================
Step                          Commit   Threads  Wall time     Result
============================  =======  =======  ============  ===============================================
synthesis                     c5425a8  8        3 min 2 s
floorplan                     c5425a8  8        1 min 31 s
placement                     c5425a8  8        12 min 34 s
tree stage, first start       c5425a8  8        17 min 6 s    stopped: EST-0104 in the repair, below
tree stage (4_1_cts)          8800508  8        20 min 39 s   below
test mode hold (4_2)          8800508  8        about 4 min   capture 99 hold buffers, shift none
global route (5_1_grt)        8800508  8        5 min 29 s    no overflow; setup +0.7 ps SS, hold +10.0 ps FF
detailed route (5_2_route)    8800508  14       1 h 59 min    23,394 to 0 in seven passes, 28.5 GB
post-route stage (5_4_eco)    8323121  14       about 36 min  below
rule check (5_5_route_check)  8323121  14       about 43 min  24, 4, 4, 2 and 0 markers, below
flavour step (5_6_vt_trim)    8323121  -        none          skipped by a make error, below
final steps (6_1, 6_report)   8323121  8        about 8 min   6_final.odb, GDS
sign-off and own checks       8323121  4        stopped       core_clk port register over 350 ps
============================  =======  =======  ============  ===============================================

The tree stage
--------------

First start (c5425a8): core_clk's fine balance of its 274 port registers
(``balance_ports_fine``, window 357 to 365 ps at the estimate) reached
153 of 274 in the window and 103 over it in round 4, and then one group's
cell went back and forth between two cells from round 4 to round 11, one
swap a round. The rounds ran out after that last swap without legalizing
it or estimating the parasitics again, and the repair that follows
stopped::

   clock_balance: fine round 11, port registers 354.2 to 370.8 ps, 153 of 274 in 357.0 to 365.0, 103 over, 0 short by less than a step, 0 groups given cells, 1 cells swapped
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

F4 had not met it: its rounds ended on a round with no change. Fix
(8800508, ``flow/clock_balance.tcl``): a cell goes back to none of the
cells it has had, and when the rounds run out the last changes are
legalized and the parasitics estimated again. Second start::

   clock_balance: fine round 4, port registers 354.2 to 370.8 ps, 153 of 274 in 357.0 to 365.0, 103 over, 0 short by less than a step, 0 groups given cells, 0 cells swapped
   clock_balance: trim round 3, port registers 359.9 to 373.7 ps, 102 of 274 in 357.0 to 365.0, 1 cells swapped

That is fewer in the window than F4 (235 of 274 after the fine rounds,
216 after the trim). A probe of the stage's database (the port delay
cells' groups, arrivals at SS on the placement estimate, read in a
session of its own) found the groups tight (at most 0.8 ps from first
to last register) but their means 22 ps apart: 30 of the 39 groups have
chains of two cells, and 28 of the last cells were BUFx2 SL, the smallest
step of the tree stage's table. Taking that for the fastest choice, the
post-route stage was given a walk up the chain for a group still outside
the window after its last cell's swap (8323121, ``flow/post_route_eco.tcl``;
tried on F4's final database and SPEF at SS with the window narrowed to
340 to 341 ps: seven earlier cells swapped, each group then within 339.8
to 341.1 ps). On F5's extracted wires it was not needed (below): larger
buffers were faster there, and the last cell's swap alone brought every
group into the window. The tree stage itself was left as it is.

Detailed routing
----------------

Seven passes, 23,394, 3,050, 2,296, 62, 6, 2 and 0 violations, in 1 h
59 min 52 s at 14 threads, 28.5 GB at its peak (F4: 23,507 to 0 in five
passes, 1 h 56 min 42 s, 28.8 GB). The first pass took about 30 minutes.

The post-route stage
--------------------

On the extracted wires before any change::

   post_route_eco: before core_clk port registers 274, mean 345.6 ps, 334.9 to 355.4 ps at SS
   post_route_eco: before fab_clk port registers 83, mean 326.5 ps, 302.9 to 339.5 ps at SS
   post_route_eco: before setup WNS 16.76 ps at slow, 0 endpoints under 0 (u_scan/search_mask[40]$_DFFE_PP_/D)
   post_route_eco: before hold WNS 3.30 ps at fast, 0 endpoints under 0 (u_bitplane/g_ram[6].u_ram/u_ram/addr_in[6])
   post_route_eco: core_clk port registers into the window: sink mean 308.6 ps at SS, port skew reach 353.0 ps

17 of the 39 port delay cells were swapped (16 of them from BUFx2 SL to
BUFx3 to BUFx10 of SL or L), taking their groups from 346.4 to 355.4 ps
to 342.2 to 347.9 ps, and one from 334.9 to 342.7 ps; no group needed
the walk up its chain (``17 tree-stage port delay cells swapped, and 0
before them in their chains``). fab_clk's port registers under 335 ps
got 7 delay cells, as on F4.

Hold repair and the test modes: one routed round, no endpoint under 1 ps
at FF in any mode. After the stage::

   post_route_eco: after core_clk port registers 274, mean 344.5 ps, 336.4 to 353.1 ps at SS
   post_route_eco: after fab_clk port registers 83, mean 344.3 ps, 338.6 to 348.9 ps at SS
   post_route_eco: after setup WNS 16.76 ps at slow, 0 endpoints under 0 (u_scan/search_mask[40]$_DFFE_PP_/D)
   post_route_eco: after hold WNS 6.77 ps at fast, 0 endpoints under 0 (u_bitplane/u_count/g_plane[2].u_plane/u_rows/stages[112][4]$_DFF_P_/SI)

``u_input/u_skid/spare_data[77]`` is a port register in no group of a
port delay cell, at 355.4 ps before the stage and 353.1 ps after it; the
flavour step after the rule check is the one meant for such a register.
Setup slack is +16.8 ps against F4's +45.0 ps at this point.

The rule check after it
-----------------------

At 14 threads (F4: 8): 24, 4, 4, 2 and 0 markers on the routed nets in
five rounds, about 43 minutes (F4: 23, 7, 3, 3 and 0 in 42 minutes).

The flavour step, skipped
-------------------------

``make flow-vt`` copied the rule check's database unchanged, with no
log: ``CORE_CLOCK_RAISE``'s default of 1 is set in ``flow/config.mk``,
which only the flow's own make reads, and the flavour step reads the
variable in ``flow/flow.mk``, where it was empty. Run F4 had it on the
command line, so the default's change to 1 (8436c8d) was never tried
without it. The final steps then wrote ``6_final.odb`` and the GDS, and
``make signoff`` went on to the two sign-offs. The project's clock check
beside A0's sign-off read::

   check_clocks: SS core_clk insertion 289.4 to 353.0 ps over 12405 sinks (latest u_input/u_skid/spare_data\[77\]$_DFF_P_)
   check_clocks: SS core_clk ports 336.4 to 353.0 ps (earliest u_input/u_skid/out_valid$_SDFFE_PP0P_, latest u_input/u_skid/spare_data\[77\]$_DFF_P_)
   check_clocks: SS fab_clk ports 338.6 to 348.8 ps (earliest u_output/f_tvalid$_SDFFE_PP0P_, latest u_output/f_tdata\[49\]$_DFFE_PP_)

core_clk's latest sink is over the 350 ps limit, so that check would
fail. The run was stopped there (sign-off, the own checks and A1's
changes were running; none had finished). Fix (939361a): ``flow/flow.mk``
takes the default from ``flow/config.mk``, and a value on the command line
or in the environment still wins (shown with a test makefile: 1 with
none, 0 with either).

``make flow-final`` at 939361a was then started on the same build. It
began with the post-route stage again, since a comment in
``flow/post_route_eco.tcl`` had changed (6888fb3) and the stage reruns
on its inputs' content, and it was stopped there at the session's end;
that removed the stage's earlier result. The post-route stage, the rule
check, the flavour step, the final steps and both sign-offs are still to
run from the routed database (``5_3_fillcell.odb``) of this build.

The flavour step at 939361a was then run alone on a copy of F5's rule
check database (``flow/vt_trim.tcl`` through the flow's ``run`` target,
8 threads, its own work folder, about 7 minutes)::

   vt_trim: before, 13 port registers outside 335.0 to 349.5 ps by 23.5 ps in all, latest sink 353.0 ps at SS
   vt_trim: round 0, tree_delay_clk_1_477770 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 9 port registers outside by 9.9 ps in all, latest sink 350.8 ps
   vt_trim: round 1, port_fine_0_28_011720 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, 0 port registers outside by 0.0 ps in all, latest sink 349.4 ps
   vt_trim: after, 2 swaps, 0 port registers outside 335.0 to 349.5 ps, latest sink 349.4 ps at SS
   vt_trim: after setup WNS 16.76 ps at slow (u_scan/search_mask[40]$_DFFE_PP_/D)
   vt_trim: after hold WNS 6.77 ps at fast (u_packer/u_fifo/tag_entries[99].entry[4]$_DFF_P_/SI)

That database was not taken further (no final steps, no clock check or
sign-off on it); the step's own figures are all that it gives.

What this shows and what it does not
------------------------------------

- A clean checkout builds the lane-table netlist through placement, the
  tree, global and detailed routing, the post-route stage and the rule
  check without a hand step, once the tree stage's fix is in.
- It is not one ``make signoff``: three starts, three commits of the flow
  scripts, and the flavour step and both sign-offs not yet run.
- Stage times measured here, from synthesis through the rule check: about
  4 h 6 min with the first start's placement; the sum with the final
  steps, sign-off and A1 is still over six hours (``signoff/pending``,
  ``run_time``).
