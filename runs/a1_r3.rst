Revision A1 on R3's final database
==================================

``make a1-eco`` ran on R3's final database (routed, without the post-route
stage), with A1's netlist from ``make a1-synth`` and the routing of
``flow/eco_route.tcl``, at 4 threads. The stall change took one AO22 of
group 13 and the escape mode 3 flag 21 cells of groups 18 and 24
(``spare_map.rst``). No cell was added, moved, resized or removed, and the
router finished clean::

   a1: 37 nets to route
   eco_route: 68981 nets held, 36 to route
   [INFO DRT-0199]   Number of violations = 0.
   a1: 238 M1 landings of A0 drawn again
   6_1_fill.odb: 431.80 s, peak 6859928 kB

The GDS XOR below V1 (``make a1-xor``, 72 s) and sign-off's frozen group
(``--only frozen,goals``) both fail on M1:

=============================  ===================================================
Check                          Result
=============================  ===================================================
XOR, 19 layers below V1        M1 (19/0): 13 differences, 0.002574 um2, new VIA12
                               pads overhanging their pin bars; every other layer
                               equal
frozen base_layers             pass, 0 changes
frozen clock_tree              pass, 0 changes
frozen pins, outline           pass, 0 changes
frozen layer/M1                35 changes, each a new VIA12 on a rerouted net or
                               a redrawn M1 landing (``net6156 (VIA12 new at
                               143.829 69.471)``)
goals                          cells added, removed, moved, resized: 0
=============================  ===================================================

The XOR's differences are real M1 shapes: a VIA12's M1 enclosure is 18 nm
wide and 22 nm tall, so a via on an 18 nm tall horizontal pin segment, or
near a bar's end, reaches beyond the pin. The fix is to land each new via
where A0 had one on that pin, or inside the pin's M1, and to fail the
script on any other landing; it is not yet in ``eco/a1_route.tcl``. The
frozen check also lists a VIA12 whose enclosure lies inside the pin, since
it counts every via on a rerouted net as a change on M1; once the XOR is
clean, those are V1 cuts, which A1 may add.

Not run on this database: A1's whole sign-off (timing, bench, decks), the
views.

A1 with M1 kept, on R3s
-----------------------

``eco/a1_route.tcl`` now routes each M1 pin of a touched net to an M2 pad
of its own, a block pin for the time of routing: at A0's VIA12 where the
pin keeps its A0 net, else at a VIA12 spot inside the pin's M1, on an M2
track, clear of other nets' M2 and V1 and with a way out along the track or
up to M3. The router then draws nothing on M1 or V1; after routing each pin
goes back on its net with its VIA12 under its pad, A0's M1 landings that the
new routing does not repeat are drawn again on the pin's net, and the
script fails on any VIA12 of a touched net whose M1 enclosure leaves its
pin or A0's M1.

``make a1-eco`` on R3s's final database (the post-route stage's run R3s,
``post_route_eco.rst``), 2 threads beside another run's router, 942 s,
6.6 GB peak. The same spare cells as above (group 13 for the stall, groups
18 and 24 for the flag)::

   a1: 37 nets to route
   eco_route: 69021 nets held, 36 to route
   a1: 412 pins routed to pads, 348 of them at A0's VIA12
   [INFO DRT-0199]   Number of violations = 0.
   a1: 33 M1 landings of A0 drawn again
   a1: 411 VIA12s on the touched nets, all inside their pins or on A0's M1

``make a1-xor`` (64 s)::

   gds_xor: 19 layers below V1 compared in 64 s, top cell vc1_vlc
   GDS XOR PASS

Sign-off ``--only frozen,goals`` on it: base_layers, clock_tree, pins and
outline pass; layer/M1 lists 33 changes, such as ``scan_chain5_487 (VIA12
new at 154.143 66.501)``, ``spare_group13_low (VIA12 gone from 182.277
13.581)`` and ``net22 (wire new at 177.561 59.443)``. Each is a VIA12 added
to or taken from a rewired net, or an A0 landing drawn again on the net that
now owns the pin; the XOR above finds no M1 shape changed. The frozen check
counts a via with M1 among its layers as a change of M1, so a revision that
changes connections from V1 up cannot pass it with M1 as the frozen layer.
This stands as a ``tool:`` row in ``signoff/pending``, and the XOR below V1
is the project's check of M1. The goals error there only because
``--only`` left out the groups that measure ``bench_mb_cycles`` and
``die_area_um2``; cells added, removed, moved and resized are 0.
