Run F10: the route's second step on this block
===============================================

The RTL of 59ace3e with the flow of run F9 (``full_pass9.rst``), in a clone
of fda9408 with an empty build folder, to find why ``make flow-route`` (the
route's second step) stopped with DRT-1231, and to run the second step as
it now is on this block.

The build
---------

``make flow-route-first`` at the default threads (8 for the stages, 14 for
the router); beside the placement and tree stages ran a few pin access
probes at 3 or 4 threads and, for four minutes, another build at 6
threads. Synthesis to global route took
54 min 29 s (21:03:12 to 21:57:41); global placement 11 min 53 s, the tree
stage 18 min 55 s, global route 10 min 13 s. Global route gave F8's and
F9's figures again: 713,858 um of wire, setup at SS +5.0 ps and hold at FF
+9.5 ps (hold at SS +26.2 ps, setup at FF +261.9 ps), no overflow.

The first step was stopped as it started and run again with
``ROUTE_FIRST_PASSES=1``, so that the second step could be reached in the
working session: one pass, 28,475 violations (F8's and F9's count after their first
pass), 38 min 14 s in the router, 27.2 GB peak.

The second step as it was at fda9408
------------------------------------

``make flow-route`` started the router on the whole of
``5_2_route_first.odb``. Its pin access found an access point for every
pin (``#stdCellPinNoAp = 0``, the same figures as the first step's), track
assignment ran again on the guides, and four minutes in, at the start of
the pass that the router numbers 0, it stopped::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_scan/g_load\[0\].levels\[125\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_scan/g_load\[3\].levels\[126\]$_DFF_P_/D does not have access point

Both pins are the D pins (an M2 shape from x = 47.750 to 47.902 um) of two
SDFHx1 flops in one column at x = 47.466 um, on the nets ``rd_data[165]``
and ``rd_data[166]``. Read from ``5_2_route_first.odb`` by a script
outside the repository: the pin access gives each pin its access point at
x = 47.781 um; the first pass's wire of ``rd_data[166]`` meets the pin only
by an M2 stub from 47.853 to 47.898 um with a via up at 47.889 um, and that
of ``rd_data[165]`` has such a via at 47.889 um as well as one at the access
point. The router's own pin access on the database found nothing missing,
and a standalone ``pin_access`` on it left 0 of 284,360 signal pins without
a preferred access point. So the stop comes from wires that touch a pin
away from its access point, in a pass that the router runs as its initial
route, and not from a pin that cannot be reached. ``make signoff`` at
fda9408 runs the same step after a first step of seven passes.

That step could not have kept the first step's work in any case: the
router started on a routed database takes up its schedule from the first
pass and rips up and routes every net again (the post-route stage's record,
``post_route_eco.rst``, saw 868,098 violations at 40% of such a first pass).

The second step now
-------------------

The nets that the first step's markers name lose their wires and are
routed again from new guides, every other net held as special wiring, as
the post-route stage routes its changes (``flow/eco_route.tcl``); then the
rule check of ``flow/route_check.tcl`` runs on the result, with the first
step's database as the one before, and routes again the nets of the
markers that name a net routed since the first step (``5_2_route.odb``);
then the stock fill step.

On the one-pass database, with every marker of the first step's report
(27,410 entries; the router counted 28,475 violations), that meant 9,088
nets routed again against 74,709 held. The router's first
pass over them took 44 min and ended with 42,859 violations, more than the
first step's whole-block pass; it was stopped in its second pass. Held
routing serves a first step that has come near convergence (F8's seventh
pass left 14 markers), not one pass.

To stand for such a first step, the first step's marker report was then cut
to the 180 markers in the window x = 44 to 52 um, y = 14 to 26 um, which
holds both pins above, and ``make flow-route`` ran on that from 23:37
(14 threads for the router and the check):

- the rest step: the markers named 74 nets, which lost their wires; 74,709
  nets held; no DRT-1231. The first routing (nine passes) went 656, 139,
  77, 45, 40, 40, 9, 9 and 2 violations by 00:13; round 1 routed again the
  4 nets of those markers, 2 of them released from the held ones (56, 56,
  45, 5, 5, 2, 2 and 2, by 00:31); round 2 the same way (84, 36, 41, 9, 5,
  5, 1, 1 and 1, by 00:45), and markers were left on 2 nets
  (``u_scan/net6268``, ``u_scan/_0382_``). ``5_2_route_held.odb`` was
  written at 00:45 (68 min, 15.3 GB peak);
- the rule check (``5_2_route_check``): 78 nets routed since the first
  step's database; its round 0 checked all 7 strips and found 19,446
  markers, 36 of them on those nets: 29 corner spacings (23 on M3, 6 on
  M2), which the router does not judge against held wiring, 6 M2 shorts
  and 1 M3 end-of-line keep-out; 28 nets were routed again with 30 keep-outs
  (5 left out over a pin of such a net). Round 1 checked the 3 strips that
  those nets reach: 8,306 markers, 21 on the routed nets, 16 nets routed
  again with 47 keep-outs; round 2: 8,299 and 34, 25 nets with 75
  keep-outs. The rounds did not converge: the nets routed again ran into
  more held nets, which outside the window carry the first pass's own
  markers. The check was stopped in round 2's routing at 01:51, so that the
  work could be written up, and ``5_2_route.odb`` was not written.

What this run does not show
---------------------------

- The second step after a first step of seven passes, which ``make
  signoff`` runs, was not run here; nor was anything after the route.
- The cut marker report leaves the first step's other markers on held nets,
  which the rule check reports and leaves, as it leaves markers between two
  nets that were not routed since the database before; those held nets are
  of one pass's quality, not of a converged first step, so the check's
  rounds here say little of how it fares after seven passes.
- ``FLW-0916`` (the rest step's stop on an antenna violation) has not been
  seen to fail: the platform's cells carry no antenna values, and
  ``check_antennas`` finds none. ``FLW-0914`` (no first-step marker report)
  was seen to fail on an empty work folder.
