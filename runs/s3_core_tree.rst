core_clk's tree raised at the tree stage: a study for review case S3
===================================================================

Review case S3 wants the port registers of both clocks at 335 to 350 ps at
SS. core_clk's sit at 299.7 to 332.8 ps in run F3b, because sign-off's port
skew limit holds them within 44.4 ps (5% of the period) of the mean of all
core_clk sinks, and that mean is low. This study asks how far the mean can
be raised at the tree stage, how near the port registers can be brought
to the window there, and at what cost, before a full pass is spent on
it. Nothing here was routed: the figures are the tree stage's placement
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
(commit ee3d236; ``s3_core_tree.patch`` gives each attempt's change).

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

As A, with the cell chosen by its loads on core_clk only: BUFx12f ahead
of tree buffers, clock gates or more than 12 registers, BUFx8 ahead of 5 to 12 registers, BUFx4 ahead of
up to 4.

- 171 buffers in six rounds (150 of them in the database after repair);
  mean 321.5 ps at the estimate (+15.4 ps), earliest 306.6 ps, latest
  unchanged at 354.8 ps, 721 sinks over 350 ps as in F3b, whose latest
  extracted was 334.5 ps.
- Hold buffers of the tree stage's repair: 3,445; test modes 17 and 7.
- Global route: no overflow (M2 56.45%); setup +1.0 ps at SS, hold
  +10.0 ps at FF; cell area 16,935 um2.

Attempt C: B with a floor of 318 ps
------------------------------------

As B with a window of 30 ps under the 348 ps target (floor 318 ps at the
estimate).

- 234 buffers in five rounds (198 of them in the database after repair);
  mean 329.8 ps at the estimate (+23.7 ps), earliest 317.8 ps, latest
  357.6 ps (+2.8 ps), 730 sinks over 350 ps (F3b: 721).
- Hold buffers of the tree stage's repair: 3,481; test modes 30 more in
  capture and none in shift.
- Global route: no overflow (M2 56.52%); setup +2.8 ps at SS, hold
  +10.0 ps at FF; cell area 16,953 um2.

The step of one delay cell
--------------------------

On attempt C's tree, one buffer was put ahead of the clock pin of a port
register alone, and its master swapped through eleven cells, with the
arrival at the estimate read after each (``insert_buffer`` and
``swapMaster`` in a scratch session; seven registers sampled, 320.5 to
347.2 ps before; the later the register, the larger the step):

==============  ================  ==============  ================
Cell            added (ps)        Cell            added (ps)
==============  ================  ==============  ================
BUFx2 (SLVT)    16.4 to 19.0      BUFx2 (LVT)     19.4 to 23.0
BUFx12f (SLVT)  15.9 to 20.2      BUFx12f (LVT)   18.6 to 23.8
BUFx6f (LVT)    17.8 to 21.5      BUFx16f (LVT)   21.8 to 27.5
BUFx3 (LVT)     18.2 to 21.8      BUFx8 (LVT)     24.8 to 28.8
BUFx4 (SLVT)    22.0 to 25.3      BUFx4 (LVT)     25.7 to 29.7
BUFx24 (LVT)    26.8 to 32.9
==============  ================  ==============  ================

No buffer adds less than about 16 ps, so a register short of the window
by 10 to 16 ps cannot be brought into it without passing its top. The
choice of cell does give steps about 1 to 2 ps apart between 16 and
33 ps, and a Vt swap of the same size (no change of footprint, so no new
routing after the router) moves a step by 3 to 4 ps.

Attempts D and E: core_clk's port registers by the step table
-------------------------------------------------------------

C's tree, with core_clk's port registers taken out of the BUFx4 balance
and balanced on their own (``balance_ports_fine`` in
``s3_core_tree.patch``) before the early sinks are raised, and again
after: each leaf's short registers get a chain of cells whose steps (from
the table above) add up to their shortfall to the middle of a window at
the estimate, and in later rounds the cell nearest the registers is
swapped (``replace_cell``) for the one whose step moves the group's mean
nearest the middle. D aimed at 356 to 366 ps and swapped while a group's
mean lay more than 2 ps off; E at 357 to 365 ps, 1 ps, with each leaf's
registers split in clusters no wider than 3 ps (none was split).

- At the balance, D brought all 274 port registers from 278.4 to 321.0 ps
  into 354.2 to 366.3 ps in four rounds, 240 of them inside 356 to 366;
  E the same range, 220 inside its narrower window. Raising the early
  sinks after it moved them by at most 3 ps (351.3 to 366.3 ps in D).
- After the rest of the tree stage (setup and hold repair, legalization
  of about 23 mm of displacement in all), the port registers lay at 351.5
  to 374.0 ps in D (mean 367.1 ps, 121 inside 355.7 to 366.3 ps) and
  351.5 to 375.6 ps in E (97 inside): the later steps move the delay
  cells and their loads, and undo most of the window.
- Setup endpoints failing before the repair: 379 (C: 39), repaired to
  +0.37 ps at the estimate; hold buffers 3,685 (D) and 3,681 (E).
  core_clk's mean at the estimate 330.5 ps, other sinks at most 357.6 ps.

Attempt F: a last trim by threshold flavour
-------------------------------------------

E, with one more step after the tree stage's repair and legalization
(``fine_vt_trim``): each group's cell is swapped one flavour at a time
(SLVT, LVT, RVT, fastest to slowest; the same footprint, so nothing
moves) while the group's mean lies more than 1.5 ps off the middle of 357
to 365 ps. Before it, the port registers lay at 351.5 to 375.6 ps, 70 of
274 in the window; it swapped 2 cells, then 1 in each of three more
rounds, and left 358.1 to 375.6 ps, 73 inside. The groups' means were
near the middle: what lies outside is the spread inside groups, which
legalization made by moving the cells away from their registers.

Attempt G: the port window after the repair, legalized each round
-----------------------------------------------------------------

C's tree, with core_clk's port registers raised with the other early
sinks (floor 318 ps) and no port balance of their own before the repair;
after the tree stage's repair and legalization, ``balance_ports_fine``
aimed at 357 to 365 ps with ``detailed_placement`` ahead of each round's
estimate, then the repair again for the paths it moved, and F's trim.

- The balance took the port registers from 318.6 to 346.1 ps to 346.0 to
  369.6 ps in eight rounds, 231 of 274 in the window; 4 registers, short
  by less than 15 ps, had no step. After the second repair and the trim:
  199 in the window, 346.1 to 371.0 ps.
- At the end of the tree stage: port registers 346.1 to 371.0 ps (mean
  363.1 ps), 210 of 274 within 355.7 to 366.3 ps, the range that F3b's
  shift to extracted wires (16.0 to 20.4 ps) puts in 335 to 350 ps; 4
  under it and 60 over. core_clk's mean 330.7 ps, other sinks at most
  362.5 ps at the estimate.
- Hold buffers 3,557 in the first repair and 113 in the second; setup at
  the estimate +1.3 ps after the second repair (259 endpoints failing
  before it).

Reading
-------

With the estimate's shift to routed wires as in F3b, B puts core_clk's
mean near 302 ps by the extracted measure, which is just what the window
needs and leaves nothing for the spread of the shift (8 to 35 ps); A puts
it near 307 ps, but with its latest sinks near 348 ps; C near 310 ps with
its latest near 337 ps, which leaves about 8 ps of margin on the mean and
13 ps under the insertion limit.

A to C do not move the port registers. They stay at 318 to 349 ps at
the estimate and would land near 300 to 333 ps again; their shift from
the estimate to extracted wires varied by only 4.4 ps in F3b, so a window
of about 10 ps at the estimate would land within the 15 ps at SS. D and
E show that delay cells chosen by their step reach about 12 ps at the
point of balance, with no cell under about 16 ps, but that the tree
stage's own later repair and legalization spread them to 24 ps and take
them about 6 ps up, and F shows that this spread lies inside the groups,
where no swap of a group's cell reaches. G, balancing after the repair
with each round legalized, keeps 77% of them in the range that lands in
the window; the rest lie up to 5 ps over it or, four of them, 10 ps
under. The plan for the next full pass, from these figures: C's tree;
G's port balance, with groups split where their registers lie apart and
the registers short by less than a step given one in an earlier round;
and after routing, on extracted wires, swaps between cells of one
footprint (Vt, 3 to 4 ps a swap) in the post-route stage, where it now
puts fab_clk's registers into the window.

The costs seen so far: 1,100 to 1,350 more hold buffers after the tree
(3,445 to 3,685 against 2,327; G 3,670 in its two repairs), setup at
global route 12 to 14 ps nearer zero (B and C), and 114 to 132 um2 of
cell area. None of it has been through detailed routing, post-route
repair or sign-off, and the RTL and the committed flow are unchanged by
it. Review case S3 stays open under the pending row ``port_registers``.
