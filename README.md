# vc1_vlc: VC-1 entropy encoder

`vc1_vlc` is the SMPTE 421M (VC-1) entropy encoder of the transcoder: the
run-level coefficient VLC and the bitplane coder, in one flat block for ASAP7 at
1.125 GHz. It takes quantized blocks, macroblock flags and pre-formed header
codewords on a 128-bit AXI4-Stream from the quantizer, codes them with two VLC
lanes and the bitplane coder, and sends the header, macroblock data and status
streams to the fabric on a 64-bit AXI4-Stream in its own clock domain. It holds
11 SRAMs: two coefficient banks, eight flag-plane memories and the output FIFO.

![final layout](runs/layout_final.png)

**Status: not signed off.** The last whole `make signoff` (`runs/full_pass2.rst`,
RTL at 2be9271) ended SIGNOFF FAIL, with detailed routing bounded to two
router passes. The bound is now lifted, but no routed run has converged
within a working session yet: the router's first pass leaves about 25,000
violations, two thirds of them short M2 wires at neighbouring pins
(`runs/routing.rst`). Since that pass the scan chains keep each clock
gate's flops together and the tree builder leaves gates of at most 16
registers to their own buffer, which took the hold buffers after the tree
from 7,536 to 2,528 and the FIFO tag registers' bins from 94% to 70% full
(`runs/hold_buffers.rst`, `runs/clock_tree_small_gates.rst`). Revision A1
is built as patches and scripts (`eco/`) but not yet on a final A0
database. Each failing check has its row in `signoff/pending`. See *Open
items*.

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
| hold at FF | met in every mode | -0.24 ps on one path into the FIFO SRAM, every mode; the post-route stage's edits give +5.0 ps before routing | `full_pass2`, `post_route_eco` |
| worst-case macroblock | 224 core cycles | 197 | bench `+test=workload` (`bench_rate`, `full_pass2`) |
| cells | about 50,000 (ceiling 100,000) | 66,270 synthesized, 76,215 placed in the final layout | `full_pass2` |
| die area | at most 27,811 um2 | 27,810.2 um2 (185.922 x 149.580 um) | `full_pass2` |
| starting utilization | 47% | 47.01%; 66% with the SRAMs after the tree and repair | `full_pass2` |
| SLVT share | at most 35% of cells | 23.2% of 76,068 cells in the final layout | `full_pass2` |
| insertion delay | at most 350 ps, both clocks | core_clk 277.1 to 346.2 ps, fab_clk 298.5 to 343.2 ps at SS (extracted) | `full_pass2` |
| port register clock arrival | just under 350 ps at SS (335 to 350 ps) | not met: core_clk 313.4 to 337.3 ps, fab_clk 310.0 to 343.2 ps at SS, extracted; the post-route stage that moves them is built but not yet through a routed run | `full_pass2`, `post_route_eco` |
| static IR drop | 3% per rail | VDD 0.68%, VSS 0.56% | `full_pass2` |
| spare cells | 2 to 3% of cell area, 20 um reach | 37 groups, 2.16% of cell area, 19.4 um worst | `full_pass2` |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | `full_pass2` (sign-off coverage) |
| routing, DRC, LVS | clean | 3,483 router violations after two bounded passes, 135 shorts (`full_pass2`); R3: 23,110 after the first pass and 3,085 after the second (105 minutes), not converged | `full_pass2`, `routing` (R3) |
| hold buffers after the tree | - | 7,536 in `full_pass2`; 2,327 with the grouped scan stitch, the small gates left to their buffers and the padding | `hold_buffers`, `clock_tree_small_gates`, `routing` (R3) |
| `make signoff` wall time | six hours on this machine | not met: 202 minutes to GDS with the router bounded to two passes, then 45 minutes of sign-off | `full_pass2`, `routing` |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's EDA
tools (Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`/opt/orfs/flow`) and the installed `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | model tests, lock, four-state run, bench, mutants and faults through sign-off beside the flow to placement, then the early sign-off run |
| `make sim` | the bench runs in Verilator, outside sign-off |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make tables`, `make cases` | regenerate the ROMs and the test cases |
| `make flow-place` | synthesis to detailed placement |
| `make signoff` | clean checkout to GDS (with the post-route stage, `make flow-eco`), then sign-off at 4 groups a time and beside it the own checks (clocks, scan shift, four-state run, constraints, floorplan on the final design); then revision A1 on A0's final database (synthesized beside A0's flow), its sign-off, the GDS XOR below V1 and the spare map; `SIGNOFF_FLAGS=--record` or `--release` applies to both (`make signoff-a0` and `make signoff-a1` run one revision) |
| `make views` | hand-off views of the final design in `build/orfs/views/base` (`views-only` on an existing database, `views-check` reads each view back) |
| `make picture` | unit-coloured layout picture with the routed wires (`runs/layout_final.png`); with `PICTURE_GUIDE` and `PICTURE_DRC` also the routing-pressure picture and the hottest 10 um bins |
| `make a1-rtl`, `make a1-bench` | revision A1's RTL and bench (A0's with the patches in `eco/`) and its bench runs |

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
- Detailed routing does not converge within a working session. The
  router's first pass leaves about 23,000 to 26,000 violations, two thirds of
  them short M2 wires at neighbouring pins; neither halving the hold buffers
  (R1), leaving small clock gates to their own buffers (R2) nor one site of
  placement padding (R3) changed that by more than 10%. With the padding the
  second pass ended at 3,085 and the two passes took 105 minutes against 148
  (`runs/routing.rst`).
  The routing, DRC and LVS checks fail on what is left, and `make signoff`
  does not end within six hours.
- In the second full pass the `scan_en` port drove 325 loads with no buffer
  and seven `scan_out` ports met a flop with no buffer between. The enable
  tree now takes every load of the port and the stitch gives each `scan_out`
  port a buffer; checked on a placement run, not yet through a routed pass.
- One hold path into the FIFO SRAM's write data misses by 0.24 ps at FF, and
  the port registers sit at 310 to 343 ps at SS where the quantizer and the
  fabric port expect just under 350 ps. The post-route stage (`make
  flow-eco`, `runs/post_route_eco.rst`) mends both on extracted wires; its
  edits were run on the second pass's database, its routing was not.
- Sign-off's comparison with the RTL was stopped for memory in the whole run
  at 8 jobs; alone on the same final database it passed (6 of 6, 52 minutes).
  `make signoff` now runs sign-off 4 groups at a time with the own checks
  beside it, not yet tried in a whole run. The sign-off figures are not
  recorded (`runs/signoff.csv`) yet.
- Revision A1 is built as RTL and bench patches (`eco/`, `make a1-bench`:
  15 of 15 runs pass) and as ECO scripts on the spare cells (`make a1-eco`).
  The scripts have run only on the second pass's unfinished database: the
  netlist is proven equal to the patched RTL, and no cell was added, moved
  or removed, but 15 new VIA12 pads overhang their M1 pin bars, which the
  GDS XOR below V1 and sign-off's frozen check both find. The escape mode 3
  flag takes four spare flops, not the three first planned. `make signoff`
  does not yet build A1 or run its sign-off.
- `make views` and `make views-check` ran on the second pass's final
  database (all 12 views read back within tolerance); the Liberty models
  carry no derates, so hold into the neighbours is to be signed off flat
  (`doc/integration.rst`).
- Mutants: sign-off catches 28 of 30 over all modules (26 needed) and 16 of
  20 in control logic; the survivors are listed in `runs/mutants.rst`.
