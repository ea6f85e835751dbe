First full pass: placement to GDS and the whole sign-off
========================================================

``make signoff`` was started in a fresh clone of the repository with an empty
build folder, 8 threads, at commit 2ec7c9c; before its clock tree step the
clone was brought to commit 1c0f1b2, whose changes touch nothing that
synthesis, floorplan and placement read. It reached detailed routing, which
had not converged when it was stopped (see below), so the GDS, the whole
sign-off run and the own checks of the final database were not reached. The flow stages used the constraints of 1c0f1b2, in which the
functional mode times ``scan_en``; the checks below that read the constraints
used those of 5f905ef, which hold ``scan_en`` low in that mode.

Flow stages
-----------

==============================  ===========  ===========  ==========  =============================================
Stage                           setup SS     hold FF      overflow    cells and area
==============================  ===========  ===========  ==========  =============================================
synthesis                       -            -            -           66,525 cells, 8,856.6 um2
placement                       n/r          n/r          -           65,090 cells; starting utilization 47.08%
clock tree, functional repair   +5.4 ps      +9.7 ps      -           7,093 hold buffers, 117 setup endpoints
capture and shift hold          -            +10.0 ps     -           capture 98 hold buffers (-51.4 ps before), shift none
global route and repair         +0.5 ps      +10.0 ps     0           599 mm, 290 hold buffers; 17,304 um2 with SRAMs, 66%
detailed route                  n/r          n/r          -           first pass: 63 min, 30,689 violations, 24.0 GB peak
==============================  ===========  ===========  ==========  =============================================

Slack here is the flow's own (both corners in one session, placement or global
route parasitics). Global route used M2 43.6%, M3 40.5%, M4 23.4%, M5 13.4%,
M6 9.4% and M7 2.9%. The clock tree step copied 136 clock gates
(``gate_clone.tcl``), delayed the core_clk port registers to 321.8 to
350.0 ps and the rest of fab_clk to at most 357.1 ps (the flow's estimate,
M5 wires).

Detailed routing ran its first pass in 63 minutes at 8 threads and left
30,689 violations; the second pass had 23,589 at 30% after 15 minutes. The
kernel then stopped the router for want of memory (signal 9, 26.9 GB peak,
1 h 45 min into routing) while the sign-off groups below ran beside it, and
``make signoff`` ended there. The violation types are written only when the
router ends, so they were not read.

Global-route database
---------------------

Clock arrival at SS, read in one session with the SS views, the router's
wires (``global_route`` again, ``estimate_parasitics -global_routing``) and
the constraints of 5f905ef, by the flow's ``clock_balance.tcl`` procedures:

=========  ======  =====================  ========  =======  =============================
Clock      sinks   insertion (ps)         median    99%      port registers (ps)
=========  ======  =====================  ========  =======  =============================
core_clk   12,417  301.5 to 371.3         336.3     358.9    274, mean 351.2, 341.9 to 361.4
fab_clk    103     326.0 to 364.6         336.8     358.9    83, mean 337.6, 327.4 to 364.6
=========  ======  =====================  ========  =======  =============================

Both clocks are over the 350 ps limit at their latest sinks: the bitplane
``word_q`` registers (371 ps) on core_clk, and on fab_clk the crossing
pointer's register (365 ps). In the flow's own estimate, the fab_clk
balancing round that put a delay buffer ahead of a whole branch took that
clock's latest sink from 338.7 to 357.1 ps. Setup in that session was met (WNS 0, TNS 0). These
are estimates; the routed figures were not reached.

``scripts/check_floorplan.tcl`` on the global-route database: all checks
passed; 75,972 cells, 10,911.1 um2 of them; SLVT 23.6%; 38 spare groups at
2.21% of cell area, every core point within 19.7 um of one; 8 chains of
12,509 flops, one domain each, none ending on a synchronizer's first stage.

``scripts/scan_shift.sh`` on the global-route database (its netlist, with the
hold buffers on the chain links): "SCAN PASS", 8 chains, 12,509 flops in
chains and in the netlist, 0 bits wrong in each (chains 3, 6 and 7
inverting), 3,200 cycles, 15 minutes.

Sign-off groups on the global-route database (``signoff run --only``, a copy
of the configuration with files.odb on ``5_1_grt.odb`` and no GDS, 6 jobs):

======================  =======  ============================================================
Group                   Result   Figures and the tool's own lines
======================  =======  ============================================================
design, size            pass     66,525 synthesized cells, 12,483 registers
bench                   pass     17 of 17; mb_cycles 197
coverage                pass     99.5% of lines, 98.8% of branches
mutants                 pass     93.3% over all modules, 80.0% in control logic; survivors
                                 5, 12, 94, 102, 107, 109 as in ``mutants.rst``
faults                  pass     1 of 1
gatesim                 pass     24 of 24, on the netlist of the global-route database
equiv                   pass     6 of 6 ("compared only with scan_en = 0, test_mode = 0")
crossings               pass     7 of 7; 894 crossings
structure, placement,   pass     placed cells 76,121, cell area 10,917.6 um2, utilisation
macros, goals                    65.6%; die 185.922 x 149.58 um, core 181.602 x 145.26 um
rtl                     fail     "106 of 12416 registers' next states differ from the RTL:
                                 u_bitplane.u_code.code_bits[0] ... and 101 more"; "17
                                 registers of the RTL have no partner:
                                 u_bitplane.u_code.state[2] ..."; "16 registers of the final
                                 netlist have no partner: u_bitplane.u_code.state[10] ..."
grid                    fail     "580 supply pins are on no net of their kind (global_connect
                                 ties cells that were added late): hold14725/VDD ..."
power, ir, corners,     error    "extraction found no routed net": these need the routed
parasitics, slack,               database
clocks, electrical,
sdc, constrained,
exceptions
levels                  n/a      "no macro is a hardened block with a gds and no netlist"
routing, antenna, drc,  not run  no GDS and no routed database
lvs, frozen, rebuilt,
record
======================  =======  ============================================================

The classes that this pass shows, and what they call for:

- rtl: Yosys re-encoded the state register of ``vlc_bitplane_code`` (three
  bits in the RTL, twelve one-hot bits in the netlist), so sign-off cannot
  pair the state registers and the registers that depend on them. ORFS runs
  the FSM pass in its first, argument-free ``synth`` call when
  ``SYNTH_HIERARCHICAL`` is set, so ``-nofsm`` in ``SYNTH_ARGS`` would not
  reach it; keeping the encoding needs an ``fsm_encoding = "none"``
  attribute on that register or an own synthesis step. Not changed yet.
- grid: the router's timing repair adds hold buffers whose supply pins are
  tied only at the final report. ``flow/post_grt.tcl`` now ties them after
  the repair; no run has passed through it yet.
- detailed routing: not converged (above); its violation types were not
  read.
- clock insertion: over 350 ps at the latest sinks (above).
- The checks that need extracted wires (timing in every mode and corner,
  clocks, electrical, power and IR drop) and the layout decks were not run.

Early sign-off (``--early``) on the placed database with the constraints of
5f905ef: lock, placement, exceptions, constrained and sdc pass. With those
of 1c0f1b2 ('constrained' failed: "core_clk to fab_clk: no bound on the
paths to spare_group0_flop_0/SE ... and 101 more; fab_clk to core_clk: no
bound on the paths to lanes[0].u_lane/code_bits[0]$_DFF_P_/SE ... and 12591
more"), which is why the functional mode now holds ``scan_en`` low.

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
from 358 to 380 ps. The next commits timed ``scan_en`` against each
domain's clock (later replaced, see above), ran ``repair_design`` after the
gate copies and padded only fab_clk. Detailed routing of that pass had 12,512 violations at 70% of its
first iteration (24 minutes, 19.6 GB) when it was stopped.
