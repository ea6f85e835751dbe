Second full pass: clean checkout to GDS and the whole sign-off run
==================================================================

``make signoff FLOW_THREADS=8 THREADS=8`` ran in a fresh clone with an empty
build folder at commit 2be9271 (state encoding kept in the bitplane code unit,
lighter routing guides on M2 and M3, merged registers listed for the
comparison with the RTL). Before detailed routing began, the clone was brought
to 6d980fd, which bounds the router to two passes and touches nothing that an
earlier stage reads. The pass reached GDS, the whole sign-off run and the own
checks. Its verdict is SIGNOFF FAIL. Every failing class is listed below with
the tool's own lines.

Flow stages
-----------

==============================  ===========  ===========  ==========  =============================================
Stage                           setup SS     hold FF      overflow    cells and area
==============================  ===========  ===========  ==========  =============================================
synthesis                       -            -            -           66,270 cells, 8,843.9 um2 (12,471 flops)
placement                       n/r          n/r          -           starting utilization 47.01%
clock tree, functional repair   +4.5 ps      +9.0 ps      -           176 gates, 136 copies; 7,536 hold buffers
capture and shift hold          -            +10.0 ps     -           capture 41 hold buffers (-48.5 ps before), shift none
global route and repair         +1.6 ps      +10.0 ps     0           596 mm, 260 hold buffers; 17,306 um2, 66%
detailed route, two passes      -            -            -           455 mm; 24,905 then 3,483 violations
sign-off, extracted             +27.6 ps     -0.2 ps      -           76,215 placed cells, 10,919.5 um2
==============================  ===========  ===========  ==========  =============================================

Slack up to global route is the flow's own (both corners in one session); the
last row is sign-off's, one mode and corner per session with extracted wires.
Global route now puts 139,310 units of demand on M2 (55% of its reduced
capacity) and moves the rest up: M3 48.8%, M4 30.7%, M5 17.5%, M6 12.0%,
M7 5.0%. In the first full pass M2 carried 226,923 units.

Detailed routing
----------------

The first router pass took 60 minutes at 8 threads (23.8 GB peak) and left
24,905 violations, against 30,689 in the first full pass; the second took
88 minutes (27.2 GB peak) and left 3,483::

   [INFO DRT-0199]   Number of violations = 3483.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     86      0     68      0      6      0      1
   EOL                  0    210      0     23      0     61      0      5      0      2      0
   Metal Spacing       57     74      0    464      0    100      0     25      0      3      0
   Recheck             15    237      0    155      0     17      0      0      0      0      0
   Short                0    122      3    110      1     72      1      9      0      0      0
   eolKeepOut           0   1143      0     97      0    283      0     27      0      6      0

The router was stopped there by the flow's bound, so this is the state that
sign-off judged. The fall from the first to the second pass (86%) says the
layout routes with more passes. Binned by 10 um, the violations gather in the
south band (y under 30 um) among the scan unit's select logic, the output
FIFO's tag registers and their clock nets and the scan enable tree, and
between the two coefficient SRAMs at the west edge (the quantizer input
logic). M2 end-of-line keep-out is a third of the total (1,143).

Sign-off
--------

``signoff run signoff/vc1_vlc.toml -j 8`` on the final database and GDS
(45 minutes)::

   SIGNOFF FAIL vc1_vlc (not signed off): 22 passed; failed: rtl, routing,
   drc, lvs, slack, electrical, record; not applicable: lock, frozen,
   antenna, rebuilt, levels

``lock`` was not applicable because the clone has no locked folder beside it.

==================  =======  ==================================================================
Group               Result   Figures and the tool's own lines
==================  =======  ==================================================================
design, size        pass     66,270 synthesized cells, 12,471 registers
bench               pass     17 of 17; mb_cycles 197
coverage            pass     99.5% of lines (1,423 of 1,430), 98.8% of branches (727 of 736)
mutants             pass     93.3% over all modules, 80.0% in control logic; survivors 5, 12,
                             94, 102, 107, 108 (the coder's ``ST_ADDRESS`` pair is now 102
                             and 108)
faults, goals       pass     1 of 1 each
gatesim             pass     24 of 24 on the final netlist
equiv               pass     6 of 6
crossings           pass     7 of 7, 894 crossings
structure,          pass     76,215 placed cells, 10,919.5 um2; die 185.922 x 149.58 um,
placement, macros            core 181.602 x 145.26 um
grid                pass     7 of 7 (the hold buffers' supply pins are now tied)
power               pass     74.7 mW at SS on the workload run (clock 10.6 mW, leakage
                             3.8 mW); an estimate, since the SRAMs' power is what their
                             Liberty and the limits state
ir                  pass     VDD 0.68% (4.29 mV), VSS 0.56% (3.53 mV), both at
                             ``sram_clock_buffer_6``; an estimate for the same reason
clocks              pass     18 of 18; mean arrival at SS core_clk 295.5 ps, fab_clk
                             299.5 ps; port skew 19.9 and 21.0 ps at SS (at most 44.4 and
                             62.5); clock slew 55.8 ps at TT (at most 60)
corners, parasitics pass     14 of 14, 3 of 3
constrained, sdc,   pass     26 of 26, 34 of 34, 3 of 3
exceptions
slack               fail     "hold/func/FF: -0.000241 ns (at least 0),
                             u_packer/u_queue/entries[3].entry[48]$_DFF_P_/QN to
                             u_packer/u_fifo/u_ram/u_ram/wd_in[48]; 1 of 26022 endpoints
                             miss", the same in shift and capture. Setup +27.6 ps at SS.
electrical          fail     "slew/func/SS: 348 pins over; worst
                             u_bitplane/g_ram[4].u_ram/_2_/A 3.546 ns (at most 0.32)", at
                             every mode and corner; "port_buffers: 7 ports meet logic with
                             no buffer or pad between: scan_out[0] ..."
routing             fail     3 of 31; "shorts: 286 shorts ..." and the router's classes above
drc                 fail     3 of 10 on 57 of 285 windows; M4.AUX.3 40, M4.S.1 16, M4.S.2 72,
                             M5.S.2 2, M6.S.2 2, V4.S.1-2-3 13, V5.S.1-2-3 1, all "stock
                             blocks have none", near the router's markers at (170, 12) and
                             (72, 15)
lvs                 fail     6 of 7; "shorts: 135 shorts: VDD to VSS to clknet_0_... and 130
                             more"; "opens: 0 of 74762 nets open"
rtl                 error    "read_verilog: yosys had not finished after 30 minutes ...;
                             read_slang: yosys exited with -9"
record              error    "runs/signoff.csv has no row for vc1_vlc: run once with
                             --record, and commit it"
levels              n/a      no hardened block
==================  =======  ==================================================================

Own checks of the final database, run by ``make signoff`` after sign-off:

- ``scripts/check_clocks.tcl`` (extracted wires, each corner in its own
  session): PASSED. At SS core_clk 277.1 to 346.2 ps (latest a bitplane
  ``word_q`` register), fab_clk 298.5 to 343.2 ps; port registers core_clk
  mean 316.1 ps, widest 21.2 ps from the mean, fab_clk mean 318.3 ps, widest
  24.9 ps. TT and FF are lower. The constraints set no clock slew limit, so
  the script reads no slew.
- ``scripts/scan_shift.sh`` on the final netlist: "SCAN PASS", 8 chains
  (seven of 1,770 flops on core_clk, one of 103 on fab_clk, inverting),
  12,493 flops in chains and in the netlist, 0 bits wrong in each.
- ``make xcheck``: "XCHECK PASS".
- ``make flow-check`` (every mode's constraints on the placed design, then
  the floorplan check): all passed; SLVT 22.5% of 64,800 cells, spares 2.42%.
- ``scripts/check_floorplan.tcl`` on the final database: all checks passed;
  starting utilization 47.01%, SLVT 23.2% of 76,068 cells, 37 spare groups at
  2.16% of 10,913.1 um2 of cells, every core point within 19.4 um of one,
  8 chains, one domain each, none ending on a synchronizer's first stage.

The classes and their causes
----------------------------

- routing, drc, lvs: the router stopped after two passes by the flow's bound.
  The 135 shorts that LVS sees and the deck's M4, M5, M6, V4 and V5 markers
  lie at the router's own markers. More passes are the first remedy; the
  layout still needs less crowding in the south band and at the quantizer
  input logic.
- electrical, slew: the ``scan_en`` port drives 325 loads directly (the clock
  gates' SE pins and the SRAM wrappers' test inverters). The functional
  constraints hold ``scan_en`` low by case analysis, so the flow's electrical
  repair passes over that net as a constant; the enable tree
  (``flow/enable_tree.tcl``) buffered only the flops' SE pins. The tree now
  takes every load of the port.
- electrical, port buffers: the last flop of seven chains drove its
  ``scan_out`` port with no buffer between; the stitch now adds one.
  A placement run with both changes (``make ci-place`` in a fresh clone):
  "enable_tree: 12680 scan enable pins under 2 + 16 + 128 + 1024 buffers",
  the port drives two tree buffers, every ``scan_out`` port a BUFx4, and the
  constraint checks of all three modes, the floorplan check and the early
  sign-off run pass. No routed pass has them yet.
- slack: one hold path misses by 0.24 ps at FF into the FIFO SRAM's write
  data, with the flow's margin of 10 ps used up by the extracted wires.
- rtl: the check was stopped by the memory it shares with the other groups at
  8 jobs (read_slang killed by the kernel, read_verilog out of time). Alone
  (``--only rtl -j 1``) on the same final database it passed: "PASS rtl 6 of
  6 items passed, 3117 s", with "compared only with scan_en = 0, test_mode =
  0". On the placed netlist of this pass it had passed in 1942 s, while the
  flow ran.
- record: ``runs/signoff.csv`` is not written yet; it needs a whole run with
  ``--record`` once the figures stop moving.

Clock tree studies
------------------

Before the routed figures were in, three tree-only variants were built from
this pass's placement and read by ``scripts/check_clocks.tcl`` with
placement wires (the platform's clock wire estimate, so every figure is
higher than routed). None moved the latest core_clk sink:

==========================================  =====================  ==================
Variant                                     core_clk at SS (ps)    fab_clk at SS (ps)
==========================================  =====================  ==================
as in the flow                              318.0 to 418.7         332.4 to 368.0
gate copies for every 16 registers          313.9 to 418.0         332.8 to 368.3
macro clustering of 16 gate clock pins      333.7 to 419.9         332.4 to 368.0
``-delay_buffer_derate 0``                  317.9 to 418.7         332.4 to 368.0
==========================================  =====================  ==================

The latest sinks are the bitplane ``word_q`` registers on the ungated
register tree, behind three of the tree builder's delay buffers (62 ps) at
that tree's root and two slow stages (54 and 42 ps against about 30). With
routed wires they stand at 346.2 ps, under the limit, so no change was made.
