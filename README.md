# vc1_vlc: VC-1 entropy encoder

`vc1_vlc` is the SMPTE 421M (VC-1) entropy encoder of the transcoder: the
run-level coefficient VLC and the bitplane coder, in one flat block for ASAP7 at
1.125 GHz. It takes quantized blocks, macroblock flags and pre-formed header
codewords on a 128-bit AXI4-Stream from the quantizer, codes them with two VLC
lanes and the bitplane coder, and sends the header, macroblock data and status
streams to the fabric on a 64-bit AXI4-Stream in its own clock domain. It holds
11 SRAMs: two coefficient banks, eight flag-plane memories and the output FIFO.

![final layout](runs/layout_final.png)

**Status: not signed off.** The RTL of 59ace3e mends six faults seen at
the ports (see *RTL freeze*), each with a bench test that fails on the RTL
before its mend. On that RTL the bench passes its thirteen runs (sign-off's
twelve and `wideplane`, which `make sim-own` runs outside sign-off's bench
for its length), coverage and mutants pass their bars, and A1's bench
passes its eighteen runs. No layout of that RTL has finished: the state of
its layout, runs F9 to F11, is under *Open items*. The last layout that finished
and passed sign-off is A0 of run F4, of the RTL of 5289164
(`SIGNOFF PASS vc1_vlc: 28 passed`, `runs/full_pass4.rst`,
`runs/signoff_f4.txt`); it carries all six faults, and its A1 did not pass
(`runs/signoff_f4_a1.txt`). The layout figures below are of runs F3b and
F4, of the RTL before the mends.

## RTL freeze

The RTL is frozen at commit 2be9271. The die is 185.922 x 149.580 um and the
core 181.602 x 145.260 um, which gives a starting utilization of 47.01%
(standard cells over the core area that the SRAMs and their halos leave) and
66% with the SRAMs after the clock tree and repair (`runs/full_pass2.rst`).
From here an RTL change needs a reason from a report, a review finding or a
failing test.

Three changes since, each with its reason:

- The lane table modules (`rtl/vlc_lane_*_rom.v`) are written by
  `scripts/gen_lane_roms.py` as case statements instead of a constant
  vector indexed by `17 * address` (commit 5289164, `runs/full_pass4.rst`,
  "Sign-off's RTL comparison and the lane tables"). The tables were proved
  equal by SAT. Read as written, the indexed vector is a shifter of the
  whole table, and sign-off's comparison of a netlist with the RTL took
  about 30 GB and 30 minutes in each of its two readers.
- Four faults seen at the ports, each with a bench test that fails on the
  RTL before its repair (merge commits 696e433, 3c03580, 7481f8f and
  606802b): the bitplane coder's flush exit, which repeated a plane code at
  the FIFO limit (`runs/repair_bitplane.rst`); the syntax of escape mode 3,
  the DC escape and the low DC bits at PQUANT 1 and 2, the coding set
  select and the Norm-6 tile code, brought to SMPTE 421M
  (`runs/repair_lane_syntax.rst`, `runs/repair_bitplane.rst`); streams out
  of order, which stopped the input for good (`runs/repair_broken_order.rst`);
  and the memory path's rate, which missed the 224 and 208-cycle bounds with
  long escape mode 3 runs and now has a 32-entry crossing buffer
  (`runs/repair_memory_rate.rst`). The core stays at the frozen outline, so
  the starting utilization rises (see *Targets and results*).
- Two more faults, each with a bench test that fails on the RTL before its
  repair (commit 59ace3e): the bitplane coder held its mode lengths in 14
  bits, so a Norm-6 or Diff-6 code of a plane of about 1,300 tiles or more
  wrapped and was chosen over a shorter mode (now 15 bits; bench run
  `wideplane`); and the DC code took its low bits and escape field from
  PQUANT where DQUANT is in use, where SMPTE 421M takes them from the
  macroblock's MQUANT (the MB beat now carries `mquant` in bits 104:100;
  DQUANT pictures in run `codes_a` and in every random picture with
  `dquant` 1).

## Targets and results

Each figure names its record in `runs/`. Rows that name runs F3b or F4 are of
the RTL before the repairs; the current RTL (59ace3e) has been taken through
global route into detailed routing (runs F7 to F11). Figures that pass through an SRAM are
estimates, since the SRAMs have a typical timing view only; so are power and
IR drop, for the same reason.

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk setup at SS | 1.125 GHz (888.889 ps) | met: +27.2 ps (sign-off, extracted) | `full_pass3b` (F3b, 2720cb0) |
| fab_clk setup at SS | 800 MHz (1250 ps) | met (sign-off's slack group, 54 of 54 items) | `full_pass3b` (F3b, 2720cb0) |
| hold at FF | met in every mode | met: +5.1 ps (func), +1.8 ps (shift), +1.7 ps (capture), sign-off at FF | `full_pass3b` (F3b, 2720cb0) |
| worst-case macroblock | 224 core cycles | 197; with long escape mode 3 runs at 18.6 to 18.7 bits a coefficient 193.0, and 193.8 to 198.1 over the 24 after an `f_tready` gap (bound 208) | bench `+test=workload` (`bench_rate`, `repair_memory_rate`; sign-off's bench on 606802b) |
| cells | about 50,000 (ceiling 100,000) | 71,707 synthesized at 59ace3e (F7); 70,300 core cells in F3b's final layout (no fill or taps; `check_floorplan.tcl`'s count) | `full_pass7` (F7), `full_pass3b` (F3b) |
| die area | at most 27,811 um2 | 27,810.2 um2 (185.922 x 149.580 um), the outline frozen at RTL freeze | `full_pass2`, `repair_layout_trial` (T2), `full_pass6` (F6), `full_pass7` (F7), `full_pass8` (F8), `full_pass9` (F9), `full_pass10` (F10), `full_pass11` (F11) |
| starting utilization | 47% | not met with the repaired RTL: 51.90% on the frozen outline at 59ace3e (listed in `signoff/pending`), 68% with the SRAMs at global route (F7); 47.01% at RTL freeze, 66% with the SRAMs after the tree and repair | `full_pass7` (F7), `full_pass2` |
| SLVT share | at most 35% of cells | 24.6% of 70,300 cells in the final layout | `full_pass3b` (F3b, 2720cb0) |
| insertion delay | at most 350 ps, both clocks | met: latest sinks core_clk 334.5 ps, fab_clk 346.9 ps at SS (`scripts/check_clocks.tcl`, extracted, with derates) | `full_pass3b` (F3b, 2720cb0) |
| port register clock arrival | just under 350 ps at SS (335 to 350 ps) | met with `CORE_CLOCK_RAISE=1` (the default): core_clk 339.6 to 347.8 ps, fab_clk 336.6 to 348.6 ps at SS, no sink over 348.6 ps; sign-off's core_clk port skew 33.3 of 44.4 ps; F3b's tree (`CORE_CLOCK_RAISE=0`) gave core_clk 299.7 to 332.8 ps | `full_pass4` (F4, 514fa1f, RTL 5289164) |
| static IR drop | 3% per rail | VDD 0.54%, VSS 0.53% (estimate, SRAMs at their typical view) | `full_pass3b` (F3b, 2720cb0) |
| spare cells | 2 to 3% of cell area, 20 um reach | 38 groups, 2.32% of the final cell area, 19.8 um worst | `full_pass3b` (F3b, 2720cb0) |
| line and branch coverage | 90% | 91.88% of lines, 90.51% of branches on the RTL of 59ace3e; mutants 28 of 30 (one more shown equivalent by sign-off) and 17 of 20 | sign-off's coverage and mutants at 59ace3e (`mutants`, sixth run) |
| routing, DRC, LVS | clean | met: 0 rule violations, 0 shorts and 0 opens; the deck's 258 rules pass; lvs 7 of 7 (after the post-route stage's extraction in a session of its own and the rule check after the stage) | `full_pass3b` (F3b, 2720cb0), `post_route_eco` |
| hold buffers after the tree | - | 7,536 in `full_pass2`; 2,327 with the grouped scan stitch, the small gates left to their buffers and the padding | `hold_buffers`, `clock_tree_small_gates`, `routing` (R3) |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met (electrical, 19 of 19 items) | `full_pass3b` (F3b, 2720cb0) |
| A1: routing | clean, as A0 | met on F3b's A0: 0 markers on A1's 37 nets by the router's rule check after the second attempt (the first attempt's seven corner spacings against held wiring kept out); sign-off routing 5 of 5, DRC 3 of 3, lvs 7 of 7 | `full_pass3b`, `signoff_f3b_a1.txt` (F3b A1, c95dd10) |
| A1: timing, equivalence, bench | as A0 | met: setup +27.2 ps, hold +1.7 ps; equiv 6 of 6 and rtl 6 of 6 against A1's RTL and synthesis; bench 17 of 17 (A1's three runs and every A0 run, three pairs joined), 196 cycles a worst-case macroblock; mutants 28 of 30 and 16 of 20; coverage 99.5% of lines, 98.8% of branches | `signoff_f3b_a1.txt` (F3b A1, c95dd10; sign-off at ee3d236) |
| A1: cells added, moved, resized, removed | 0 | 0 (sign-off goals 6 of 6; the stall change took 1 spare cell, the escape mode 3 flag 21) | `signoff_f3b_a1.txt`, `spare_map` (F3b A1, c95dd10) |
| A1: layers below V1 | as in A0 | GDS XOR of all 19 layers below V1 clean on F3b's A1; sign-off's frozen check lists 33 VIA12 changes on M1 as changes (`tool:` row, tried again on signoff 1.6d) | `signoff_f3b_a1.txt`, `full_pass3b` (F3b A1, c95dd10) |
| A1: sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN, 29 groups passed, frozen open (`tool:` row); A1's figures recorded in `runs/signoff.csv` | `signoff_f3b_a1.txt` (F3b A1, c95dd10; sign-off at ee3d236) |
| hand-off views | every view read back | met for A0 and A1 of run F3b (model clock-to-output 6.3 to 8.0 ps late at SS, input limits within 4.8 ps) | `views_f3b` (F3b, c95dd10) |
| `make signoff` wall time | six hours on this machine | not met, and not measured as one run: the third full pass took 2 h 26 min to routing, then in run F3b the post-route stage 45 min, the rule check after it 45 min, the final steps 6 min and A0's sign-off 1 h 17 min; A1's two routing attempts with their checks 21 and 26 min, then its final steps, sign-off, XOR and spare map 1 h 30 min: about 7 h 36 min as a sum | `full_pass3`, `full_pass3b` |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's EDA
tools (Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`/opt/orfs/flow`) and the installed `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | model tests, lock, four-state run, bench, coverage, mutants and faults through sign-off beside the flow to placement and `make sim-own`, then the early sign-off run |
| `make sim` | the bench runs in Verilator, outside sign-off: sign-off's twelve and `wideplane` |
| `make sim-own` | the bench runs outside sign-off's bench (`wideplane`, two planes of about 8,192 macroblocks, about 800,000 cycles), each to BENCH PASS; CI runs it |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make tables`, `make cases` | regenerate the ROMs and the test cases |
| `make flow-place` | synthesis to detailed placement |
| `make flow-route-first`, `make flow-route` | detailed routing in two steps, each with its own database (`flow/route_split.tcl`): the router's first `ROUTE_FIRST_PASSES` passes (7) on the global route; then the router started again in single steps on the first step's database, which routes the nets of its markers in one incremental pass and clears the markers left in passes that rip up only the nets of markers, and stops if any are left; then the fill step. A route stopped in its second step starts that step again from the first step's database. Results in a kept build folder stand across a fresh checkout where the files they were made from are unchanged in content (`scripts/flow_dates.py`); the second step runs again when its scripts' content changes |
| `make signoff` | clean checkout to GDS (with the post-route stage, `make flow-eco`, the rule check after it, `make flow-eco-check`, and the threshold-flavour step, `make flow-vt`, which acts only with `CORE_CLOCK_RAISE=1`), then sign-off at 4 groups a time and beside it the own checks (clocks, scan shift, four-state run, constraints, floorplan on the final design); then revision A1 on A0's final database (synthesized beside A0's flow; its changes and routing start beside A0's sign-off): its sign-off, the GDS XOR below V1 and the spare map, each revision's output in `build/signoff/signoff_a0.log` and `signoff_a1.log`; `SIGNOFF_FLAGS=--record` applies to both (`make signoff-a0` and `make signoff-a1` run one revision) |
| `make signoff RELEASE=1` | the same with sign-off's release bars (`--release`) for both revisions, then `make views` |
| `make views` | hand-off views of A0 and A1 in `build/orfs/views/base` and `build/orfs/views/a1`, each read back (`views-only` writes one revision's views of an existing database, `views-check` reads them back) |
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
| `eco/` | revision A1: RTL and bench patches, the changes on the spare cells and their routing |
| `eco/f4/` | A1's stall change and bench patch for the RTL of 5289164 (run F4's A0), which the current RTL no longer takes; no target uses them. They run as `eco/a1_stall.tcl` and `eco/a1_bench.patch` at commit d54e5c1 (`make a1-bench`; `make a1-eco` on F4's final database) |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Open items

- The current RTL (59ace3e) has no finished layout, and `make signoff`
  has not been run through on it. Runs F9 to F11 (`runs/full_pass9.rst` to
  `runs/full_pass11.rst`) took it from synthesis through global route on
  the frozen outline (no overflow; setup +5.0 ps at SS and hold +9.5 ps at
  FF by the flow's own figures) and into detailed routing, which the flow
  runs in two steps with a database between them (`make flow-route-first`,
  `make flow-route`). The first step's seven passes (F11, 2 h 43 min at 14
  threads) leave 14 markers on 13 nets. Two of them are the core clock
  root net `clknet_0_u_scan/g_load[0].slot_clk_copy3` against itself: it
  jogs between neighbouring M5 tracks by two VIA45 whose cuts stand 24 nm
  apart, where the platform's rule deck wants 33 nm. The second step as
  it was at a42bb08 (the markers' nets routed again with every other net
  held, then the rule check of `flow/route_check.tcl`) did not converge on
  F11: the clock net kept its jog, and the check's rounds found 16 and
  then 25 markers on the routed nets, most of them corner spacings against
  held wiring. The second step now starts the router again in single
  steps, every net its own: on F11's first step those steps, run by a
  script outside the repository, left 0 violations in 1 h 1 min (1,663
  after the incremental pass, then 57, 1 and 0). `make flow-route` with
  that step was started on F11's first step; its incremental pass gave the
  probe's 1,663, and it was stopped in the next pass when the work was
  written up, so the step as the flow runs it has not
  finished, and the route's result after the fill step and the rule
  deck's view of it are not known.

  Still to run after the route: the post-route stage and its rule check,
  the flavour step, the final steps, A0's sign-off, A1's two changes
  (`eco/a1_stall.tcl`, `eco/a1_esc3.tcl`, whose searches found their nets
  and pins on the repaired RTL's global-route database) with A1's
  sign-off, XOR and spare map, and the views. The route and the rest do
  not fit one six-hour working session on this machine. Results in a kept
  build folder stand across sessions.
- The `wideplane` bench run (two planes of about 8,192 macroblocks, about
  800,000 cycles, 47 s in Verilator) is outside sign-off's bench, whose
  runs must take under 40 s together, so sign-off's gate-level runs and
  mutants do not see it. `make sim-own` runs it at RTL, and CI runs that.
- The code tables, the escape mode 3 level size codes and the Norm-6 tile
  code follow the structure of SMPTE 421M, but their code values, run and
  level splits and the scan orders are generated by `scripts/vlc_tables.py`,
  because the standard's values are not on hand here. They are to be typed in
  from SMPTE 421M.
- Raw bitplane mode is counted and reported but never chosen, since its flags
  belong to macroblock layers that have left the block at picture end. This is
  a deviation from the mode list of the requirements.
- The block is a third over the planned 50,000 cells at two lanes (see
  `runs/synth_lanes.rst`). One lane would come nearer but cannot meet the
  locked 224-cycle goal.
- The post-route stage (`make flow-eco`, `runs/post_route_eco.rst`)
  moves or splits stretched spare tie nets, repairs slew with `scan_en`'s
  case analysis lifted, adds port delay cells only where sign-off's port
  skew limit allows (fab_clk), repairs hold again on the routed result, and
  extracts in a session of its own (saved extraction-ordered wires lost
  path-end extensions in the GDS). It routes its changed nets with every
  other net held as special wiring, and the router does not judge corner
  spacing against held wiring: `make flow-eco-check` (`flow/route_check.tcl`)
  runs the router's rule check on the result and routes such markers'
  nets again for up to twelve rounds: for a new marker the narrowest of
  the nets whose pins its spot leaves clear, every net of one that came
  back after one net was routed, each marker's spot a routing obstruction
  (keep-out) from then on, and a marker that comes back unchanged after
  all its nets were routed is left. Run F3b's check (an earlier rule,
  both nets at once) went 11, 6, 2 and then 0 markers in 45 minutes. On
  run F4 both nets at once left three corner spacings after 1 h 48 min,
  keep-outs with the narrowest net alone (2e1ce2e) left one that sign-off's
  routing and DRC groups fail, and the present rule (514fa1f) went 23, 7,
  3, 3 and 0 in 42 minutes (see below).
- Review case S3 is met for core_clk by the default tree
  (`CORE_CLOCK_RAISE=1`, `flow/config.mk`; design review row T3): the tree
  stage raises core_clk's early sinks with delay cells sized by their loads,
  the post-route stage swaps the cells ahead of the port registers on
  extracted wires, and a last step after the rule check (`make flow-vt`,
  `flow/vt_trim.tcl`) swaps threshold flavours only. On run F4
  (`runs/full_pass4.rst`) `scripts/check_clocks.tcl` passed at SS, TT and
  FF with core_clk's port registers at 339.6 to 347.8 ps and fab_clk's at
  336.6 to 348.6 ps at SS, and sign-off read core_clk's port skew as 33.3 of
  44.4 ps. The study that led to it is `runs/s3_core_tree.rst`.
- No single `make signoff` has run from a clean checkout to both
  verdicts: its steps add up to more than six hours on this machine (the
  `run_time` row of `signoff/pending`).
- Revision A1 is built as RTL and bench patches (`eco/`, `make a1-bench`:
  18 of 18 runs pass, the twelve of A1's sign-off bench, where pairs of
  A0 runs are joined so that every A0 run is among them, and the six
  parts alone) and as ECO scripts on the spare cells (`make a1-eco`).
  Its routing keeps M1: each pin of a touched net is routed to an M2 pad at
  A0's VIA12 or inside the pin, and the VIA12 goes in after routing
  (`runs/a1_r3.rst`); a pad at A0's VIA12 with no way out of its own keeps
  A0's escape to M3. After each attempt the router's rule check lists the
  markers on A1's nets, and the next attempt starts again from A0 with each
  marker's spot a routing keep-out. On run F3b's A0 the first attempt met
  seven corner spacings against held wiring and the second none
  (`runs/full_pass3b.rst`). A1's sign-off there passed 29 groups and ends
  `SIGNOFF OPEN`: the frozen check counts each added or removed VIA12 as an
  M1 change (33 items, tried again on signoff 1.6d), which stands as a
  `tool:` row in `signoff/pending` with the project's XOR (`make a1-xor`,
  `scripts/gds_xor.py`, 19 layers below V1 clean) as the check of M1 in its
  place. With the `tool:` row open, A1 cannot reach SIGNOFF
  PASS, and no release is declared.
- `make views` writes and reads back the views of both revisions. On run
  F3b's A0 and A1 every view was read back within tolerance
  (`runs/views_f3b.rst`); the Liberty models carry no derates, so hold into
  the neighbours is to be signed off flat (`doc/integration.rst`).
- Mutants: at 59ace3e sign-off catches 28 of 30 over all modules (26
  needed; mutant 4 it proves equivalent) and 17 of 20 in control logic. The
  five survivors (13, 14, 101, 107 and 108) are listed in `runs/mutants.rst`
  (fifth and sixth runs), each shown equivalent or unreachable at the ports
  by a hand-mutated copy or by reasoning; mutant 13 needs a scan shift test
  on the netlist.