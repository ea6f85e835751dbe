Third full pass: make signoff from a clean checkout, with --record
=================================================================

The run
-------

A clean clone of the project at commit c08f195, beside the locked limits so
that sign-off's lock check compares them, with ``build/`` linked to an empty
folder. ``make flow-route`` ran first, from synthesis to the routed
database, while the post-route stage was being revised on run R3's copy
(``post_route_eco.rst``, run R3s). The clone was then brought to commit
16d34a8 by a fast-forward pull, and ``make signoff SIGNOFF_FLAGS=--record``
ran in the same build. The pull changed no input of the steps up to
routing, so make began at the post-route stage (whose checksum of its
scripts had changed) and went on to the final steps, A0's sign-off and own
checks, and A1's synthesis, ECO and sign-off beside A0's sign-off.

So this is one build from a clean checkout, but not one uninterrupted
``make signoff``: its wall time is the sum of the two invocations.

============================  ===================  ==========  =========
Part                          Wall time            Threads     Peak
============================  ===================  ==========  =========
``make flow-route``           2 h 25 min 47 s      8, router   28.6 GB
                              (15:21 to 17:47)     14
post-route stage              38.7 min             14          n/r
final steps                   6 min                8           2.7 GB
A0 sign-off, own checks       killed at 28 min     3 groups    see below
A1 ECO and sign-off           killed at 41 min     4, 3 groups see below
whole ``make signoff``        1 h 57 min           -           21.6 GB
                              (17:48 to 19:45)                 (make's
                                                               own)
============================  ===================  ==========  =========

The router's passes gave the same counts as R3's (23,110, 3,085, 2,386,
84, 4, 4, 0 violations), in 6,601 s against R3's 7,125 s, at the same
14 threads. Each flow step's time and peak memory is in
``stage_times_full_pass3.txt`` (``scripts/stage_times.py``; the post-route
stage and the test mode hold steps of the tree write no time line).

The post-route stage gave the same lines as on R3s, but for the tie cell,
which the legaliser now put 1.4 um from where the stage moved it (at
104.5, 145.5 um, among its gates)::

   post_route_eco: spare_group35_tie_low moved 28.3 um to 103.3 145.7
   post_route_eco: core_clk port registers stay: sink mean 286.9 ps at SS, port skew reach 331.3 ps, under the window's top 347.0 ps
   post_route_eco: 7 port delay cells
   eco_route: 68973 nets held, 67 to route
   [INFO DRT-0199]   Number of violations = 0.
   post_route_eco: routed round 0, 0 functional and 0 test mode endpoints under 1 ps at FF
   post_route_eco: after fab_clk port registers 83, mean 343.8 ps, 337.1 to 347.1 ps at SS
   post_route_eco: after setup WNS 27.29 ps at slow, 0 endpoints under 0
   post_route_eco: after hold WNS 5.19 ps at fast, 0 endpoints under 0

The two sign-offs, killed
-------------------------

As committed at 16d34a8, ``make signoff`` ran A1's ECO and sign-off beside
A0's sign-off, 3 groups each. Neither finished. The kernel's log::

   Out of memory: Killed process 21044 (yosys.bin) ... anon-rss:21582652kB ... oom_score_adj:800
   Out of memory: Killed process 19118 (python3) ... anon-rss:17157444kB ... oom_score_adj:800
   Out of memory: Killed process 28903 (yosys.bin) ... anon-rss:18781508kB ... oom_score_adj:800
   Out of memory: Killed process 23828 (python3) ... anon-rss:17917320kB ... oom_score_adj:800

Each sign-off's own process held 17 to 18 GB and its comparison with the
RTL (Yosys) 19 to 22 GB, so one sign-off alone comes near 40 GB of the
machine's 48. Beside them ran, for part of the time, a 5 GB extraction of
R3's final database (the test of the wire ordering below) and the revised
post-route stage on R3's copy (13 GB), both of this work; but the two
sign-offs alone exceed the machine. ``make signoff`` runs them one after
the other again (commit 6ab7579). The own checks' lines were written before
the kill: scan shift, the four-state run, the placed design's constraints
and the floorplan check passed, and ``check_clocks`` failed on core_clk's
port registers (review case S3, pending row ``port_registers``).

What each sign-off reported before it was killed:

==============  =========================================  =========================================
Group           A0 (``vc1_vlc``)                           A1 (``vc1_vlc_a1``)
==============  =========================================  =========================================
lock            pass                                       pass
placement       pass                                       pass
size            pass                                       pass
structure       pass                                       pass
grid            pass                                       pass
design          pass                                       pass
crossings       pass (7 of 7)                              pass (7 of 7)
equiv           pass (6 of 6)                              pass (6 of 6)
lvs             fail: gds/wires, 10 M2 wire ends missing   fail: the same 10
                from the GDS
frozen          N/A                                        open: layer/M1, 33 items (``tool:`` row)
macros          not reached                                pass (15 of 15)
power           not reached                                pass (4 of 4)
parasitics      not reached                                pass (3 of 3)
electrical      not reached                                pass (19 of 19)
slack           not reached                                pass (54 of 54)
corners         not reached                                pass (14 of 14)
==============  =========================================  =========================================

After the kill, make went on to A1's GDS XOR, which passed on all 19 layers
below V1 (85 s), and the spare map.

The lvs failure
---------------

``fail gds/wires: 10 wires, vias or pins of the database are missing from the
GDS: on M2 at 104.874 6.291 um, on M2 at 122.556 15.237 um, ...``. The five
named points lie 3 nm inside the ends of M2 wires of nets the stage never
touched (``lanes[0].u_lane/_0041_`` among them), whose shapes in the
database equal R3's, where lvs passed. The DEF differs: R3's writes the
router's short end stub as a path of its own (``NEW M2 ( 122550 15237 ) (
122553 * 0 )``), while the stage's writes it as the continuation of the
path before it (``... VIA23 ( 122550 * ) ( 122553 * 0 )``), so the GDS
loses that path's end extension at 122.550 um. Extraction orders the wires
of the database it reads: extracting R3's final database in a session and
writing its DEF gave the same continued form. The stage extracted its own
database and saved it. It now extracts in a session of its own on a written
copy (commit dc0a093).

A0's other groups, run again
----------------------------

On the same build, A0's sign-off ran again alone for the groups that the
killed run had not reached, without the comparison with the RTL (an hour
and about 20 GB on its own), 4 groups at a time, with ``--record``
(``--only bench,coverage,mutants,gatesim,macros,routing,power,ir,drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,faults,record``).
Its pending list was the one of commit 16d34a8, which still had a row for
electrical, so that group failed only for its empty row:

==============  ======================================================
Group           A0, second run
==============  ======================================================
bench           pass (17 of 17)
coverage        pass (3 of 3)
macros          pass (15 of 15)
electrical      19 of 20: every slew, capacitance and port buffer item
                passes; the pending row had nothing under it (removed)
parasitics      pass
slack           pass (54 of 54): setup +27.3 ps at SS, hold at FF
                +5.2 ps (func), +1.6 ps (test modes)
corners         pass
routing         fail, 4 of 20: 31,834 markers of the rule check
drc             fail, 2 of 9 (57 of 285 windows): V1 enclosure by M2
                16,625, M3 corner spacing 1,137, M2 corner spacing 200,
                V1 corner spacing 8, spacing 3, and gds/wires as in lvs
gatesim         pass (24 of 24)
mutants         pass (2 of 2)
faults          pass
goals           error: die_area_um2 is measured by a group this run left
                out; bench_mb_cycles 197 (at most 224)
record          N/A: 10 figures written to the build's runs/signoff.csv
                (not committed, since no run has passed)
power           pass
ir              pass (2 of 2)
exceptions      pass
constrained     pass (26 of 26)
clocks          pass (18 of 18): core_clk port skew 42.5 ps (limit
                44.4), fab_clk 6.0 ps (limit 62.5), at SS
sdc             pass (34 of 34)
==============  ======================================================

The routing group's markers, by rule: minimum area 24,573 (21,055 on M2,
1,431 on M3, 1,450 on M4, 591 on M5, 46 on M6), corner spacing 7,247 (611
on M2, 4,394 on M3, 2,095 on M4, 140 on M5, 6 on M6, 1 on M7), end-of-line
and metal spacing 14. R3 without the stage had none. The check reads the
database through a DEF, as the GDS does, so the most likely cause is the
same saved, extraction-ordered wires: a path that loses its end extension
leaves a short stub (minimum area) and a notch at a jog (corner spacing).
The DRC deck's markers point the same way: 16,625 V1 enclosures by M2
short on one side are vias at path ends whose M2 extension is gone. That
has not been shown: the routing group on R3s2, whose stage no longer saves
ordered wires, was started and stopped unfinished, and the deck has not run
on R3s2. Verdict of this second run: ``SIGNOFF FAIL vc1_vlc (not signed
off): 15 passed; failed: routing, drc, electrical, goals`` (electrical for
its empty pending row only). Figures: setup +27.3 ps, hold +1.6 ps, power
74.3 mW, IR drop 0.54%, wire 482.0 mm, bench_mb_cycles 197.
