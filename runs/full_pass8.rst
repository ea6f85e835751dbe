Run F8: run F7's floorplan with room around the crossing buffer at placement
=============================================================================

The RTL of 59ace3e on the frozen outline, as run F7, with one change of the
flow (56b331c): ``flow/gp_inflate.tcl`` puts a dummy INVx8 on the output
net of each flop of the crossing buffer (``u_packer/u_buffer``, 2,208
flops) and of the packer FIFO (``u_packer/u_fifo``, 668 flops) for global
placement alone, and ``flow/post_global_place.tcl`` deletes them before
the spare cells and the scan stitch. Run F7's router markers after its
second pass lay thickest on the buffer (``full_pass7.rst``).

The build
---------

A clone of main at ef5604c with the three flow files of 56b331c copied in
(the comments of ``flow/gp_inflate.tcl`` and ``flow/config.mk`` were
written after the placement ran; the code is the same), in a build folder
that took run F7's synthesis, floorplan and placement up to the placed
ports (``3_2_place_iop.odb``) unchanged, since neither the RTL nor any
file those steps read differs. ``make flow-grt FLOW_THREADS=8`` ran from
global placement to global route, then ``make flow-route`` at 14 threads
with ``DETAILED_ROUTE_ARGS="-drc_report_iter_step 1 -verbose 1"``, as in
run F7. Two earlier starts of global placement stopped in the placer's
timing-driven repair (RSZ-3006, a net with a dont_touch load) and in the
dummies' removal (ODB-0372, a dont_touch net); the script holds and
releases the nets since then, and a session that adds and removes the
dummies on F7's ``3_2_place_iop.odb`` left the instance count as it was
and no net dont_touch. On F8's placed database the placement step's CI
checks (``make flow-check``: the floorplan check and the three modes'
constraint checks) passed, and sign-off's early run gave ``SIGNOFF
PARTIAL`` with placement, exceptions, constrained and sdc passed (lock
not applicable in the clone's folder).

==============================  =======  ===========  ========================================
Step                            Threads  Wall time    Result
==============================  =======  ===========  ========================================
global placement (3_3)          8        9 min 59 s   2,876 dummies added and removed
resize and detailed placement   8        2 min 44 s   below
tree stage (4_1_cts)            8        22 min 41 s  3,260 + 70 hold buffers
test mode hold (4_2)            8        4 min 30 s   capture 26 hold buffers, shift 2
global route (5_1_grt)          8        10 min 54 s  no overflow, below
detailed route (5_2_route)      14       see below
==============================  =======  ===========  ========================================

Placement
---------

Cell area by 10 um bin (standard cells by the centre of each cell, SRAMs,
taps and fill left out), read from each run's databases by the same
script:

=================================================  ==========  ==========
                                                   F7          F8
=================================================  ==========  ==========
after detailed placement: bins over 70 um2         34          23
after detailed placement: bins over 80 um2         4           1
densest bin with 20 um2 or more of buffer or FIFO  81.7        67.5
at global route: bins over 70 um2                  49          44
at global route: bins over 80 um2                  26          10
densest bin with 20 um2 or more of buffer or FIFO  88.4        76.1
=================================================  ==========  ==========

The legalized wire length after detailed placement was 401,492 um
(F7: 402,089). The densest bins are now the scan unit's along the core's
bottom edge (82 to 87 um2 at global route) and the input unit's at the
left edge (87.4).

The tree stage
--------------

The repair after the tree started at -185.3 ps on 246 endpoints, the
worst on the crossing buffer's entry clock gates (their enables; F7:
-110.5 ps on 114) and ended at +4.9 ps; the second round ended at +2.8 ps.
3,260 hold buffers, then 70 after the port trim (F7: 3,296 and 217).
The SRAM channels held 8,097 cells without padding after the repair
(F7: 7,814). At the estimate core_clk's port registers lay at 359.7 to
372.4 ps, 246 of 274 in the 357 to 365 ps window after the trim (F7: 91);
the trim's rounds alternated between 198 and 246, and the post-route stage
and the flavour step set the final arrival on extracted wires.

Global route
------------

No overflow; 713,858 um of wire (F7: 743,729); M2 59.55% and M3 56.72% of
their derated capacity. The stage's repair found 55 setup and 190 hold
endpoints (1 hold buffer). After it (``flow/post_grt.tcl``): setup at SS
+5.0 ps, hold at FF +9.5 ps, no setup TNS; 11,703.9 um2 of standard cells
and 17,986.2 um2 with the SRAMs, 79,866 instances with taps and spares
(F7: 11,711.7, 17,994.1 and 80,043).

Detailed routing
----------------

The router started at 23:19 (pin access and track assignment took about
two minutes).

=====  ==========  ===========  =========  ==========================
Pass   Violations  Wall time    Peak       F7
=====  ==========  ===========  =========  ==========================
1      28,475      43 min 33 s  26.5 GB    31,179 in 39 min 53 s
2      4,206       1 h 2 min    30.0 GB    4,953 in 1 h 10 min 49 s
3      3,291       48 min 15 s  30.0 GB    stopped, 4,679 at 30%
4      82          24 min 39 s  30.0 GB
5      18          8 min 8 s    30.0 GB
6      14          4 min 42 s   30.0 GB
7      14          4 min 43 s   30.0 GB
=====  ==========  ===========  =========  ==========================

Pass 2 ended 1 h 50 min after the router's start (F7: 1 h 52 min). Its
markers (``5_route_drc.rpt-1.rpt``) beside F7's, read by the same script;
a marker counts once for each group of nets it touches:

=================================  ======  ======
                                   F7      F8
=================================  ======  ======
markers                            4,953   4,206
on the crossing buffer's nets      1,144   316
on the packer FIFO's nets          248     90
on the scan unit's nets            700     934
on the supply nets                 855     732
on the scan enable tree            663     676
on the bitplane unit's nets        593     631
on lane 0's nets                   504     452
on lane 1's nets                   497     489
in x 140 to 182 um, y 0 to 100 um  1,885   737
on M2                              2,008   2,015
on M3                              1,236   1,016
on M4                              1,044   709
end-of-line keep-out               2,147   1,819
=================================  ======  ======

``full_pass8.png`` (cells in their unit's colour, drawn from the
global-route database), ``full_pass8_pressure.png`` (global-route demand
on M2 and M3 over track capacity, pass 2's markers as squares) and
``full_pass8_bins.txt`` (the 40 hottest 10 um bins) were made by ``make
picture`` with ``PICTURE_GUIDE`` and ``PICTURE_DRC``.

- The crossing buffer is no longer where the router works: its region
  holds 737 markers (F7: 1,885) and its hottest bin, (170, 20), 53 (F7's
  (170, 40): 280).
- The hottest bins are now the scan unit's along the core's bottom edge,
  x 40 to 70 um, y 0 to 20 um: 110 to 118 markers in each of (60, 0),
  (60, 10) and (60, 20), at 51 to 58 um2 of cells but 1,650 to 2,090 pins
  and M2 and M3 demand of 68 to 80%; beside them (40, 10), (50, 20) and
  (70, 10) hold 84 to 87 um2 of cells.
- Next are the lanes' bins, (120, 40) and (80, 40), at 55 um2 of cells
  with M2 and M3 demand of 80 to 84%.
- The change took the count after pass 2 down by 15% and the markers off
  the buffer, but not the passes' time: pass 1 took 3.7 minutes longer and
  pass 2 8 minutes less.
- The scan unit's region grew worse: x 40 to 80 um, y 0 to 30 um held 620
  of F7's pass-2 markers, 960 of F8's and 937 of F8's 3,291 after pass 3
  (M4 315, M2 299, M3 194; end-of-line keep-out 407), the hottest bins
  (60, 0) and (60, 10) with 237 and 186. Whether the core's bottom edge
  ports or the scan unit's tables bring the M4 markers was not read.

Pass 3 ended 2 h 38 min after the router's start with 3,291 violations
(F6, on T2's placement: 3,956 after its pass 3, 2 h 45 min), and pass 7
3 h 20 min after it with 14 (F6: 5 after its pass 6, about 4 h 40 min).
The router was stopped in pass 8 (a stubborn-tiles pass) at 03:01, 3 h
42 min after its start, at the end of the working session; no routed
database was written.

Resuming a route
----------------

A test on the flow's ``gcd`` design for ASAP7 (its own global route, one
thread) asked whether the router can be stopped after some passes and
taken on later: ``detailed_route -droute_end_iter 1`` stopped after two
passes with 9 violations and 763 um of wire, and the database written
then, read by a new session with the same guides, went on with its wires
kept (763 um, its first pass 14 s against 27 s from the global route) to 0
violations; the same route run through at once also ended at 0. Whether
this holds on this block was not tried. It would let the route of this
layout be split over working sessions: a route step that stops after a
set number of passes and writes its database, and one that takes that
database on.
