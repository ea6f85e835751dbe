Post-route ECO: port register clock arrival and hold at FF
==========================================================

The quantizer and the fabric port are built for a clock insertion of 350 ps
at SS with no skew allowance, so the registers on the block's data ports of
both clocks must sit just under 350 ps, with no sink of either clock over it.
The tree stage balances them on the placement estimate, and in the second full
pass the routed wires came out faster. ``make flow-eco`` (``flow/post_route_eco.tcl``)
is a stage between detailed routing and the final report that works on
extracted wires. It reads ``5_3_fillcell.odb``, and its ``5_4_eco.odb``
becomes ``5_route.odb``, which the final stage reads.

One round of the stage:

- extraction with the kit's rules, read at both corners, then the
  functional constraints, and the SPEF read again so that the port loads
  count
- fillers removed and incremental global routing started
- a delay cell ahead of each leaf's port registers under 335 ps, chosen
  among the BUFx2 to BUFx6f cells of the three flavours so that its registers
  come nearest 343 ps with none over 347 ps (the new nets get the placement
  estimate, the rest keep the extracted wires)
- the constraints read again, since the port budgets follow the registers'
  mean arrival, and ``repair_timing -hold`` at FF with a 5 ps margin
- new cells legalised around the others, which are held LOCKED, and the
  wires of the nets they touch removed
- shift and capture mode checked at FF, one session each with its own
  extraction, and a BUFx2 ahead of each endpoint under 5 ps, until none is
  left (three rounds at most)
- the changed nets routed (incremental global route, ``detailed_route``),
  fill, supply connections, and the figures again from a fresh extraction

The window is 335 to 350 ps at SS, on extracted wires. The smallest step that
one delay cell gives is about 15 ps (a BUFx6f SLVT ahead of a leaf of nine
registers: 15.7 ps), so a window narrower than that step could leave a
register just under it with no cell that lands it inside. The stage aims at
343 ps and keeps 3 ps below the limit for the routed wires. The 18 buffers
it tries give steps at most about 5 ps apart.
``scripts/check_clocks.tcl`` now fails when a port register at SS lies
outside the window (``PORT_WINDOW_PS``, 15) or any sink is over 350 ps.

Run
---

The stage ran on a copy of the second full pass's routed database, with 4
threads and the router bounded to two passes (``DETAILED_ROUTE_END_ITERATION=1``).
It was stopped in the router by hand, 12 minutes into its first pass: the
router held 15.3 GB and was growing by about 1 GB a minute, while a
detailed routing run of the flow beside it held 24 GB. So there are no
routed figures yet. The edits up to the router ran in full (21 minutes,
4.2 GB)::

   post_route_eco: before core_clk port registers 274, mean 316.1 ps, 313.4 to 337.3 ps at SS
   post_route_eco: before fab_clk port registers 83, mean 318.3 ps, 310.0 to 343.2 ps at SS
   post_route_eco: before hold WNS -0.24 ps at fast, 1 endpoints under 0 (u_packer/u_fifo/u_ram/u_ram/wd_in[48])
   post_route_eco: port round 0, 39 clock nets with registers under 335.0 ps
   post_route_eco: port_delay_0_3615396 BUFx3_ASAP7_75t_R ahead of 9 registers, 340.1 to 340.5 ps
   post_route_eco: port round 1, 1 clock nets with registers under 335.0 ps
   post_route_eco: 40 port delay cells
   [INFO RSZ-0032] Inserted 27 hold buffers.
   post_route_eco: capture hold, 56 endpoints under 5 ps at FF
   post_route_eco: test mode round 1, 3 delay cells
   post_route_eco: shift hold, 0 endpoints under 5 ps at FF
   post_route_eco: capture hold, 0 endpoints under 5 ps at FF

The capture mode endpoints were the input skid's spare data registers
(1.7 to 5.0 ps, none under 0) and one spare flop's scan input. The round
after moved one of them under 0 (-0.36 ps), because a net that has lost its
wire reads as having none, which makes the path faster than it will be once
routed. It got a second cell.

==========================================  ====================  ==============================
Figure at SS unless marked                  before (extracted)    after the edits, not routed
==========================================  ====================  ==============================
core_clk port registers (274)               313.4 to 337.3 ps,    337.1 to 344.6 ps (stage),
                                            mean 316.1            337.1 to 341.9, mean 340.7 (1)
fab_clk port registers (83)                 310.0 to 343.2 ps,    335.1 to 344.5 ps (stage),
                                            mean 318.3            329.3 to 344.1, mean 333.6 (1)
core_clk port registers at FF               197.8 to 220.9 ps     211.8 to 220.9 ps (1)
fab_clk port registers at FF                185.3 to 203.7 ps     194.9 to 206.9 ps (1)
latest sink, core_clk and fab_clk           346.2, 343.2 ps       346.2, 344.1 ps (1)
setup WNS, functional                       +27.6 ps              +27.6 ps (2)
hold WNS at FF, functional                  -0.24 ps, 1 endpoint  +5.0 ps (stage)
hold at FF, shift and capture               -0.24 ps (sign-off)   none under 5 ps (stage)
cells added                                 -                     40 port delay cells, 27 hold
                                                                  buffers, 59 test mode cells
==========================================  ====================  ==============================

(1) ``scripts/check_clocks.tcl`` on the edited database, each corner alone.
The 250 or so changed nets have no wire there, so those registers read
3 to 11 ps early, and this is why fab_clk fails the window in that reading (its
new leaves span up to 7 x 12 um). The stage's own reading gives them the
placement estimate. The routed figures lie between the two and are what the
check has to pass. (2) A trial session with the same port edits and hold
repair on the same database.

On the pass's final database before the ECO the check fails as it should::

   check_clocks: SS core_clk ports 313.4 to 337.3 ps (earliest u_core_reset/u_sync/stage2$_DFF_P_, ...)
   check_clocks: FAIL core_clk port registers 313.4 to 337.3 ps at SS, outside 335 to 350 ps
   check_clocks: FAIL fab_clk port registers 310.0 to 343.2 ps at SS, outside 335 to 350 ps
   check_clocks: FAILED

The hold miss into the FIFO SRAM
--------------------------------

Global routing's repair left the path from the packer queue's
``entries[3].entry[48]`` to the FIFO SRAM's ``wd_in[48]`` at +9.9 ps at FF
on its own estimate. Extracted, it is at -0.24 ps. We timed it both ways in
one session on the same netlist (global route on ``5_1_grt.odb``, then the
pass's SPEF):

=========================================  ===========  ==========
At FF (ps)                                 estimate     extracted
=========================================  ===========  ==========
launch clock at the queue register         170.7        154.3
OR4x1 driving ``queue_head[48]``           26.7         20.6
BUFx2 ahead of the SRAM pin                31.2         28.9
wire to ``wd_in[48]`` (M4 pin)             2.3          2.1
SRAM clock pin                             207.1        190.0
slack                                      +9.9         -0.24
=========================================  ===========  ==========

The clocks moved by 16 to 17 ps at both ends and cancel. The 10 ps were lost
in the data path, on the 62 um net ``queue_head[48]`` from the queue's OR4x1
(y = 48 um) up to the buffer beside the SRAM (y = 94 um), which the router
ran on M5 (46 um) and M4 (15 um). The estimate gave it 11.1 fF of wire, the extraction
7.8 fF: the platform's layer values for M4 and M5 in the estimate are about
40% above the extracted capacitance. The lighter net speeds the OR4x1 by
6.1 ps, and its slew (48 against 65 ps) speeds the buffer by 2.3 ps. The last
wire to the SRAM pin on M4 is 2.3 fF both ways, since repair had put the
buffer 12 um from the pin. So the 10 ps margin at global route was used up by
one long upper-layer net behind a weak driver, not by the SRAM pin.

Through a routed run (R3)
-------------------------

The stage ran on R3's routed database (``routing.rst``) at 14 threads. Its
first routing attempt used a plain ``detailed_route`` on the edited
database, and the router took the whole block up again: 868,098 violations
at 40% of its first pass after 10 minutes and 31 GB, so a second full
routing of two hours. It was stopped. The stage now routes its changes with
every other net held as special wiring (``flow/eco_route.tcl``, the method
of revision A1's routing): 217 nets to route against 68,899 held. M2
shorts against held wires then stayed at 5 to 11 violations from the
router's fourth pass to its 26th, so the first round stops after 8 passes, and the nets named in the
markers are released, given new guides by a global route of the unheld
nets (with the router's pin access first; restored guides and guides
without it missed pins, DRT-0218) and routed again::

   eco_route: 68899 nets held, 217 to route
   eco_route: round 1, markers on 10 nets, 5 of them released
   [INFO DRT-0199]   Number of violations = 0.

The stage buffered ``scan_in[0]`` and ``scan_in[6]``, ``repair_design``
found 2 nets over the slew limit (4 buffers), 44 port delay cells went in,
42 hold buffers in the functional mode and 24 for the test modes. The whole
stage took 33 minutes (13:44 to 14:17, with a sign-off run beside it).

=================================  ======================  ======================
R3, extracted, at SS               before the stage        after the stage
=================================  ======================  ======================
core_clk port registers            299.7 to 332.8 ps       340.5 to 357.6 ps
fab_clk port registers             308.9 to 337.4 ps       337.1 to 347.1 ps
latest core_clk sink               334.5 ps                357.6 ps
setup WNS                          +27.3 ps                +13.4 ps
hold WNS at FF (func)              -17.4 ps, 2 endpoints   -1.2 ps, 3 endpoints
=================================  ======================  ======================

So fab_clk lands in its window, but core_clk overshoots: its latest port
registers went over 350 ps, by up to 7.6 ps. The delay cells were chosen
on the placement estimate of their new leaf nets with 3 ps left for wire,
so those nets most likely routed heavier than estimated; this has not been
traced register by register. The later capture clock also took the
hold of three input skid registers just under zero (``spare_data[26]``,
-1.2 ps). Both want a second, extracted round in the stage: measure the
routed arrivals again, step the delay cells down where a register is over
350 ps, and repair hold on the extracted wires before the last routing.

Sign-off's groups slack, electrical and clocks on the stage's result
(after the final steps, ``--only slack,electrical,clocks``)::

   FAIL  clocks       16 of 18 items passed, 1567 s
   fail port_skew/func/SS/core_clk: 0.065873 ns (at most 0.044444), u_input/u_skid/spare_data[46]$_DFF_P_/CLK at 0.3333, mean 0.2675; 274 of 287 port registers over

   OPEN  electrical   10 of 19 items passed, 546 s
   OPEN  slack        51 of 54 items passed, 549 s
   fail hold/func/FF: -0.001161 ns (at least 0), q_tdata[26] to u_input/u_skid/spare_data[26]$_DFF_P_/D; 3 of 26026 endpoints miss
   fail hold/shift/FF: -0.004143 ns (at least 0), q_tdata[26] to u_input/u_skid/spare_data[26]$_DFF_P_/D; 7 of 26029 endpoints miss

The port buffer rule now passes, and hold went from -20.9 to -4.1 ps
(test modes) and -1.2 ps (func). The slew misses are unchanged at 125
pins: the bitplane row gates' test enables hang on ``scan_en``, which every
mode's constraints hold constant by case analysis, so ``repair_design`` in
the stage's session saw no transition on them, while sign-off judges their
slew all the same. The stage has to repair slew with the case analysis on
``scan_en`` lifted for that step. The tie net of spare group 35 is the rest.

The clocks group passed on R3 before the stage (core_clk port skew
42.4 ps, none over). Sign-off measures the port registers against the mean
of all the clock's sinks, which stays at 267.5 ps, so moving only the port
registers toward 350 ps breaks the port skew limit. Review case S3's window
and that limit can both hold only if the whole tree sits near 350 ps, which
is a change of the tree, not of this stage.

Stage revised: fab_clk only, tie nets, slew, a routed hold round
----------------------------------------------------------------

What the run above left, each fixed at its cause in ``flow/post_route_eco.tcl``:

- Port delay cells now go only to a clock whose window lies within
  sign-off's port skew reach, the mean arrival of all its sinks at SS plus
  5% of its period (both from the stage's own timing, whose derates make
  them about 5% larger than sign-off's). core_clk is left as the tree put
  it; fab_clk gets its cells as before. Review case S3 stays open for
  core_clk (``doc/design_review.rst``).
- Spare tie nets: a net whose inputs span more than 12 um is cut into
  pieces, each with a tie cell of its own, and a tie cell more than 5 um
  from the centre of its inputs moves there. Spare group 35's tie cell sat
  28.3 um from its gates, which is what made 94 of its 106 inputs slow;
  the gates themselves span 7.8 by 5.1 um. Moved and new tie cells are
  legalised without the cell padding.
- ``scan_en``'s case analysis is lifted for ``repair_design``, so that it
  sees the test enable nets; the leaf ``scan_enable_tree_0_795_out`` (a
  BUFx4 over 43 clock gate test enables across 138 um) was the one over the
  limit.
- After routing, the result is extracted again and checked for hold at FF
  in every mode (the functional mode in the session, shift and capture in
  one session each); an endpoint under 1 ps gets delay cells to the 5 ps
  margin, routed as before with every other net held, at most two such
  rounds.
- ``make flow-eco`` runs the stage again when the content of its scripts
  or constraints changed, not only their dates (a checksum beside
  ``5_4_eco.odb``).

Run R3s: the stage on R3's routed database (``5_3_fillcell.odb``), at 3
threads beside another run's router at 14, so its time is not
representative: 80.5 min, 13.4 GB peak. The tie move here was still with
the padding, so the tie cell landed 23.3 um from its gates again, at
126.6 um; the padding was lifted after this run (a trial legalisation of
that cell alone put it 1.4 um from its target). The stage's lines::

   post_route_eco: spare_group35_tie_low moved 28.3 um to 103.3 145.7
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   post_route_eco: core_clk port registers stay: sink mean 286.9 ps at SS, port skew reach 331.3 ps, under the window's top 347.0 ps
   post_route_eco: fab_clk port registers into the window: sink mean 318.7 ps at SS, port skew reach 381.2 ps
   post_route_eco: 7 port delay cells
   [INFO RSZ-0032] Inserted 13 hold buffers.
   post_route_eco: test mode round 0, 9 delay cells
   post_route_eco: test mode round 1, 3 delay cells
   eco_route: 68973 nets held, 67 to route
   eco_route: round 1, markers on 4 nets, 2 of them released
   [INFO DRT-0199]   Number of violations = 0.
   post_route_eco: routed round 0, 0 functional and 0 test mode endpoints under 1 ps at FF

=================================  ======================  ======================
R3s, the stage's extracted timing  before the stage        after the stage
=================================  ======================  ======================
core_clk port registers (SS)       299.7 to 332.8 ps       299.7 to 332.8 ps
fab_clk port registers (SS)        308.9 to 337.4 ps       337.1 to 347.1 ps
latest core_clk sink (SS)          334.5 ps                334.5 ps
latest fab_clk sink (SS)           345.3 ps                347.1 ps
setup WNS (SS)                     +27.3 ps                +27.3 ps
hold WNS at FF (func)              -17.4 ps, 2 endpoints   +5.2 ps
=================================  ======================  ======================

Sign-off ``--only slack,electrical,clocks -j 2`` on R3s after the final
steps (2040 s)::

   PASS  clocks       18 of 18 items passed, 2040 s
   pass port_skew/func/SS/core_clk 0.042485 ns (at most 0.044444), u_input/u_skid/out_data[25]$_DFF_P_/CLK at 0.3093, mean 0.2668; 0 of 287 port registers over
   pass port_skew/func/SS/fab_clk 0.0059517 ns (at most 0.0625), u_fab_reset/u_sync/stage1$_DFF_P_/CLK at 0.324, mean 0.3181; 0 of 84 port registers over
   FAIL  slack        54 of 55 items passed, 957 s
   fail pending/*: nothing fails under the pending row vc1_vlc:slack: remove the row
   OPEN  electrical   13 of 19 items passed, 956 s
   fail slew/func/FF: 85 pins over; worst spare_group35_inv_4/A 0.3756 ns (at most 0.32), spare_group35_inv_3/A 0.3754 ns (at most 0.32)
   figures: period_ns=0.88889 setup_slack_ns=0.027287 hold_slack_ns=0.001569

Every setup and hold item passes: setup +27.3 ps at SS, hold at FF +5.2 ps
(func) and +1.6 ps (capture and shift, ``u_packer/u_buffer/entries[6]``
into ``u_output/f_tdata[33]``). The slack row was removed. Slew passes at
SS (the test enables are mended); at TT and FF 39 and 85 pins are still
over, all on spare group 35's tie net, whose tie cell the padded legaliser
had put back 23.3 um from its gates. Capacitance and the port buffer rule
pass in every mode and corner.

Run R3s2: the stage with its extraction in a session of its own (commit
dc0a093, ``full_pass3.rst`` for the cause), again on R3's routed database,
at 4 threads beside another build's sign-off: 71.3 min. Its lines equal
R3s's but for the tie cell, now 1.4 um from its target, and fab_clk's latest
port register at 346.9 ps; setup +27.3 ps, hold +5.2 ps at FF, no endpoint
under 1 ps after routing. After the final steps, sign-off ``--only lvs``::

   FAIL  lvs          7 of 8 items passed, 182 s
   fail pending/*: nothing fails under the pending row vc1_vlc:lvs: remove the row

that is, gds/wires and the other six items pass; only the pending row had
nothing under it.

R3s2 through sign-off's routing and DRC groups
----------------------------------------------

``signoff run signoff/vc1_vlc.toml --only routing,drc -j 2`` on R3s2's
final database (routing 2176 s, DRC 3513 s)::

   OPEN  routing      4 of 6 items passed, 2176 s
   fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: lanes[0].u_lane/u_short_level_rom/net6208 and net10307 at 129.377 2.331 um, net10306 and net8358 at 4.668 55.791 um
   fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: clknet_2_1__leaf_u_bitplane/u_count/g_plane[1].u_plane/gated_clk_copy10 and net10295 at 132.687 115.099 um, net10294 and net7653 at 78.507 96.763 um, ... and 6 more
   OPEN  drc          3 of 5 items passed, 3513 s
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (129.38, 2.33) in vc1_vlc; stock blocks have none
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (180.46, 70.26) in vc1_vlc; stock blocks have none

So the 31,834 rule-check markers and the 16,625 V1 enclosures of the third
full pass are gone with the extraction in a session of its own, as lvs
showed before. What is left are 11 corner spacings (2 on M2, 9 on M3),
and the deck's two corner-spacing markers are two of them. Each pairs a
net that the stage routed (a new hold or port delay net, the moved tie
net ``spare_group35_low``, the test enable leaf that ``repair_design``
rebuffered) with a net it held as special wiring while it routed. The
router ended the stage at 0 violations: it does not judge corner spacing
against the held special wiring, and the rule check reads every net as an
ordinary routed net again.

The check after the stage (``flow/route_check.tcl``)
-----------------------------------------------------

``make flow-eco-check`` runs after ``make flow-eco`` and before the final
steps: ``5_4_eco.odb`` to ``5_5_route_check.odb``, which becomes
``5_route.odb``; it reruns on a checksum of its scripts as the stage does.

- The nets that the stage routed are those whose DEF text (pins and wires)
  differs from the router's result, or that are new: 69 on R3s2.
- The router's checker (``drt::check_drc``) runs over the die in strips
  30 um wide that overlap by 1 um, each strip in an OpenROAD session of its
  own on a written copy of the database. Over the whole die at once it
  passed 31 GB at 8 threads and was killed; a strip took 32 s and 5.8 GB;
  four strips one after another in one session had grown to 17.3 GB at 4
  threads. In the session that has just routed, the checker found no
  marker at all in the second round on R3s2 (it still saw the held nets
  as special wiring), so it never runs there.
- A marker that names a net the stage routed sends every net it names to
  be routed again, the held neighbour too, which then is an ordinary net
  to the router; every other net is held as in the stage. Markers between
  two nets that the stage never routed are counted and left alone: they
  are the router's own result, which on R3 passed sign-off's rule check.
- After a round only the strips that the rerouted nets' pins (5 um
  around) reach are checked again; at most five rounds.

On R3s2 (a copy, at 8 threads) its first check found 977 markers over the
die, 11 of them on nets the stage routed, which are exactly the 11 of
sign-off's routing group::

   route_check: the post-route stage routed 69 nets
   route_check: round 0 Corner Spacing on M2 (4.6670, 55.7820) - (4.6700, 55.8000): net8358 net10306
   ...
   route_check: round 0 Corner Spacing on M3 (180.4500, 70.2590) - (180.4680, 70.2620): u_output/_271_ port_delay_0_410302
   route_check: round 0, 977 markers, 11 on nets the stage routed
   route_check: round 0, 20 nets to route again
   eco_route: 69020 nets held, 20 to route
   [INFO DRT-0199]   Number of violations = 0.

One of the 20 is a clock leaf net
(``clknet_2_1__leaf_u_bitplane/u_count/g_plane[1].u_plane/gated_clk_copy10``),
so its sinks' arrival can move with its new wire; sign-off's slack and
clocks groups judge that. In run F3b (``full_pass3b.rst``), on the same
stage result, the rounds went 11, 6, 2 and 0 markers on the nets the stage
routed, in 44.7 minutes at 8 threads (then with all strips in one checker
session each round).

Not done
--------

- R3s2 went through sign-off's lvs, routing and DRC groups only; the
  stage's version with the tie cell unpadded went through the whole
  sign-off only as A1 in the third full pass, whose A0 sign-off was killed
  (``full_pass3.rst``).
- Revision A1 routes its touched nets with the same holding of every other
  net (``eco/a1_route.tcl``), and the same corner spacings arose there on
  run F3b's A0; its routing now runs the rule check after each attempt
  (``full_pass3b.rst``), but one M2 short at a new pad is left.
- ``flow/eco_route.tcl`` reads the router's marker sources as a Tcl list,
  which drops the backslashes of escaped brackets, so a bracketed net name
  there stops the stage with an error (it has not come up). The check
  after the stage reads them as words; the stage's own copy is left as it
  is, since a change to ``eco_route.tcl`` runs the stage again.
- The rerouting sequence of the check repeats five lines of the stage's
  routed hold round (``duplicates`` lists the pair); they stay apart for
  the same reason.
- core_clk's port registers stay outside review case S3's window; see the
  pending row ``port_registers``.
