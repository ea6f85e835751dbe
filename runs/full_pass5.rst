Run F5: make signoff from a clean checkout, lane tables as case statements
=========================================================================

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

==============================  ==========  =======  ==========  ==========================================
Step                            Commit      Threads  Wall time   Result
==============================  ==========  =======  ==========  ==========================================
synthesis                       c5425a8     8        3 min 2 s
floorplan                       c5425a8     8        1 min 31 s
placement                       c5425a8     8        12 min 34 s
tree stage, first start         c5425a8     8        17 min 6 s  stopped: EST-0104 in the repair, below
tree stage (4_1_cts)            8800508     8        20 min 39 s below
test mode hold (4_2)            8800508     8        about 4 min capture 99 hold buffers, shift none
global route (5_1_grt)          8800508     8        5 min 29 s  no overflow; setup +0.7 ps SS, hold +10.0 ps FF
detailed route (5_2_route)      8800508     14       see below
==============================  ==========  =======  ==========  ==========================================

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
