# vc1_vlc: VC-1 entropy encoder

`vc1_vlc` is the SMPTE 421M (VC-1) entropy encoder of the transcoder: the
run-level coefficient VLC and the bitplane coder, in one flat block for ASAP7 at
1.125 GHz. It takes quantized blocks, macroblock flags and pre-formed header
codewords on a 128-bit AXI4-Stream from the quantizer, codes them with two VLC
lanes and the bitplane coder, and sends the header, macroblock data and status
streams to the fabric on a 64-bit AXI4-Stream in its own clock domain. It holds
11 SRAMs: two coefficient banks, eight flag-plane memories and the output FIFO.

![final layout](runs/layout_final.png)

**Status: not signed off.** The third full pass (`runs/full_pass3.rst`) built
A0 and A1 from a clean checkout to GDS, but its two sign-offs, run side by
side, were killed for memory; `make signoff` now runs them one after the
other. What they reported before that, and a second A0 sign-off of the
remaining groups on the same build (without the comparison with the RTL),
is in that record. On A0 the bench, coverage, equivalence, crossings,
slack (setup +27.3 ps, hold +1.6 ps), clocks, electrical, power, IR and the
constraint groups pass; lvs, DRC and the routing group's rule check fail; the
comparison with the RTL did not run. A1 passed slack, electrical,
equivalence and power before it was killed, and its GDS XOR below V1 is
clean.
Both failed lvs on 10 M2 wire ends that the post-route stage's own
extraction had shortened in the GDS, and A0's routing check (31,834
markers) and DRC (16,625 V1 enclosures by M2 and corner spacing) most
likely come from the same saved wires; the stage now extracts in a session of its own, and on R3's copy
(run R3s2) lvs passes; the routing check and DRC have not yet run on it. Review case S3 stays
open for core_clk: its port registers cannot reach 335 to 350 ps without
breaking sign-off's port skew limit unless the core_clk tree is rebuilt
(`doc/design_review.rst`, `doc/integration.rst`). Each miss has its row in
`signoff/pending`.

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
| core_clk setup at SS | 1.125 GHz (888.889 ps) | met: +27.3 ps on R3s (sign-off, extracted, after the post-route stage); A1 in `full_pass3`: slack 54 of 54 items pass | `post_route_eco` (R3s), `full_pass3` |
| fab_clk setup at SS | 800 MHz (1250 ps) | met (same run) | `full_pass2` |
| hold at FF | met in every mode | met on R3s: +5.2 ps (func), +1.6 ps (capture and shift), sign-off at FF | `post_route_eco` (R3s) |
| worst-case macroblock | 224 core cycles | 197 | bench `+test=workload` (`bench_rate`, `full_pass2`) |
| cells | about 50,000 (ceiling 100,000) | 66,270 synthesized, 76,215 placed in the final layout | `full_pass2` |
| die area | at most 27,811 um2 | 27,810.2 um2 (185.922 x 149.580 um) | `full_pass2` |
| starting utilization | 47% | 47.01%; 66% with the SRAMs after the tree and repair | `full_pass2` |
| SLVT share | at most 35% of cells | 23.2% of 76,068 cells in the final layout | `full_pass2` |
| insertion delay | at most 350 ps, both clocks | met on R3s and in `full_pass3`: latest sinks core_clk 334.5 ps, fab_clk 347.1 ps at SS (the post-route stage's extracted timing, with derates) | `post_route_eco` (R3s), `full_pass3` |
| port register clock arrival | just under 350 ps at SS (335 to 350 ps) | fab_clk met: 337.1 to 347.1 ps; core_clk not met: 299.7 to 332.8 ps, held within sign-off's port skew limit of the core_clk mean (review case S3 open) | `post_route_eco` (R3s), `full_pass3` |
| static IR drop | 3% per rail | VDD 0.54%, VSS 0.53% on R3 (estimate, SRAMs at their typical view); A1 in `full_pass3`: power group passes | `routing` (R3), `full_pass3` |
| spare cells | 2 to 3% of cell area, 20 um reach | 37 groups, 2.16% of cell area, 19.4 um worst | `full_pass2` |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | `full_pass2` (sign-off coverage) |
| routing, DRC, LVS | clean | not met in `full_pass3`: the router and the stage's routing end at 0 violations, but sign-off's rule check of the final database found 31,834 markers, the DRC deck 16,625 V1 enclosures by M2 and 1,345 corner spacings, and lvs 10 M2 wire ends short in the GDS, all after the post-route stage (fixed for lvs on R3s2, see *Open items*); R3 without the stage was clean in all three | `full_pass3`, `post_route_eco` (R3s2), `routing` (R3) |
| hold buffers after the tree | - | 7,536 in `full_pass2`; 2,327 with the grouped scan stitch, the small gates left to their buffers and the padding | `hold_buffers`, `clock_tree_small_gates`, `routing` (R3) |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met in `full_pass3` on A0 and on A1 (every slew, capacitance and port buffer item) | `full_pass3` |
| A1: cells added, moved, resized, removed | 0 | 0 (the stall change took 1 spare cell, the escape mode 3 flag 21) | `a1_r3` (R3s), `full_pass3` |
| A1: layers below V1 | as in A0 | GDS XOR of all 19 layers below V1 clean; sign-off's frozen check lists 33 VIA12 changes on M1 (`tool:` row) | `a1_r3` (R3s), `full_pass3` |
| `make signoff` wall time | six hours on this machine | not measured whole: in `full_pass3` the steps to routing took 2 h 26 min, the post-route stage 39 min, the final steps 6 min; the sign-offs were killed for memory when run side by side, and take about 80 min each one after the other | `full_pass3` |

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
  at 14 threads to 0 violations, and the third full pass from a clean
  checkout gave the same counts in 110 minutes (`runs/routing.rst`,
  `runs/full_pass3.rst`).
- The post-route stage (`make flow-eco`, `runs/post_route_eco.rst`) now
  moves or splits stretched spare tie nets, repairs slew with `scan_en`'s
  case analysis lifted, adds port delay cells only where sign-off's port
  skew limit allows (fab_clk), and repairs hold again on the routed result.
  On R3s sign-off's slack and clocks groups pass; electrical passed on A1
  in the third full pass.
- LVS: in the third full pass sign-off's lvs group failed on 10 M2 wire
  ends 6 nm shorter in the GDS than in the database, on nets the stage
  never touched: the stage saved wires that its own extraction had
  ordered. The stage now extracts in a session of its own; that version
  has run on R3's copy (run R3s2), where sign-off's lvs group passed all 7
  items, but not yet in a whole run.
- Review case S3 is open for core_clk: its port registers sit at 299.7 to
  332.8 ps at SS, and sign-off's port skew limit (5% of the period from
  the mean of all sinks) keeps them there unless the core_clk tree is
  rebuilt with its mean at 291 ps or more and no sink over 350 ps.
  `scripts/check_clocks.tcl` fails on it, so `make signoff` exits with an
  error even where sign-off passes. The integration notes state what it
  costs at the quantizer interface.
- No whole `make signoff` has finished: in the third full pass A0's and
  A1's sign-offs ran side by side and the kernel killed both for memory
  (each needs about 40 GB at its peak); `make signoff` runs them one after
  the other again. A0's remaining groups were run again on that build
  without the comparison with the RTL; the rule check of the routing group
  failed there (31,834 markers, pending row `vc1_vlc:routing`).
  `runs/signoff.csv` is not committed: no run has passed.
- Revision A1 is built as RTL and bench patches (`eco/`, `make a1-bench`:
  15 of 15 runs pass) and as ECO scripts on the spare cells (`make a1-eco`).
  Its routing now keeps M1: each pin of a touched net is routed to an M2
  pad at A0's VIA12 or inside the pin, and the VIA12 goes in after routing
  (`runs/a1_r3.rst`). The GDS XOR below V1 is clean on R3s and in the third
  full pass. Sign-off's frozen check counts each added or removed VIA12 as
  an M1 change; that item stands as a `tool:` row in `signoff/pending`, and
  the project's XOR (`make a1-xor`, `scripts/gds_xor.py`) is the check of
  M1 in its place.
- `make views` and `make views-check` ran on the second pass's final
  database (all 12 views read back within tolerance); the Liberty models
  carry no derates, so hold into the neighbours is to be signed off flat
  (`doc/integration.rst`).
- Mutants: sign-off catches 28 of 30 over all modules (26 needed) and 16 of
  20 in control logic; the survivors are listed in `runs/mutants.rst`.
