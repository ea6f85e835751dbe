Run F3b: the third full pass's build, taken on from the post-route stage
=========================================================================

The build
---------

The clean clone of the third full pass (``full_pass3.rst``: synthesis to
the routed database from commit c08f195, router passes identical to R3's)
was brought forward by fast-forward pulls, and make ran again in the same
build from the post-route stage on. None of the pulls changed an input of
the steps up to routing, so make began at the post-route stage (its
checksum had changed) and nothing before it ran again. The steps:

==============================  ===========  =======  ==================  ========================================
Step                            Commit       Threads  Wall time           Result
==============================  ===========  =======  ==================  ========================================
post-route stage (flow-eco)     23f40c3      14       45 min              lines equal to R3s2's, below
rule check after the stage      863e07d      8        44.7 min            11, 6, 2, 0 markers on nets it routed
(flow-eco-check)
final steps                     863e07d      8        about 6 min         ``6_final.odb``, GDS
A0 sign-off (first)             863e07d      4 groups stopped after lvs  lvs passed: see below
A0 sign-off (second)            2720cb0      4 groups killed at 40 min   see below
A0 sign-off (third, alone)      2720cb0      4 groups 1 h 17 min 2 s      SIGNOFF PASS
==============================  ===========  =======  ==================  ========================================

So this is no single ``make signoff``: its time is the sum of the parts,
and the steps up to routing are the third full pass's (2 h 25 min 47 s).

The post-route stage
--------------------

It gave the lines of run R3s2 (``post_route_eco.rst``) to the digit, and
the first rule check below found the same 977 markers in each strip's
report, byte for byte, so its result equals R3s2's::

   eco_route: 68973 nets held, 67 to route
   eco_route: round 1, markers on 4 nets, 2 of them released
   post_route_eco: routed round 0, 0 functional and 0 test mode endpoints under 1 ps at FF
   post_route_eco: after fab_clk port registers 83, mean 343.8 ps, 337.1 to 346.9 ps at SS
   post_route_eco: after setup WNS 27.29 ps at slow, 0 endpoints under 0
   post_route_eco: after hold WNS 5.19 ps at fast, 0 endpoints under 0

The rule check after the stage
------------------------------

``flow/route_check.tcl`` (``post_route_eco.rst`` for why and how), at 8
threads, the checker in a session of its own on a written copy each round::

   route_check: the post-route stage routed 69 nets
   route_check: round 0, 977 markers, 11 on nets the stage routed
   route_check: round 0, 20 nets to route again
   eco_route: 69020 nets held, 20 to route
   [INFO DRT-0199]   Number of violations = 0.
   route_check: round 1 Corner Spacing on M3 (64.0980, 96.1790) - (64.1160, 96.1820): scan_enable_tree_0_372_out net10294
   route_check: round 1 Corner Spacing on M3 (67.7340, 95.7890) - (67.7520, 95.7890): net6932 net10294
   route_check: round 1 Corner Spacing on M3 (79.2180, 96.7600) - (79.2360, 96.7630): u_bitplane/u_count/g_plane\[3\].u_plane/u_rows/_0855_ net10294
   route_check: round 1 Corner Spacing on M3 (93.9420, 97.5790) - (93.9600, 97.5790): net7654 net10294
   route_check: round 1 Corner Spacing on M3 (96.9300, 131.3150) - (96.9480, 131.3180): u_bitplane/wr_data\[112\] u_bitplane/wr_data\[72\]
   route_check: round 1 Corner Spacing on M2 (97.5830, 136.5120) - (97.5860, 136.5300): u_bitplane/wr_data\[112\] u_bitplane/net7155
   route_check: round 1, 972 markers, 6 on nets the stage routed
   route_check: round 1, 8 nets to route again
   route_check: round 2, 545 markers, 2 on nets the stage routed
   route_check: round 2, 2 nets to route again
   route_check: round 3, 2 strips checked
   route_check: round 3, 455 markers, 0 on nets the stage routed

Each round of routing moved the corner spacings to other held neighbours
of the nets it routed, fewer each time: 11, 6, 2, 0. The nets it routed
again include the clock leaf
``clknet_2_1__leaf_u_bitplane/u_count/g_plane[1].u_plane/gated_clk_copy10``.
Of the 44.7 minutes, the checker took about 25 (seven strips of about
1.5 minutes in rounds 0 and 1, fewer after), the three routings about 15
(the router's peak 8.6 GB), and the comparison of the nets with the
router's result 2.5.

The first sign-off: lvs
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` at 863e07d::

   FAIL  lvs          7 of 8 items passed, 341 s
   fail pending/*: nothing fails under the pending row vc1_vlc:lvs: remove the row

The rows for lvs, routing and DRC (A0) and lvs (A1) were then removed
(2720cb0), since a row under which nothing fails fails the run, and the
run was stopped and started again.

The second sign-off: killed for memory
--------------------------------------

At 2720cb0, ``make signoff``'s A0 sign-off ran with a trial of A1's new
routing loop beside it, whose rule check had grown to 17.3 GB. The kernel
killed one of sign-off's own processes (17.2 GB) and its comparison with
the RTL (Yosys, 19.9 GB) 40 minutes in. What had finished::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  crossings    7 of 7 items passed, 1032 s

The own checks beside it: SCAN PASS, XCHECK PASS, check_floorplan all
checks passed (placed and final design), check_clocks FAILED (core_clk's
port registers, review case S3).

Nothing else runs beside a sign-off now.

The third sign-off: SIGNOFF PASS
--------------------------------

``make signoff-a0 SIGNOFF_FLAGS=--record`` at 2720cb0, alone on the
machine: 1 h 17 min 2 s, the largest process 20.9 GB. The group lines, the
figures and the verdict are in ``signoff_f3b.txt``; ``signoff.csv`` holds
the 14 figures it recorded::

   figures: bench_mb_cycles=197 synth_cells=66270 die_area_um2=27810 core_area_um2=26380 cell_area_um2=10438 wire_length_um=4.8196e+05 power_mw=74.25 period_ns=0.88889 setup_slack_ns=0.02718 hold_slack_ns=0.001657 timed_endpoints=78366 exceptions=11 excepted_endpoints=180 max_delays_ns=0.88889
   SIGNOFF PASS vc1_vlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Items read from its report:

======================  ==================================================================
Item                    Figure
======================  ==================================================================
setup, func, SS         +27.2 ps (``u_bitplane/u_count/state[0]`` to a header buffer clock
                        gate's enable)
hold, func, FF          +5.1 ps; shift +1.8 ps, capture +1.7 ps
                        (``u_packer/u_buffer/entries[6].entry[25]`` to ``u_output/f_tdata[33]``)
port skew, SS           core_clk 42.5 ps (at most 44.4), fab_clk 5.5 ps (at most 62.5)
clock slew, TT          46.8 ps (at most 60)
routing                 0 rule violations, 0 shorts, 0 opens of 69,120 nets
DRC                     258 rules on the deck's windows, none judged failing
lvs                     7 of 7 items
IR drop                 VDD 0.54%, VSS 0.53% (at most 3%; estimates, SRAMs at their
                        typical view)
power                   74.25 mW at SS, workload run (estimate, same reason)
coverage                99.51% of lines, 98.78% of branches
mutants                 28 of 30 caught (93.3%), control 16 of 20 (80%)
======================  ==================================================================

The own checks beside it: SCAN PASS, XCHECK PASS, check_floorplan all
checks passed on the placed and on the final design (38 spare groups,
2.32% of the cell area, 19.8 um worst reach; SLVT 24.6% of 70,300 cells),
and check_clocks FAILED on review case S3 alone::

   check_clocks: SS core_clk ports 274 registers, mean 318.9 ps, widest 19.2 ps from the mean
   check_clocks: SS fab_clk ports 337.2 to 346.9 ps
   check_clocks: FAIL core_clk port registers 299.7 to 332.8 ps at SS, outside 335 to 350 ps
   check_clocks: FAILED

So ``make signoff-a0`` ended with an error (its own checks), while
sign-off's verdict is SIGNOFF PASS.

Revision A1 on F3b's A0
-----------------------

A1's ECO with the routing check loop of commit 25e1806 (``eco/a1_flow.mk``:
route, then the router's rule check as a check only, then route again from
A0's database with the named nets added, at most three attempts, the
router bounded to 10 passes an attempt), run in a copy of the checkout on
F3b's final A0 database (``make a1-eco a1-xor a1-spares``, 4 threads),
after A0's sign-off had ended.

Attempt 1 (696 s, 7.2 GB): both changes took the same spare cells as on
R3s (stall 1, escape mode 3 21), 37 nets routed, 412 pins to pads (348 at
A0's VIA12). The router's count went 56, then 1 from its second pass to
its tenth: an M2 short between ``u_packer/u_status/net5507`` and
``u_packer/u_status/_186_``. The rule check (17 minutes: seven strips of
about 2.5 minutes at 4 threads, each loading the database) found 973
markers, 8 of them on nets A1 routed::

   route_check: round 0 Corner Spacing on M2 (155.3270, 65.3940) - (155.3300, 65.4120): scan_chain5_490 u_packer/u_header/_1357_
   route_check: round 0 Corner Spacing on M3 (153.7740, 66.2810) - (153.7920, 66.2830): u_packer/u_status/net8782 u_packer/u_status/a1_stage_tag
   route_check: round 0 Corner Spacing on M2 (153.0230, 68.6340) - (153.0260, 68.6520): scan_chain5_487 u_packer/u_status/_167_
   route_check: round 0 Corner Spacing on M3 (153.0180, 68.6390) - (153.0360, 68.6420): scan_chain5_487 u_packer/u_status/_167_
   route_check: round 0 Corner Spacing on M3 (164.5380, 56.2850) - (164.5560, 56.2850): clknet_2_1__leaf_u_packer\/u_queue\/entries\[5\].entry_clk u_packer/u_status/_492_
   route_check: round 0 Short on M2 (155.5420, 54.7200) - (155.5790, 54.7380): u_packer/u_status/net5507 u_packer/u_status/_186_
   route_check: round 0 Corner Spacing on M3 (183.1140, 12.7490) - (183.1320, 12.7490): spare_group13_low u_packer/u_fifo/net6678
   route_check: round 0 Corner Spacing on M3 (182.3580, 12.5710) - (182.3760, 12.5710): spare_group13_low u_packer/u_fifo/net6676
   route_check: round 0, 973 markers, 8 on the routed nets

So A1's routing meets the same corner spacings against held wiring as A0's
post-route stage, and the short is of another kind.

Attempt 2 (624 s), with those 13 nets routed too (a clock leaf net and
spare group 13's tie net among them; 486 pins to pads, 422 at A0's VIA12,
107 A0 M1 landings drawn again): the router again reported the one M2
short from its second pass on. Its cause, read in attempt 1's database:
``net5507``'s new pad for ``u_packer/u_status/_716_/B`` (a pin that changed
nets, so its VIA12 is new, at 155.637, 54.729 um) sits on the M2 track
44 nm east of ``_186_``'s pad at its A0 VIA12 for ``_716_/A`` (155.551 to
155.579 um), and the router left the new pad westward on M2 across
``_186_``'s pad. The rule check of attempt 2's result no longer found that
short, and one corner spacing was left on A1's nets::

   route_check: 44 nets routed since 6_final.odb
   route_check: round 0 Corner Spacing on M3 (152.9820, 66.5510) - (153.0000, 66.5540): u_packer/u_status/net5508 u_packer/u_status/a1_slot1_hold
   route_check: round 0, 966 markers, 1 on the routed nets
   a1: attempt 2, markers on the nets A1 routed name 2 nets

The third attempt was stopped at its start, to land within the session,
and attempt 2's database went on to the final steps:
``make a1-xor a1-spares A1_RUN=F3b`` (final report and GDS 338 s)::

   gds_xor: 19 layers below V1 compared in 91 s, top cell vc1_vlc
   GDS XOR PASS
   spare_map: 38 groups, runs/spare_map.rst and runs/spare_map.png (745 x 628)

So on F3b's A0, A1 keeps every layer below V1 as A0 drew it, with 44 nets
routed and 107 of A0's M1 landings drawn again, and one M3 corner spacing
and the router's reported M2 short are open. A1's sign-off has not run
on it. What is left to do: the pad choice for a pin that changes nets
must leave the router a way out that does not cross a neighbour's pad,
and the third attempt (or a rule like the post-route stage's five rounds)
has to run to the end.

A correction to the section above: ``u_packer/u_status/_716_/B`` did not
change nets. It stays on ``net5507``, which took two spare inputs, so its
pad was at its A0 VIA12 (155.637, 54.729 um) like ``_186_``'s, and
attempt 2's rule check found no short because the router had left
``_186_`` without any wiring: the saved database of attempt 2 holds only
the two M1 landings drawn again on that net. Neither the rule check, which
judges spacing only, nor ``design_is_routed``, which the redrawn landings
satisfied, saw the open.

Revision A1 on F3b's A0: pads, guides and keep-outs
---------------------------------------------------

All runs below start from F3b's final A0 database in copies of the
checkout, at 4 threads, with the A1 synthesis made for the earlier A1 run on F3b.

**The short's cause.** In A0, ``net5507`` leaves its VIA12 on ``_716_/B``
along M2 36 nm east to a VIA23: the M3 track over the VIA12 carries the
clock leaf ``clknet_2_1__leaf_u_packer/u_status/slot0_clk``, ``_186_``'s
VIA12 stands 44 nm west on the same track and ``_426_``'s 80 nm east. By
``a1_room``'s measure the pad there has no way out of its own, and the
router, given the pad at the VIA12 alone, ran M2 west across ``_186_``'s.

**Trial: every A0 escape kept.** Each pad at A0's VIA12 took A0's escape
with it (M2 along the track to the VIA23, and the VIA23, 221 of 348 pads).
The router ended its ten passes with ten markers on spare group 18's tie
net, and the rule check found 273 markers on A1's nets, most of them M3
minimum area at the escapes' VIA23 and V2 cut shorts beside them. Stopped.

**Only a pad with no way out keeps its escape** (one pad, ``_716_/B``).
Attempt 1: routing 565 s (7.1 GB), router count 0 from its second pass,
the short gone; the rule check (716 s, 17.3 GB in its strip sessions)
found the same seven corner spacings against held wiring as before.

**Nets named by the check routed again (the loop of 25e1806).** With the
11 nets of those markers added, the router reported 0 violations and left
the six nets that only the check had named without wiring; the new guard
in ``eco/a1_route.tcl`` stopped the run. Incremental global routing gives
guides only to nets whose connections changed, and taking a pin off such
a net and putting it back did not mark it either; those nets are now
globally routed again with every other net held, after the pads are made
(before them the router, loaded by its pin access, did not know the pads:
DRT-0104). With that, attempt 2 (793 s, 43 nets, router 0 after seven
passes) left 15 markers on A1's nets and attempt 3 (881 s, 57 nets, 20 of
them globally routed again, two clock leaves among them; one router
violation left after ten passes) left 20: each held neighbour routed again
met other held neighbours, so the loop spread.

**Keep-outs.** Each marker on an A1 net now becomes a routing obstruction
on its layer for the next attempt, grown by the layer's wire width, and
A1 routes only its own nets again, keeping clear of the held neighbour
there (``eco/a1_flow.mk``, ``eco/a1_route.tcl``). A first rule that left out
a keep-out within a wire width of a pad left out one of the seven
(``spare_group13_low`` against ``u_packer/u_fifo/net6678`` at 183.114,
12.749 um), and that marker was the one left after the next attempt; a
keep-out is now left out only where it covers part of a pad. Attempt 2
with the seven keep-outs::

   a1: 1 pads at A0's VIA12 with no way out keep A0's escape to M3
   a1: 412 pins routed to pads, 348 of them at A0's VIA12, 1 with A0's escape to M3
   a1: 7 keep-outs from the rule check, 0 left out beside a pad
   [INFO DRT-0199]   Number of violations = 0.
   a1: 33 M1 landings of A0 drawn again
   a1: 411 VIA12s on the touched nets, all inside their pins or on A0's M1
   route_check: round 0, 965 markers, 0 on the routed nets
   a1: attempt 2, no marker on the nets A1 routed

Routing 666 s (7.3 GB), the check 908 s (17.3 GB). Attempt 1 of this
series is the first attempt above, made by ``make a1-eco`` before the
keep-outs were written; attempt 2 was started by hand with the loop's own
command and the keep-outs read from attempt 1's check log, since attempt
1's code path (no keep-out, no named net) is the same in both versions of
the scripts. The 965 markers off A1's nets are the checker's own on A0's
routing, whose sign-off DRC passed.

**Final steps and sign-off.** ``make signoff-a1 A1_RUN=F3b`` in the same
copy (final report and GDS 430 s, then sign-off at 4 groups without
``--record``, the GDS XOR and the spare map; 1 h 29 min 54 s in all, the
largest process 20.4 GB), alone on the machine but for A1's views at two
threads (``views_f3b.rst``). The lines are in ``signoff_f3b_a1.txt``::

   PASS  routing      5 of 5 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 4199 s
   OPEN  frozen       4 of 5 items passed, 317 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vc1_vlc_a1: run once with --record, and commit it
   figures: bench_mb_cycles=196 ... setup_slack_ns=0.027173 hold_slack_ns=0.001657 ...
   SIGNOFF FAIL vc1_vlc_a1 (not signed off): 28 passed; failed: record; open: frozen; not applicable: lock, antenna, rebuilt, levels
   GDS XOR PASS

So every group that judges A1's design passed: routing, DRC and lvs
clean, setup +27.2 ps and hold +1.7 ps as A0's, equiv and structure on the
ECO'd netlist against A1's synthesis, rtl against A1's RTL, the bench at
196 cycles a worst-case macroblock, the goals (no cell added, moved,
resized or removed). Two groups keep A1 from SIGNOFF PASS:

- record: A1's figures have no row in ``signoff.csv``; the run was made
  without ``--record`` so as not to touch A0's record. A run with
  ``--record`` (about 80 minutes) was not made in this session.
- frozen: tried again on signoff 1.6d, layer M1 lists 33 changes, each a
  VIA12 added to or taken from a rewired net or an A0 landing drawn again
  on the net that now owns the pin (``net22 (wire new at 177.561
  59.443)``, ``scan_chain5_487 (VIA12 new at 154.143 66.501)``), the same
  count as on R3s's A1; the GDS XOR of all 19 layers below V1 finds no
  difference. The ``tool:`` row stays in ``signoff/pending``, so the group
  is open, and an open item keeps the verdict from PASS.

Mutants on A1's RTL and bench: 26 of 30 over all modules (at least 26
needed) and 16 of 20 in control logic, where A0's sign-off on F3b caught
28 of 30 and 16 of 20. The survivors are listed in
sign-off's report; two of them lie in the bitplane counter
(``vlc_bitplane_count.v:252``, ``col`` bit 5 stuck at 0) and its row
buffer (``vlc_bitplane_rowbuf.v:24``, an entry select stuck at 1). The
same two mutants were caught on A0 by the ``bitplane`` and ``bigplane``
runs (A0's ``mutants.csv`` of F3b), which A1's sign-off bench leaves out:
it holds at most twelve runs, and ``eco/a1_bench.patch`` gives the three
A1 runs those places, with ``bitplane``, ``bigplane`` and ``reset_fab``
run outside sign-off only. The two stand as misses of A1's sign-off bench
until its run list covers the bitplane coder again.

The spare map is unchanged (stall 1 spare cell of group 13, escape mode 3
21 of groups 18 and 24).

A1's bench with every A0 run, and A1's record
---------------------------------------------

A1's sign-off bench now holds A1's three runs and every A0 run in its
twelve: ``tests/a1_cases.py`` (in ``eco/a1_bench.patch``, commit ee3d236)
joins ``codes_a`` with ``codes_b``, ``bitplane`` with ``bigplane`` and
``fifo`` with ``reset_fab`` into one run each (``codes``, ``planes``,
``fabric``): the records of single-phase runs one after another, with no
reset between them, their control events on the same records, the sum of
their watchdogs, and the expected words from the model over the joined
beats. The joined runs carry the sums of their parts' words (21,934,
3,085 and 7,474). ``make a1-bench`` on a copy of the checkout: all twelve
and the six parts alone pass; the twelve took 31.6 s together, one after
another (``planes`` 12.9 s of it).

Sign-off of F3b's A1 again, with ``--record``, from the checkout at
ee3d236 with its A1 RTL and cases written again by ``make a1-rtl`` (the
database unchanged; 4,559 s at ``-j 4``, largest process 25.9 GB; lines
in ``signoff_f3b_a1.txt``)::

   SIGNOFF OPEN vc1_vlc_a1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

- mutants: 28 of 30 over all modules and 16 of 20 in control logic. The
  two survivors of the bitplane counter and row buffer are caught now;
  the six that are left (5, 12, 94, 102, 107, 108) are the same mutations
  as the six survivors of A0's sign-off of F3b (where the last is numbered
  109; ``mutants.rst``).
- coverage: 99.5% of lines and 98.8% of branches, as A0's.
- record: the run wrote A1's 14 figures to ``signoff.csv`` beside A0's,
  whose rows it left as they were; the next run compares with them.
- lock: passed (the run was made in the checkout, where the earlier copy
  had none to compare).
- frozen: open under its ``tool:`` row, the same 33 items. A run of the
  frozen group alone before it, on signoff 1.6d, listed the same.

With the frozen group open under its ``tool:`` row, A1's verdict is
SIGNOFF OPEN, not PASS, and release 1.0 is not signed off.
