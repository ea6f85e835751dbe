Run F6: the repaired RTL from placement to sign-off
===================================================

The first layout of the repaired RTL (see the README's *RTL freeze*) on the
outline frozen at RTL freeze, at a starting utilization of 51.95%. Trial T2
(``repair_layout_trial.rst``) stopped in the tree stage's legalization;
F6 takes its placement on with the channel padding of ``flow/channels.tcl``.

The build
---------

A clean clone of main with its own build folder. Synthesis, floorplan and
placement are T2's, copied from its build: T2 was a clean checkout of
d0b4d68, and from there to 8e69b68 ``rtl/``, ``constraints/`` and ``flow/``
differ only by the channel padding, which acts from the tree stage on. Those steps ran at
8 threads, the flow's default. Dates were set so that make took them as up
to date. make then ran from the tree stage on:

==============================  ===========  =======  ==================  ========================================
Step                            Commit       Threads  Wall time           Result
==============================  ===========  =======  ==================  ========================================
tree stage (4_1_cts)            8e69b68      8        21 min 59 s         below
test mode hold (4_2)            8e69b68      8        about 3 min         capture 22 hold buffers, shift none
global route (5_1_grt)          8e69b68      8        7 min 51 s          no overflow, below
detailed route (5_2_route)      d32ca07      14       about 5 h, stopped  1 violation after pass 8, below
==============================  ===========  =======  ==================  ========================================

The channels between the plane SRAMs
------------------------------------

The plane SRAMs stand in pairs along the top of the core, 42 um tall, with
channels 12.94 um wide between the pairs (8.94 um of rows inside the
halos), closed at the core's top edge. On T2 the tree stage's repair put
3,161 hold buffers in, many of them on the bitplane row buffers' shift
stages in those channels, and the legalization after it could not place
two flops at the closed end of the channel between pairs 5 and 6.

``flow/channels.tcl`` finds every gap of at most 20 um between two SRAMs
whose heights overlap (five here: the three between plane pairs, the one
between the input bank and plane pair 0, and a 2.4 um high strip between
plane SRAM 7 and the FIFO SRAM) and gives every standard cell whose centre
lies in one no placement padding, in every legalization from the tree
stage on (the flow's own included). Elsewhere the site of padding on each
side stays. On F6 it released 6,066 cells before the tree, and 7,265 after
the tree stage's repair (3,298 hold buffers, then 108 more after the port
trim); every legalization placed every cell.

The tree stage
--------------

At the estimate after the stage: setup -0.16 ps, hold +7.26 ps (the flow's
own figures, both corners loaded). core_clk's raise took six rounds
(94, 166, 69, 21, 45 and 8 nets below 318 ps). The fine trim of core_clk's
port registers gave 34 groups cells in its first round and then had 112 of
274 in its 357 to 365 ps window at the estimate (49 over), after one swap;
the post-route stage and the flavour step set their final arrival on
extracted wires.

Global route
------------

No overflow; 734,524 um of wire; M2 59.2% and M3 57.2% of their derated
capacity. The stage's repair started from -26.9 ps on 76 endpoints and
added 167 hold buffers. After it (``flow/post_grt.tcl``): setup at SS
+2.9 ps, hold at FF +9.7 ps, no setup TNS; 18,001 um2 of cells with the
SRAMs, 68% of the core.

Detailed routing
----------------

``make signoff SIGNOFF_FLAGS=--record`` at d32ca07 found every step up to
global route up to date, started A1's synthesis beside A0's flow (242 s,
0.9 GB) and ran the router at 14 threads:

=====  ==========  ==========  ==========
Pass   Violations  Wall time   Peak
=====  ==========  ==========  ==========
1      30,782      47 min      26.9 GB
2      4,899       60 min      30.7 GB
3      3,956       58 min      30.7 GB
4      268         42 min      30.7 GB
5      78          18 min      30.7 GB
6      5           35 min      30.7 GB
7      1           9 min       30.7 GB
8      1           4 min       30.7 GB
9      stopped     12+ min     30.7 GB
=====  ==========  ==========  ==========

The passes took longer than run F4's (five passes, 0 violations, 1 h 57 min
at 14 threads): F6 legalized 76,287 instances at global route (taps and
spares among them)
and 68% of the core with the SRAMs. Pass 2's violations were mostly M2
end-of-line keep-out (1,155), M3 metal spacing (654) and M4 end-of-line
keep-out (579); 95 were M1 spacings. Where they lay was not read, so whether
the unpadded channels add to them is not known.

The run was stopped in the ninth pass (a stubborn-tiles pass), with one
violation left, about 5 h after the router started, when the working
session ended. Its routed database was not written, so the post-route
stage, the rule check, the flavour step, the final steps, A0's sign-off and
A1 on it have not run. The next start of the route step begins again from
``5_1_grt.odb``.
