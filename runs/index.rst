Runs
====

Slack figures are at placement with ideal clocks, at SS for setup (5% derates,
10% on the SRAMs, uncertainty in) and at FF for hold, in the ``func`` mode.
Anything that passes through an SRAM is an estimate, because the SRAMs have a
typical view only. Hold is repaired only after the clock tree, so the hold
column shows the placed design before repair.

=================  ===================  ==========  ==========  ===========  ========  =====  ===========================
Run                Stage reached        WNS (ps)    TNS (ps)    hold (ps)    overflow  DRC    area (um2, std cells)
=================  ===================  ==========  ==========  ===========  ========  =====  ===========================
synth_lanes        synthesis, LANES     -           -           -            -         -      8,768 (L2), 7,723 (L1), 10,279 (L3)
place_run1         detailed placement   -80.2       n/r         -13.9        -         -      9,720.6
place_run2         detailed placement   +26.3       0           -14.9        -         -      9,725.4
place_run3         detailed placement   +9.0        0           -15.4        -         -      9,741.8
cts_run3           global route         -71.8       -5,253      -67.4        0         n/r    17,609 (with SRAMs)
full_pass          detailed route (1)   +0.5        0           +10.0        0         n/r    17,304 (with SRAMs)
full_pass2         sign-off (2)         +27.6       0           -0.2         0         3,483  10,919.5 (std cells)
R1                 detailed route (3)   +1.1        0           +10.0        0         n/r    10,612.6 (std cells)
R2                 global route         +2.7        0           +9.9         0         -      10,444.3 (std cells)
R3                 detailed route (4)   +14.7       0           +7.5         0         n/r    10,434.5 (std cells)
R3 routed          sign-off (5)         +27.3       0           -20.9        0         0      10,435 (std cells)
R3s                sign-off (6)         +27.3       0           +1.6         0         0      n/r
R3s2               sign-off (8)         +27.3       0           +5.2         0         0      n/r
full_pass3         sign-off (7)         +27.3       0           see (7)      0         0      10,431.2 (std cells)
F3b                sign-off (9)         +27.2       0           +1.7         0         0      10,437.7 (std cells)
F4                 sign-off (10)        +45.0       0           +3.8         0         0      10,586.4 (std cells)
F5                 rule check (11)      +16.8       0           +6.8         0         0      n/r
T1                 global route (12)    -1.3        -7.5        +9.4         0         -      8,933.9 (synthesized)
T2                 tree stage (12)      n/r         n/r         n/r          -         -      9,772.1 (synthesized)
F6                 detailed route (13)  +2.9        0           +9.7         0         1      18,001 (with SRAMs)
F7                 detailed route (14)  +0.5        0           +9.8         0         4,953  17,994 (with SRAMs)
F8                 detailed route (15)  +5.0        0           +9.5         0         14     17,986 (with SRAMs)
F9                 detailed route (16)  +5.0        0           +9.5         0         4,206  17,986 (with SRAMs)
F10                detailed route (17)  +5.0        0           +9.5         0         n/r    17,986 (with SRAMs)
F11                detailed route (18)  +5.0        0           +9.5         0         14     17,986 (with SRAMs)
=================  ===================  ==========  ==========  ===========  ========  =====  ===========================

n/r: not recorded by that run. (1) stopped in its second pass, not converged;
the slack, hold and overflow are the global route's. (2) sign-off's slack with
extracted wires (setup at SS, hold at FF); overflow is the global route's and
DRC the router's count after its two bounded passes. (3) R1 to R3 are flow
runs of this session's changes, one at a time (``routing.rst``); slack, hold
and overflow are the global route's, area the cells at global route. R1's
router was stopped in its second pass. (4) see ``routing.rst`` for how far
its router came. (5) R3's global-route database routed to the end at 14
threads, then the final steps without the post-route stage; sign-off's
slack with extracted wires (setup at SS, hold at FF), DRC the router's count
(``routing.rst``, "R3 routed to the end"). (6) R3's routed database
through the revised post-route stage, sign-off's slack, electrical and
clocks groups only (``post_route_eco.rst``). (7) the third ``make signoff``
from a clean checkout, whose sign-off runs were killed for memory and run
again in part (``full_pass3.rst``); DRC is the router's count. (8) R3s
with the stage's extraction in a session of its own, sign-off's lvs group
only; slack and hold are the stage's own extracted figures (FF, func).
(9) the third full pass's build taken on from the post-route stage, with
the rule check after it, to ``SIGNOFF PASS`` (``full_pass3b.rst``);
sign-off's slack (hold the worst mode, capture), DRC sign-off's rule
check. (10) F3b's placement with core_clk's tree raised
(``CORE_CLOCK_RAISE=1``, ``full_pass4.rst``) to ``SIGNOFF FAIL``:
with the rule check of 2e1ce2e on routing and DRC, one M2 corner spacing
that both find (DRC column); at 25f9ff3 on routing (three M3 corner
spacings, which its DRC deck did not find) and record; sign-off's slack.
At 514fa1f, with the lane tables as case statements (5289164),
``SIGNOFF PASS vc1_vlc: 28 passed`` (``signoff_f4.txt``); DRC column
sign-off's.
(11) A clean checkout with the lane tables as case statements
(``full_pass5.rst``), from synthesis through the post-route stage's rule
check; slack from the post-route stage on extracted wires (setup at SS,
hold at FF), overflow the global route's, DRC the rule check's last
round on the routed nets. Its flavour step was skipped and it was not
signed off.
(12) Trials of the repaired RTL (``repair_layout_trial.rst``): T1 with the
input and lane repairs on a core sized from its cells, slack at global
route; T2 with all four repairs on the frozen outline (51.95% starting
utilization), stopped in the tree stage by DPL-0036. Area is the
synthesized standard-cell area.
(13) The repaired RTL on T2's placement with the channel padding of
``flow/channels.tcl`` (``full_pass6.rst``); slack, hold and overflow are the
global route's (the flow's own figures), area the cells with the SRAMs at
global route; DRC is the router's count
after its eighth pass; it was stopped in its ninth.
(14) The RTL of 59ace3e (mode lengths of 15 bits, the DC code by the
macroblock's quantizer) from synthesis, with the channel padding
(``full_pass7.rst``); slack, hold and overflow are the global route's (the
flow's own figures), area the cells with the SRAMs at global route; DRC is
the router's count after its second pass; it was stopped in its third.
(15) F7's floorplan with dummy cells beside the crossing buffer's and the
packer FIFO's flops at global placement (``full_pass8.rst``); columns as
(14), but DRC is the router's count after its seventh pass; it was stopped
in its eighth.
(16) F8's layout from an empty build folder (``full_pass9.rst``); columns
as (14), DRC the router's count after the first route step's second
pass, the last read before the working session ended in its third.
(17) F9's layout again from an empty build folder (``full_pass10.rst``),
with a first route step of one pass (28,475 violations), then the route's
second step: at fda9408 it stopped with DRT-1231, and as it is now it was
run on a cut of the first step's marker report; columns as (14).
(18) F10's global route in a kept build folder (``full_pass11.rst``), with
a first route step of seven passes; columns as (14), DRC the router's
count after the first step. The second step with held nets was stopped
in its rule check's round 1, not converging; the router started again in
single steps on the first step's database left 0 violations.

Records: ``synth_lanes.rst`` (cell counts and the choice of ``LANES``),
``place.rst`` (placement runs 1 to 3, with the worst paths),
``bench_rate.rst`` (the worst-case macroblock rate after an ``f_tready`` gap),
``repair_lane_syntax.rst`` (escape mode 3, the DC escape and the coding set
select brought to the standard's syntax),
``repair_memory_rate.rst`` (the memory path's rate with long escape mode 3
runs, the 32-entry crossing buffer, the bench windows that check it, and the
port schedules tried),
``mutants.rst`` (the mutant runs), ``cts_run3.rst`` (clock tree and global
route on a copy of placement run 2), ``cts_trees.rst`` (clock tree studies on
the CI placement: cells, gate copies, SRAM clock pins), ``full_pass.rst``
(the first ``make signoff`` from a clean checkout, stopped in detailed
routing), ``full_pass2.rst`` (the second, to GDS and the whole sign-off run),
``hold_buffers.rst`` (what the hold buffers after the tree repair, and the
grouped scan stitch), ``clock_tree_small_gates.rst`` (no tree below gates
of at most 16 registers), ``routing.rst`` (where the router's violations
gather, runs R1 to R3), ``post_route_eco.rst`` (the post-route stage for
the port registers' clock arrival and the last hold misses),
``spare_map.rst`` (the spare groups and what revision A1 took from them,
on F3b), ``a1_r3.rst`` (revision A1 on R3's final database and on R3s's),
``full_pass3.rst`` (the third ``make signoff`` from a clean checkout, with
``--record``), ``full_pass3b.rst`` (its build taken on from the post-route
stage to A0's SIGNOFF PASS, and A1 on it), ``signoff_f3b.txt`` (that
sign-off's group lines and verdict), ``signoff_f3b_a1.txt`` (the same for
A1 on it), ``views_f3b.rst`` (the hand-off views of both revisions of run
F3b, read back), ``s3_core_tree.rst`` (core_clk's tree raised at the tree
stage on F3b's placement, for review case S3, with the experiment's change
in ``s3_core_tree.patch``), ``full_pass4.rst`` (that tree in the flow,
routed from F3b's placement, run F4), ``full_pass6.rst`` (the repaired RTL
from T2's placement with no padding in the SRAM channels, run F6),
``full_pass7.rst`` (the RTL of 59ace3e from synthesis to detailed routing,
run F7, with where the router's markers lie after its second pass),
``full_pass8.rst`` (F7's floorplan with room around the crossing buffer at
placement, run F8, the same reading of its markers), ``full_pass9.rst``
(F8's layout from an empty build folder, routed in two steps, run F9),
``full_pass10.rst`` (the route's second step: its stop with DRT-1231 and
the step with held nets, run F10), ``full_pass11.rst`` (the second step
after a seven-pass first step, run F11), ``repair_layout_trial.rst`` (runs T1 and T2: the repaired RTL through global
route and the tree stage, stopped by DPL-0036 on the frozen outline),
``repair_broken_order.rst`` (streams out
of order and the input's picture order), ``repair_bitplane.rst`` (the bitplane
coder's flush exit and the Norm-6 tile table, with their bench tests) and
``signoff.csv`` (figures written by sign-off's ``--record``: the
``vc1_vlc`` rows by A0 of run F4, RTL 5289164, and the ``vc1_vlc_a1`` rows
by A1 of run F3b, sign-off at ee3d236; neither is of the present RTL).
``stage_times_full_pass2.txt``, ``stage_times_r1.txt``,
``stage_times_r3.txt`` and ``stage_times_full_pass3.txt`` give each flow step's wall time and peak memory (``scripts/stage_times.py``).

``layout_final.png`` is the final layout of run F3b (A0 as signed off),
drawn by ``make picture`` (``scripts/unit_map.tcl`` and ``scripts/unit_map.py``) with each
cell in its unit's colour and the routed wires over them.
``full_pass2.png``, ``full_pass2_pressure.png`` and
``full_pass2_bins.txt`` are the same pass's global-route database drawn by
unit, its routing pressure with the router's markers, and its hottest bins
(``routing.rst``).
