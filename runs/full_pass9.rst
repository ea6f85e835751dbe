Run F9: run F8's layout from a clean build folder, routed in two steps
======================================================================

The RTL of 59ace3e on the frozen outline with the flow of run F8
(``full_pass8.rst``), from synthesis, in an empty build folder, and its
detailed route in the two steps of ``flow/route_split.tcl``: ``make
flow-route-first`` runs the router's first seven passes on the global
route and writes ``5_2_route_first.odb``; ``make flow-route`` reads that
database, runs the router again on its wires to the end and writes
``5_2_route.odb``, then the flow's fill step. The question asked of the
run: does a route taken on from the first step's database keep the first
step's work on this block, so that a route longer than a working session
can be split over two.

The build
---------

Main at 5460e70 to 43b6ddd (the flow's stages up to global route are those
of 56b331c, which F8 ran; the commits in between add the route steps and
``scripts/flow_dates.py``). ``make flow-grt FLOW_THREADS=8`` from 06:29
to 07:29, with a clone's CI run (``.ci/run``, 8 threads, 26 min 24 s,
7 of 7 passed) beside it from 06:42 to 07:08, so the placement and tree
stages' wall times below are longer than F8's.

==============================  =======  ===========  ========================================
Step                            Threads  Wall time    Result
==============================  =======  ===========  ========================================
synthesis (1_1 to 1_synth)      8        3 min 50 s   71,696 cells, 9,763.9 um2 (core_size)
floorplan (2_1 to 2_4)          8        2 min 19 s   starting utilization 51.90%
global placement (3_3)          8        13 min 14 s  2,876 dummies added and removed
resize and detailed placement   8        2 min 44 s
tree stage (4_1_cts)            8        21 min 48 s
test mode hold (4_2)            8        4 min 7 s    capture 26 hold buffers, shift 2
global route (5_1_grt)          8        10 min 7 s   no overflow, below
==============================  =======  ===========  ========================================

Global route gave F8's figures to the last digit: 713,858 um of wire,
setup at SS +5.0 ps and hold at FF +9.5 ps by ``flow/post_grt.tcl``
(hold at SS +26.2 ps, setup at FF +261.9 ps). The flow repeats at a fixed
thread count, as F8's build of F7's synthesis had shown for the stages
after synthesis.

Detailed routing, first step
----------------------------

``make flow-route-first`` at 14 threads, ``ROUTE_FIRST_PASSES=7``, from
07:46 (pin access and track assignment about 1.5 minutes):

=====  ==========  ===========  =========  ==========================
Pass   Violations  Wall time    Peak       F8
=====  ==========  ===========  =========  ==========================
1      28,475      38 min 22 s  26.5 GB    28,475 in 43 min 33 s
2      4,206       55 min 46 s  30.0 GB    4,206 in 1 h 2 min
=====  ==========  ===========  =========  ==========================

Detailed routing, second step
-----------------------------

Not run: the first step was still running when the working session ended
(in its third pass at 10:04, the last reading), and the build folder did
not survive. The second step as it stood here
(the router started on the whole of the first step's database) stops with
DRT-1231 at the start of its first pass; run F10 (``full_pass10.rst``)
shows that, and the second step as it is now.
