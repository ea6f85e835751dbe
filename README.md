# vc1_vlc: VC-1 entropy encoder

`vc1_vlc` is the SMPTE 421M (VC-1) entropy encoder of the transcoder: the
run-level coefficient VLC and the bitplane coder, in one flat block for ASAP7 at
1.125 GHz. It takes quantized blocks, macroblock flags and pre-formed header
codewords on a 128-bit AXI4-Stream from the quantizer, codes them with two VLC
lanes and the bitplane coder, and sends the header, macroblock data and status
streams to the fabric on a 64-bit AXI4-Stream in its own clock domain. It holds
11 SRAMs: two coefficient banks, eight flag-plane memories and the output FIFO.

![final layout](runs/layout_final.png)

**Status: not signed off.** `make signoff` runs from a clean checkout to GDS
and the whole sign-off run (`runs/full_pass2.rst`). Its verdict is SIGNOFF
FAIL: detailed routing is bounded to two router passes and leaves 3,483
violations, which sign-off's routing, DRC and LVS checks see; the `scan_en`
port and seven `scan_out` ports lack buffers (electrical); one hold path misses
by 0.24 ps at FF; the comparison with the RTL ran out of memory beside the
other checks (it passes alone on the same database); and the sign-off figures are not recorded yet.
Setup, clocks, crossings, power, IR drop and all functional checks pass. Each
failing check has its row in `signoff/pending`. See *Open items*.

## RTL freeze

The RTL is frozen at commit 2be9271. The die is 185.922 x 149.580 um and the
core 181.602 x 145.260 um, which gives a starting utilization of 47.01%
(standard cells over the core area that the SRAMs and their halos leave) and
66% with the SRAMs after the clock tree and repair (`runs/full_pass2.rst`).
From here an RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

Each figure names its record in `runs/`. Figures that pass through an SRAM are
estimates, since the SRAMs have a typical timing view only; so are power and
IR drop, for the same reason.

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk setup at SS | 1.125 GHz (888.889 ps) | met: +27.6 ps (sign-off, extracted) | `full_pass2` |
| fab_clk setup at SS | 800 MHz (1250 ps) | met (same run) | `full_pass2` |
| hold at FF | met in every mode | -0.24 ps on one path into the FIFO SRAM, every mode | `full_pass2` |
| worst-case macroblock | 224 core cycles | 197 | bench `+test=workload` (`bench_rate`, `full_pass2`) |
| cells | about 50,000 (ceiling 100,000) | 66,270 synthesized, 76,215 placed in the final layout | `full_pass2` |
| starting utilization | 47% | 47.01%; 66% with the SRAMs after the tree and repair | `full_pass2` |
| SLVT share | at most 35% of cells | 23.2% of 76,068 cells in the final layout | `full_pass2` |
| insertion delay | at most 350 ps, both clocks | core_clk 277.1 to 346.2 ps, fab_clk 298.5 to 343.2 ps at SS (extracted) | `full_pass2` |
| port register skew | within 30 ps of the mean | core_clk 21.2 ps, fab_clk 24.9 ps at SS | `full_pass2` |
| static IR drop | 3% per rail | VDD 0.68%, VSS 0.56% | `full_pass2` |
| spare cells | 2 to 3% of cell area, 20 um reach | 37 groups, 2.16% of cell area, 19.4 um worst | `full_pass2` |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | `full_pass2` (sign-off coverage) |
| routing, DRC, LVS | clean | 3,483 router violations, 135 shorts | `full_pass2` |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's EDA
tools (Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`/opt/orfs/flow`) and the installed `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | model tests, lock, bench through sign-off, flow to placement, early sign-off, floorplan check |
| `make sim` | the bench runs in Verilator, outside sign-off |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make tables`, `make cases` | regenerate the ROMs and the test cases |
| `make flow-place` | synthesis to detailed placement |
| `make signoff` | clean checkout to GDS, then sign-off and the own checks (clocks, scan shift, four-state run, floorplan on the placed and final design) |
| `make views` | hand-off views of the final design in `build/orfs/views` |
| `make picture` | layout picture of the final design (`runs/layout_final.png`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the bench, SRAM models, test cases and model tests |
| `model/` | the Python reference model |
| `constraints/` | SDC by clock and interface, one set for all three modes |
| `flow/` | floorplan, power grid, scan, spare cells and the flow settings |
| `scripts/` | table and case generators, checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Open items

- The code tables follow the structure of SMPTE 421M, but their code values,
  run and level splits and the scan orders are generated by
  `scripts/vlc_tables.py`, because the standard's values are not on hand here.
  They are to be typed in from SMPTE 421M.
- Raw bitplane mode is counted and reported but never chosen, since its flags
  belong to macroblock layers that have left the block at picture end. This is
  a deviation from the mode list of the requirements.
- The block is a third over the planned 50,000 cells at two lanes (see
  `runs/synth_lanes.rst`). One lane would come nearer but cannot meet the
  locked 224-cycle goal.
- Detailed routing is bounded to two router passes (`flow/config.mk`) so
  that `make signoff` ends within a working day; the second pass left 3,483
  violations (from 24,905), mostly M2 end-of-line keep-out, in the south band
  (scan select logic, FIFO tag registers) and at the quantizer input logic.
  The routing, DRC and LVS checks fail on them (`runs/full_pass2.rst`).
- In the second full pass the `scan_en` port drove 325 loads with no buffer
  (3.5 ns slew): the functional constraints hold it low, so the flow's repair
  skips it, and the enable tree buffered only the flops' SE pins. Seven
  `scan_out` ports met a flop with no buffer between. The enable tree now
  takes every load of the port and the stitch gives each `scan_out` port a
  buffer; on a placement run (`make ci-place`) the port drives two tree
  buffers and every `scan_out` port a buffer, and the floorplan, constraint
  and early sign-off checks pass. No routed pass has these changes yet.
- One hold path into the FIFO SRAM's write data misses by 0.24 ps at FF.
- Sign-off's comparison with the RTL was stopped for memory in the whole run
  at 8 jobs; alone on the same final database it passed (6 of 6, 52 minutes). The
  sign-off figures are not recorded (`runs/signoff.csv`) yet.
- Clock insertion meets 350 ps with routed wires, with 3.8 ps to spare at
  the latest core_clk sink (a bitplane `word_q` register).
- Revision A1 (a metal-only change from the spare cells) is not done.
  `make views` writes the hand-off views (GDS, abstract LEF, netlist, SPEF,
  SDC, a Liberty model a corner); it has been tried only on a clock-tree
  database with placement parasitics, not on the final database.
- Mutants: sign-off catches 28 of 30 over all modules (26 needed) and 16 of
  20 in control logic; the survivors are listed in `runs/mutants.rst`.
