First full pass: placement to GDS and the whole sign-off
========================================================

``make signoff`` was run in a fresh clone of the repository (commit
1c0f1b2; the clone was brought to that commit before its clock tree step, and
the commits between it and the clone's first commit change nothing that the
synthesis, floorplan and placement steps read), with an empty build folder,
8 threads, from synthesis to GDS and then the sign-off run and the project's
own checks. Figures below are from that run unless a row names another.

Flow stages
-----------

==============================  ===========  ===========  ==========  =============================================
Stage                           setup SS     hold FF      overflow    cells and area
==============================  ===========  ===========  ==========  =============================================
synthesis                       -            -            -           66,525 cells, 8,856.6 um2
placement                       see below    -            -           starting utilization 47.08%
clock tree, functional repair   +5.4 ps      +9.7 ps      -           7,093 hold buffers, 117 setup endpoints fixed
capture and shift hold          -            +10.0 ps     -           capture 98 hold buffers (-51.4 ps before), shift none
global route and repair         +0.5 ps      +10.0 ps     0           599 mm, 290 hold buffers; 17,304 um2, 66%
detailed route                  n/r          n/r          -           running when this record was written
final                           n/r          n/r          -           not reached when this record was written
==============================  ===========  ===========  ==========  =============================================

Slack here is the flow's own (both corners in one session, placement or global
route parasitics); sign-off's figures are in the next section. Global route
used M2 43.6%, M3 40.5%, M4 23.4%, M5 13.4%, M6 9.4% and M7 2.9%. The flow's
clock tree step copied 136 clock gates (``gate_clone.tcl``), delayed the
core_clk port registers to 321.8 to 350.0 ps and fab_clk to at most 357.1 ps
(its own estimate, M5 wires).

Sign-off
--------

Not reached when this record was written.

Own checks
----------

Not reached when this record was written.

An earlier pass
---------------

Before this run, the same flow without the scan enable and padding changes
(commit 5c6fbbf) was taken to detailed routing in ``build/orfs`` and stopped
there in favour of this one. Its figures: after the tree and functional repair
setup -61.9 ps and hold +9.5 ps with 8,265 hold buffers; capture 38 and shift
3 hold buffers; global route 0 overflow, 607 mm, setup -80.9 ps and hold
+9.9 ps (flow's figures). The worst setup paths were ``scan_en`` into the
fab_clk flops' SE pins under the one-period crossing bound (-80 ps) and into
the copied clock gates' SE pins through one buffer with 65 loads and a 562 ps
edge (-62 ps). Padding the core tree to its latest sink had taken the latest
from 358 to 380 ps. The constraints now count ``scan_en`` against each
domain's clock, ``repair_design`` runs after the gate copies, and only fab_clk
is padded. Detailed routing of that pass had 12,512 violations at 70% of its
first iteration (24 minutes, 19.6 GB) when it was stopped.
