Run F7: the RTL of 59ace3e from synthesis to detailed routing
==============================================================

The first layout of the RTL with the mode lengths of 15 bits and the DC
code by the macroblock's quantizer (59ace3e), on the outline frozen at RTL
freeze, with the channel padding of ``flow/channels.tcl``.

The build
---------

A clone of main at 80b8e4d with the four RTL files of 59ace3e copied in
(``rtl/vlc_bitplane_plane.v``, ``rtl/vlc_input.v``, ``rtl/vlc_scan.v`` and
the comment in ``rtl/vlc_lane.v``), in a build folder of its own; every file
of ``rtl/``, ``constraints/`` and ``flow/`` was compared with 59ace3e and is
the same. ``make flow-grt FLOW_THREADS=8`` ran from synthesis to global
route, then ``make flow-route`` at 14 threads, with
``DETAILED_ROUTE_ARGS="-drc_report_iter_step 1 -verbose 1"`` in the
environment so that the router writes its markers after each pass (the
flow's default writes them every fifth pass; the routing itself is the
same).

==============================  =======  ==================  ========================================
Step                            Threads  Wall time           Result
==============================  =======  ==================  ========================================
synthesis (1_2_yosys)           8        2 min 45 s          71,707 cells, 9,763.9 um2 (below)
floorplan and macros            8        about 1.3 min       starting utilization 51.90%
global placement (3_3)          8        11 min 2 s
resize and detailed placement   8        2 min 20 s
tree stage (4_1_cts)            8        17 min 8 s          3,296 + 217 hold buffers, below
test mode hold (4_2)            8        about 3 min         capture 24 hold buffers, shift 2
global route (5_1_grt)          8        7 min 4 s           no overflow, below
detailed route (5_2_route)      14       see below
==============================  =======  ==================  ========================================

Synthesis and floorplan
-----------------------

The synthesized cells take 9,763.9 um2 (T2's repaired RTL: 9,772.1), so
the starting utilization on the frozen core is 51.90% (``core_size``), and
56.48% with the scan flops. The change adds the 15th bit of twelve lengths
and two compare registers in each of the eight plane units, and the DC
low-bit count through the scan unit's stages; synthesis gave a net 8 um2
less than T2's.

The tree stage
--------------

The channels of ``flow/channels.tcl`` held 6,603 cells before the tree and
7,814 after the repair, every one without padding; every legalization
placed every cell (76,258 cells in the last, 18.6 um the largest move). The
repair added 3,296 hold buffers, then 217 after the port trim. At the
estimate, core_clk's port registers lay at 360.1 to 374.2 ps, 91 of 274 in
the 357 to 365 ps window (F6: 112 of 274); the post-route stage and the
flavour step set their final arrival on extracted wires.

Global route
------------

No overflow; 743,729 um of wire; M2 58.84% and M3 57.25% of their derated
capacity. The stage's repair found 66 setup and 181 hold endpoints and
added 186 hold buffers. After it (``flow/post_grt.tcl``): setup at SS
+0.5 ps, hold at FF +9.8 ps, no setup TNS; 17,994 um2 of cells with the
SRAMs, 68% of the core.

Detailed routing
----------------

The router started at 17:10 (pin access and track assignment took a few
minutes). Pass 1 (its 0th iteration): 31,179 violations in 39 min 53 s,
peak 27.4 GB (F6: 30,782 in 47 min). By type and layer:

==============  ======  ======  ======  ======  ======  ======
Type            M1      M2      M3      M4      M5      M6, M7
==============  ======  ======  ======  ======  ======  ======
eolKeepOut      0       7,524   790     1,836   276     51
Recheck         16      5,918   3,824   1,210   272     29
Short           0       1,200   558     772     413     72
Metal spacing   204     458     1,597   918     344     63
EOL             0       1,055   208     377     48      10
==============  ======  ======  ======  ======  ======  ======

and 988 cut spacings on V3 to V6, and 148 shorts on V2 to V6.

Pass 2: 4,953 violations in 1 h 10 min 49 s, peak 30.3 GB (F6: 4,899 in
60 min); it ended 1 h 52 min after the router's start. The router was
stopped in pass 3, 14 min in (30% of it done, 4,679 violations at that
point), about 2 h 10 min after its start, to free the machine for a
check of the change's CI run; no routed database was written.

Where pass 2's markers lie
--------------------------

The router's markers after pass 2 (``5_route_drc.rpt-1.rpt``) were read by
location and by net, and drawn over the global-route database by ``make
picture`` with ``PICTURE_GUIDE`` (the global route's guides) and
``PICTURE_DRC`` (those markers): ``full_pass7.png`` (cells in their unit's
colour, no wires, since it is drawn from the global-route database),
``full_pass7_pressure.png`` (global-route demand on M2 and M3 over track
capacity, markers as squares) and ``full_pass7_bins.txt`` (the 40 hottest
10 um bins).

- The SRAM channels are not where the router works: 145 of 4,953 markers
  (2.9%) lie in the five channels of ``flow/channels.tcl``, which are 11.0%
  of the core that the SRAMs leave, and 108 more lie within 10 um below a
  channel's mouth.
- The crossing buffer is: its nets (``u_packer/u_buffer``) are on 961
  markers and its 32 entry clocks' nets on 436 more, about a quarter of all,
  and the two hottest bins, (170, 40) and (170, 30) with 280 and 171
  markers, hold it. Along the core's right edge, x 150 to 180 um, y 20 to
  90 um, the packer's bins carry 74 to 88 um2 of cells in 100 um2, against
  49 to 60 in the lanes' and the scan unit's bins (hold buffers included). This is the buffer of 32
  entries that the memory path's rate repair brought (928 um2, 355 um2
  with 8 entries), placed as one dense block beside the output unit.
- The lanes' and the scan unit's bins are the next: fewer cells, but M2
  and M3 demand at 71 to 86% of capacity at global route, from the code
  tables' wide fan-in.
- Other nets on markers: supply 855, the scan enable tree 663, the bitplane
  counter 467, the two lanes' code tables 353 and 331, the FIFO 248.

F4 (RTL before the repairs, 8 crossing buffer entries) routed in five passes
and 1 h 57 min; F6 and F7 carry the 32-entry buffer, and F6's router had
not finished after about 5 h. Not tried: spreading the crossing buffer at placement (padding on its
cells or a lower density over its region; the flow's global placement
takes one padding for every cell), judged at global route by the same
bins. That is the next change for this layout.
