Detailed routing: where the violations gather, and what was tried
==================================================================

In the second full pass (``full_pass2.rst``) the router's first pass took
60 minutes at 8 threads and left 24,905 violations, and its second 88
minutes and left 3,483. Two thirds of the first pass's violations were on
M2: 7,320 end-of-line keep-out, 5,031 rechecks, 1,129 shorts and 978
end-of-line spacing. Few name a cell pin as their source. In the final
report 62 of 1,047 keep-out markers name one, all on SDFHx1 scan flops,
so these are clashes between short M2 wires, mostly the access stubs of
neighbouring pins.

Maps
----

``make picture`` draws the pictures below from the pass's global-route
database, its guides and the router's report (``PICTURE_DB``,
``PICTURE_GUIDE``, ``PICTURE_DRC``, ``PICTURE=runs/full_pass2.png``);
``scripts/unit_map.tcl`` lists the cells and ``scripts/unit_map.py`` draws
them. The first shows each cell in its unit's colour: input unit orange,
scan unit sky blue, lane 0 bluish green, lane 1 light green, packer
vermillion, bitplane unit blue, output unit purple-pink, clock buffers and
gates red, the scan enable tree violet, spare groups black, others grey,
SRAMs light grey.

.. image:: full_pass2.png

The second shows, for each 10 um bin, the global router's guide length on
M2 or M3 (whichever is higher) over the layer's track length in the bin
(white to red), the SRAM outlines, and the router's markers after its
second pass as blue squares whose area follows their count.

.. image:: full_pass2_pressure.png

``full_pass2_bins.txt`` lists the 40 hottest bins. The first rows, with the
cell area of each unit in the bin (um2)::

   markers  bin(x,y um)  cell_um2  pins  holdbufs  M2%  M3%  units (um2)
       162  (170, 10)     95.8   2041    105   68   83  u_packer 64, clock 23, other 8
        96  ( 70, 10)     58.6   1763     12   61   67  u_scan 53, clock 4, other 1
        93  ( 10, 60)     94.0   1671    114   55   65  u_input 69, clock 10, other 9, spare 5
        86  (160, 10)     96.1   1683     67   55   70  u_packer 65, clock 25, other 5
        78  (130, 40)     55.5   2208      0   80   81  lanes[0] 54, clock 1, spare 0
        75  ( 40, 60)     62.0   1202    109   45   56  u_input 45, other 8, clock 7
        69  ( 80, 40)     51.7   2076      0   78   75  lanes[1] 51, clock 1

Four kinds of hot spot stand out.

- South-east corner (160 to 180 um, 0 to 30 um): the output FIFO's tag
  registers, 128 entries of five registers, each behind its own clock gate.
  The bins are 84 to 96% full; a quarter of the area is the tree's BUFx12,
  three for each gate, and each bin holds 70 to 105 hold buffers. The tag
  registers sit 80 um south of the FIFO SRAM that they serve. The plan puts
  the packer in the east and the SRAM above the ``f_`` pins, so the tags
  were pushed to the corner by the packer's density, not drawn there.
- Between the coefficient SRAMs (10 to 50 um, 60 to 70 um): the input
  unit's header buffer and coefficient write path, 72 to 94% full with 110
  to 128 hold buffers a bin, most of them on scan inputs (``hold_buffers.rst``).
- South band (40 to 80 um, 0 to 30 um): the scan unit's block register
  select. Cells fill 50 to 75% of the bins but guides take 61 to 67% of M2
  and 64 to 75% of M3. This is the wire-bound select of the plan.
- Lane band (70 to 140 um, 40 um): the lanes' table logic, only 48 to 56%
  full but with 2,000 to 2,240 pins a bin (the block's mean is about 1,400)
  and guides on 78 to 80% of M2 and 74 to 81% of M3.

The units sit where the plan's data flow puts them (input and scan west and
south-west, lanes in the centre, packer east, bitplane logic under the plane
SRAMs), with the FIFO tags as the one exception.

Placement has no room to spread. The core is frozen at RTL freeze, and the
global placer's own utilization, with its pin-density and routability
inflation, is 63% against a target density of 0.62, which it raises to
0.6295. Its routability loop ended at a congestion figure of 1.27 against a
target of 1.01 ("could not reach target").

Attempts
--------

Run R1: the scan chains keep each clock gate's flops together
(``hold_buffers.rst``). Hold buffers after the tree fell from 7,536 to
3,485, and from 260 to 97 at global route. Global route: 0 overflow,
600.5 mm. The router's first pass::

   [INFO DRT-0199]   Number of violations = 25763.
   eolKeepOut (M2) 7350, Recheck (M2) 5114, Short (M2) 1218, EOL (M2) 976
   [INFO DRT-0267] cpu time = 07:36:37, elapsed time = 01:07:33, memory = 21905.25 (MB), peak = 23639.60 (MB)

That is no better than the second pass's 24,905 (the 7 minutes more come
from other runs on the machine). Hold buffers are not what crowds M2.

R1's second router pass had 19,163 violations at half way (40 minutes),
against 18,374 at 30% in the second full pass. It was stopped there to
free the machine for R3.

Run R2: R1's placement, with no tree below gates of at most 16 registers
(``clock_tree_small_gates.rst``). The FIFO tag bins fell from 92 to 94% to
69 to 70% of their area, since the 410 BUFx12 and 130 dummy loads of those
gates are gone. Judged at global route.

Run R3: R2's tree with one site of padding on each side of every cell in
global and detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), to leave neighbouring pins room for
their M2 access. The global placer's own congestion figure fell from 1.27
to 1.07 at a target density of 0.78; legalization moved cells 0.4 um on
average and 12 um at most.

===============================  ============  ============  ============
Run                              R1            R2            R3
===============================  ============  ============  ============
hold buffers after the tree      3,485         2,528         2,327
setup after the tree (flow)      +2.0 ps       +1.2 ps       -0.04 ps
BUFx12 in the tree               1,985         1,575         1,572
global route overflow            0             0             0
wire length                      600.5 mm      596.3 mm      625.1 mm
M2 demand                        138,741       138,574       141,925
setup at SS (flow)               +1.1 ps       +2.7 ps       +14.7 ps
hold at FF (flow)                +10.0 ps      +9.9 ps       +7.5 ps
hold buffers at global route     97            136           131
cells at global route            71,993        70,537        70,409
fullest 10 um bin                94.0%         86.7%         85.2%
global route, wall time          21 min        21 min        7 min
router, first pass               25,763        not run       23,110
router, first pass, wall time    67.6 min      -             45.4 min
router, second pass              19,163 at     -             3,085 in
                                 half way                    59.5 min
===============================  ============  ============  ============

Wall times are with other runs on the machine (R1's router shared it with
two other routing runs, R3's with less). The guides' demand per bin is no
lower in R3 (M2 at most 82%, M3 83%), so the gain has to come from pin
access. The router's pin access took 1 minute in R3 against 7 in R1, and its
first pass::

   [INFO DRT-0199]   Number of violations = 23110.
   eolKeepOut (M2) 6969, Recheck (M2) 4698, Short (M2) 1003, EOL (M2) 924
   [INFO DRT-0267] cpu time = 05:39:14, elapsed time = 00:45:24, memory = 21844.23 (MB), peak = 23208.35 (MB)

That is 10% fewer than R1, but M2 end-of-line keep-out fell only 5%
(7,350 to 6,969), so padding is not the cure for the M2 clashes either.
R3's second pass ended at 3,085 violations in 59.5 minutes, where the
second full pass's ended at 3,483 in 88 minutes: the two passes took 105
minutes against 148, at 25.8 GB peak::

   [INFO DRT-0199]   Number of violations = 3085.
   eolKeepOut (M2) 1044, Metal Spacing (M3) 383, Recheck (M2) 282, EOL (M2) 203
   [INFO DRT-0267] cpu time = 07:35:58, elapsed time = 00:59:29, memory = 23247.48 (MB), peak = 25838.07 (MB)

The padding went into the flow for that, for its better timing (+14.7 ps
at global route) and for the placer's lower congestion figure. R3's router
was in its third pass when the working session ended, so how many passes
it needs to converge is still unknown.

Stage times
-----------

``stage_times_full_pass2.txt`` and ``stage_times_r1.txt`` list each flow
step's wall time, CPU share and peak memory from the step logs
(``scripts/stage_times.py``). The second full pass took 202 minutes from
synthesis to GDS at 8 threads, 157 of them in the router bounded to two
passes, at 26.6 GB peak; every other step stays under 3 GB. R1 took
63 minutes to global route with other runs beside it. The capture and
shift hold steps of the tree stage write no time line and are not listed.
With the router's first two passes alone at 1.75 to 2.5 hours, the sign-off run
near an hour and revision A1 after them, ``make signoff`` does not end
within six hours on this machine until the router converges in far fewer
passes.

R3 routed to the end
--------------------

R3's router was started again from its global-route database, alone on
the machine at 14 threads (``FLOW_ROUTE_THREADS``, commit f929afb), with
the bound lifted and antenna repair after it. The steps up to global route
are those of commit 7e7b608. The first two passes gave the same counts as
at 8 threads, and the third cleared almost everything:

======  =================  ==========  =====================
Pass    violations after   wall time   peak memory
======  =================  ==========  =====================
0       23,110             24.5 min    25.3 GB
1       3,085              39.4 min    28.3 GB
2       2,386              26.7 min    28.3 GB
3       84                 16.2 min    28.3 GB
4       4                  3.0 min     28.3 GB
5       4                  0.7 min     28.3 GB
6       0                  6.1 min     28.3 GB
======  =================  ==========  =====================

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:59:46, elapsed time = 01:56:46, memory = 22867.80 (MB), peak = 28332.03 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

So the router converges on this placement in seven passes and just under
two hours at 14 threads, and the crowding at M2 costs time in the first
three passes only.

Sign-off on R3
--------------

The routed database went through the final steps without the post-route
stage, and one whole sign-off run at 4 groups took 80 minutes beside the
post-route stage's trials (``signoff run signoff/vc1_vlc.toml -j 4`` on a
copy of the build; the lock was not compared there)::

   SIGNOFF FAIL vc1_vlc (not signed off): 22 passed; failed: rtl, routing, drc, lvs; open: slack, electrical, record
   figures: setup_slack_ns=0.027291 hold_slack_ns=-0.020887 cell_area_um2=10435 wire_length_um=4.8184e+05 power_mw=74.237

``routing``, ``drc``, ``lvs`` and ``rtl`` failed only on their pending rows,
under which nothing failed any more ("remove the row"), so the router's
violations, the deck's markers and the shorts of the second full pass are
gone, and the comparison with the RTL passed at 4 groups (4052 s). What
stays open:

==========  ====================================================================
Check       Items
==========  ====================================================================
slack       hold -20.9 ps at FF, ``scan_in[6]`` to the scan input of FIFO tag
            register 104, 2 to 3 endpoints in each mode and corner; setup
            +27.3 ps
electrical  125 pins over the 0.32 ns slew limit: 94 on spare group 35's tie
            net (one TIELOx1 for 107 inputs spread over 30 um near the top
            edge, 0.44 ns at FF) and 32 test enables of the bitplane row gates
            of planes 0 and 3 (0.47 ns at SS); ``scan_in[0]`` and
            ``scan_in[6]`` reach a flop with no buffer
record      ``runs/signoff.csv`` not written (no ``--record`` run)
==========  ====================================================================

The hold miss and the two ports have one cause: two chains start at a
flop whose scan input is wired straight to its port, so nothing between
them can take the hold buffers or meet the port buffer rule. The
post-route stage now buffers such ports, runs ``repair_design`` on the
extracted wires and repairs hold. The tie net needs more than one tie cell
a group, which is a change of the spare cells ahead of placement, and
``repair_design`` leaves it alone (it is ``dont_touch``).

What is still open
------------------

The router's bound is lifted in the flow (it runs to its end, with
antenna repair after it), but no routed run has converged yet.
