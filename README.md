# vc1_vlc: VC-1 entropy encoder

`vc1_vlc` is the SMPTE 421M (VC-1) entropy encoder of the transcoder: the
run-level coefficient VLC and the bitplane coder, in one flat block for ASAP7 at
1.125 GHz. It takes quantized blocks, macroblock flags and pre-formed header
codewords on a 128-bit AXI4-Stream from the quantizer, codes them with two VLC
lanes and the bitplane coder, and sends the header, macroblock data and status
streams to the fabric on a 64-bit AXI4-Stream in its own clock domain. It holds
11 SRAMs: two coefficient banks, eight flag-plane memories and the output FIFO.

![final layout](runs/layout_final.png)

**Status: not signed off.** Run R3's layout now routes clean: its router
converged in seven passes and 117 minutes at 14 threads, and one whole
sign-off run on it passed routing, DRC, LVS and the comparison with the RTL
(`runs/routing.rst`, "R3 routed to the end" and "Sign-off on R3"). It ended
SIGNOFF FAIL only because those checks' pending rows had nothing left under
them; the open misses are a hold miss of -20.9 ps at FF from the port
`scan_in[6]`, 125 pins over the slew limit (a spare group's tie net and the
test enables of two bitplane planes' row gates) and two scan input ports
without a buffer. That database had not been through the post-route stage,
which now buffers those ports, repairs hold on the extracted wires and
routes its changes with every other net held; through it, hold is at
-4.1 ps and the port buffer rule passes, but its slew repair does not yet
reach the test enables, core_clk's port registers overshoot 350 ps, and
sign-off's port skew limit for core_clk fails (65.9 ps against 44.4),
since the rest of the tree stays near 267 ps (`runs/post_route_eco.rst`). No whole `make signoff`
has run from a clean checkout since the router converged, so
`runs/signoff.csv` is not written. Revision A1 is built as patches and
scripts (`eco/`) but not yet on a converged A0 database. Each miss has its
row in `signoff/pending`. See *Open items*.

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
| core_clk setup at SS | 1.125 GHz (888.889 ps) | met: +27.3 ps on R3 (sign-off, extracted); +13.4 ps after the post-route stage (the stage's own timing) | `routing` (R3), `post_route_eco` |
| fab_clk setup at SS | 800 MHz (1250 ps) | met (same run) | `full_pass2` |
| hold at FF | met in every mode | not met on R3 without the post-route stage: -20.9 ps, `scan_in[6]` into a FIFO tag register's scan input, 2 to 3 endpoints in each mode; after the stage -1.2 ps on three input skid registers (the stage's own extracted timing, func mode) | `routing` (R3), `post_route_eco` |
| worst-case macroblock | 224 core cycles | 197 | bench `+test=workload` (`bench_rate`, `full_pass2`) |
| cells | about 50,000 (ceiling 100,000) | 66,270 synthesized, 76,215 placed in the final layout | `full_pass2` |
| die area | at most 27,811 um2 | 27,810.2 um2 (185.922 x 149.580 um) | `full_pass2` |
| starting utilization | 47% | 47.01%; 66% with the SRAMs after the tree and repair | `full_pass2` |
| SLVT share | at most 35% of cells | 23.2% of 76,068 cells in the final layout | `full_pass2` |
| insertion delay | at most 350 ps, both clocks | met on R3 before the post-route stage (latest sinks core_clk 334.5 ps, fab_clk 345.3 ps at SS, extracted); not met after it, core_clk 357.6 ps | `routing` (R3), `post_route_eco` |
| port register clock arrival | just under 350 ps at SS (335 to 350 ps) | not met on R3: core_clk 299.7 to 332.8 ps and fab_clk 308.9 to 337.4 ps before the post-route stage, core_clk 340.5 to 357.6 ps and fab_clk 337.1 to 347.1 ps after it (extracted at SS) | `routing` (R3), `post_route_eco` |
| static IR drop | 3% per rail | VDD 0.54%, VSS 0.53% on R3 (estimate, SRAMs at their typical view) | `routing` (R3) |
| spare cells | 2 to 3% of cell area, 20 um reach | 37 groups, 2.16% of cell area, 19.4 um worst | `full_pass2` |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | `full_pass2` (sign-off coverage) |
| routing, DRC, LVS | clean | clean on R3: 0 router violations after seven passes (117 min at 14 threads), 0 deck markers beyond the stock ones, 0 shorts and 0 opens of 69,082 nets | `routing` (R3) |
| hold buffers after the tree | - | 7,536 in `full_pass2`; 2,327 with the grouped scan stitch, the small gates left to their buffers and the padding | `hold_buffers`, `clock_tree_small_gates`, `routing` (R3) |
| `make signoff` wall time | six hours on this machine | not met, estimated: on R3 the steps before routing about 60 min, the router 117 min, the post-route stage about 40 min and A0's sign-off 80 min at 4 groups, with A1 and its sign-off after them | `routing` (R3) |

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
- Detailed routing converges: R3's router took seven passes and 117 minutes
  at 14 threads to 0 violations, and sign-off passed routing, DRC and LVS
  on it (`runs/routing.rst`). The first three passes take nearly all of
  that, because of short M2 wires at neighbouring pins.
- On R3 without the post-route stage, hold missed by 20.9 ps at FF where two
  scan chains start at a flop wired straight to its `scan_in` port, those
  two ports failed the port buffer rule, and 125 pins were over the slew
  limit: 94 on spare group 35's tie net (one tie cell for 107 inputs spread
  over 30 um) and 32 test enables of the bitplane row gates. The port
  registers sat at 299.7 to 337.4 ps at SS. The post-route stage (`make
  flow-eco`, `runs/post_route_eco.rst`) buffers the ports, repairs hold on
  the extracted wires, adds port delay cells and routes its changes with
  every other net held. Through it on R3, hold was at -1.2 ps (func) and
  -4.1 ps (test modes), fab_clk's port registers landed in their window and
  core_clk's reached 357.6 ps; the slew misses stayed, because every mode
  holds `scan_en` constant and its repair sees no transition there. The tie
  net needs more tie cells a group.
- Sign-off at 4 groups took 80 minutes on R3, with the comparison with the
  RTL passing in 68 minutes. The sign-off figures are not recorded
  (`runs/signoff.csv`) yet, since no whole `make signoff` from a clean
  checkout has run since the router converged, and `make signoff` with
  revision A1 is estimated above six hours.
- Revision A1 is built as RTL and bench patches (`eco/`, `make a1-bench`:
  15 of 15 runs pass) and as ECO scripts on the spare cells (`make a1-eco`).
  On R3's final database (`runs/a1_r3.rst`) the stall change took one
  spare cell and the escape mode 3 flag 21, no cell was added, moved or
  removed, and the 37 touched nets routed clean in 7 minutes with every
  other net held. The GDS XOR below V1 still finds 13 new VIA12 pads
  overhanging their M1 pin bars, and sign-off's frozen check lists 35 M1
  changes. `make signoff` now builds A1 after A0 and runs its sign-off, the
  XOR and the spare map; A1's whole sign-off has not run yet.
- `make views` and `make views-check` ran on the second pass's final
  database (all 12 views read back within tolerance); the Liberty models
  carry no derates, so hold into the neighbours is to be signed off flat
  (`doc/integration.rst`).
- Mutants: sign-off catches 28 of 30 over all modules (26 needed) and 16 of
  20 in control logic; the survivors are listed in `runs/mutants.rst`.
