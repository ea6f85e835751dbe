Run F11: the route's second step after a seven-pass first step
===============================================================

The RTL of 59ace3e with the flow of a42bb08 (the route's second step with
held nets, ``full_pass10.rst``), in the main checkout's kept build folder,
which held run F10's results from synthesis to global route. F10 made them
in a clone of fda9408; no file that those stages read differs between
fda9408 and a42bb08, and ``make flow-grt`` found every stage up to date.
What ran where:

==========================  =========================  ===========================
Steps                       Commit, folder             When
==========================  =========================  ===========================
synthesis to global route   fda9408, a clone (F10)     2026-12-31, 21:03 to 21:57
first route step, 7 passes  a42bb08, main checkout     2027-01-01, 03:00 to 05:42
second route step           a42bb08, main checkout     05:46 to 06:52, stopped
router in single steps      a script outside the repo  07:15 to 08:16
second step, single steps   318662a, main checkout     08:18 to 08:48, stopped
==========================  =========================  ===========================

A1's synthesis (``make a1-synth``, 4 threads) ran beside the first step's
first pass and took 201 s.

The first route step
--------------------

``make flow-route-first`` (``ROUTE_FIRST_PASSES=7``, 14 threads) took
2 h 42 min 44 s (03:00:08 to 05:42:52) with a peak of 29.9 GB. Run F8's
seven passes on the same global route took 3 h 20 min, beside other work.
The counts after each pass were F8's: 28,475, 4,206, 3,291, 82, 18, 14 and
14 (the first pass took 32 min). The route has 556,311 um of wire and
888,495 vias.

The 14 markers left name 13 nets, 11 of them in ``u_scan``. They are eight
metal spacings (six on M3, one each on M4 and M5), one V4 cut spacing and
five shorts (three on M2, two on M3). Seven of them are between a net and
VDD or VSS.

The M5 spacing and the V4 cut spacing are one net against itself. The core
clock root net ``clknet_0_u_scan\/g_load\[0\].slot_clk_copy3`` carries the
tree's non-default rule (twice the spacing on M4 and M5). Read from
``5_2_route_first.odb`` by a script outside the repository:

- it comes up from M4 at (59.29, 23.24) um by two VIA45 48 nm apart;
- from them, two M5 wires run on neighbouring tracks, one down to
  y = 19.97 um (x = 59.292 um) and one up to y = 29.06 um (x = 59.340 um);
- the V4 cuts are 24 nm square, so they stand 24 nm apart. The platform's
  rule deck (``V4.S.1-2-3``) wants 33 nm, so this is a rule violation in
  the GDS too, not only in the router's rules;
- other nets' M5 wires and VIA45s lie one track beside each straight path
  (x = 59.388 um below the jog, 59.244 um above it). At twice the spacing,
  neither track is free for the whole length.

The second route step
---------------------

``make flow-route`` ran from 05:46, with 14 threads for the router and the
check.

The rest step:

- the 13 nets lost their wires, and 74,709 nets were held. There was no
  DRT-1231;
- the first routing (nine passes) went 193, 79, 85, 46, 37, 37, 4, 4 and 2
  violations;
- rounds 1 and 2 routed the clock net above again, alone among held
  wiring. It kept its two markers (M5 spacing and V4 cut spacing near
  (59.30, 23.27) um);
- ``5_2_route_held.odb`` was written at about 06:18, 32 min after the
  start.

The rule check (``5_2_route_check``), on 13 nets routed since the first
step's database:

- round 0 checked the 7 strips and found 1,054 markers. 16 were on those
  nets: 15 corner spacings (4 on M2, 8 on M3, 3 on M4) against held wiring
  and the clock net's V4 cut spacing, now at (59.30, 23.28) um. 13 nets
  were routed again with 16 keep-outs. Their routing (nine passes and two
  rounds) ended with markers on 3 nets, the clock net among them, at
  06:49;
- round 1 checked the 2 strips that those nets reach and found 390
  markers. 25 were on the routed nets: 17 corner spacings, 6 end-of-line
  markers, an M2 short and the clock net's V4 cut spacing, moved one
  track pitch down to (59.30, 23.21) um by the keep-out. 15 nets were to
  be routed again.

The check was diverging (16 markers on the routed nets, then 25), as in
run F10, and was stopped at 06:52 in round 1. ``5_2_route.odb`` was not
written.

The router in single steps
--------------------------

Started on a routed database with its whole schedule, the router begins
from its first pass and rips up every net (the stop with DRT-1231 in run
F10). Its single-step mode (``detailed_route -single_step_dr``, then
``drt::step_dr`` for each pass and ``drt::step_end``) lets a script give
each pass's arguments itself. A script outside the repository, run through
the flow's ``run`` target at 14 threads on ``5_2_route_first.odb``:

- with no wire removed, seven passes that rip up only the nets of markers
  (ripup mode 0) did nothing, since the router starts with no markers of
  its own, and wrote the database unchanged (888,495 vias);
- with the wires of the 13 nets that the first step's markers name
  destroyed (their guides kept), one incremental pass (ripup mode 3,
  following the guides) routed them in 28 min with every other net as the
  router's own, not held, and left 1,663 violations (a first try of the
  same, from 06:57, was stopped by its own 20 min time-out at 70% of that
  pass). Then passes in ripup
  mode 0 (worker size 7, offsets -3, -4, -5 and -6, maze end iteration 8,
  costs 8, 32 and 8, decay 0.95) left 57, 1, 1 and 0. The remaining
  passes had nothing to do. The run took 1 h 0 min 36 s with a peak of
  30.6 GB; there was no DRT-1231. The router's marker report at the end
  was empty, so the clock net's V4 cut spacing is gone as well. The route
  has 556,436 um of wire and 888,891 vias (first step: 556,311 um and
  888,495).

The database of that run was not taken further: it was not written by a
committed script.

The second step now
-------------------

``flow/route_split.tcl``'s rest step is now those steps: the wires of the
first step's markers' nets go, one incremental pass, then at most 14
passes in ripup mode 0 (offsets -3, -4, -5, -6, 0, -1 and -2, twice), and
the step stops with FLW-0919 if the router's report lists any marker at
the end. It writes ``5_2_route.odb``; the rule check of
``flow/route_check.tcl`` no longer follows it, since no net is held. The
second step now also runs again when the content of its scripts changes.

``make flow-route`` with it was started at 08:18 on F11's first step. It
found the first step up to date and named the 13 nets. Its incremental
pass ended at 08:47 with 1,663 violations, the probe's count. It was
stopped in its first pass in ripup mode 0 when the work was written up,
so the step as the flow runs it has not finished. The count of markers in a report that FLW-0919 reads was tried
on the first step's report (14) and on the probe's empty one (0); the stop
itself has not been seen.

What this run shows
-------------------

- The second step with held nets does not converge on this block, even
  after a seven-pass first step. Two causes were read:

  - the router does not judge corner spacing against held wiring. Each net
    routed again in the crowded ``u_scan`` rows meets held nets corner to
    corner at new places;
  - a net whose jog comes from its neighbours cannot be mended by routing
    it again alone while those neighbours are held. The keep-out only
    moves the jog.

- The first step's own markers include a rule violation of the deck (the
  V4 cut spacing above), so the route cannot stop after seven passes.
- Started again in single steps on the first step's database, with the
  markers' nets unrouted, the router cleared every marker in four passes
  without DRT-1231.

What this run does not show
---------------------------

- The second step as the flow now runs it has not finished, and nothing
  after the route was run: no fill step, post-route stage, rule check,
  flavour step, final steps, sign-off, A1 or views. Whether the rule deck
  finds anything in the single-step route is not known.
- Whether single steps converge as fast on another first step is not
  known: this is one run on one database.
