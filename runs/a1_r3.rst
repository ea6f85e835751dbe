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
