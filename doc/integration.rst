Integration notes
=================

``vc1_vlc`` is a hard block of 185.922 x 149.580 um with one supply domain. The
quantizer's stream enters on its west edge and the fabric stream leaves on its
east edge, and the clocks, resets and test ports come in from the south. The
port behaviour is given in the interface specification. Every figure here names
the run that made it. Figures that pass through an SRAM are estimates, since
the SRAMs have a typical timing view only.

Pins and sides
--------------

Each pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the west and east
edges and on M5 on the south edge. Within a group the pins follow each other at
a 0.192 um pitch in the order given, from the bottom or from the west, bus bits
from bit 0 upward. Centres are measured from the block's lower left corner in
the abstract LEF of the second full pass (run ``full_pass2``), and a metal-only
revision keeps them.

============  =====  ========================================  ================
Group         Edge   Ports, in order                           Centres (um)
============  =====  ========================================  ================
quantizer     west   ``q_tvalid``, ``q_tready``, ``q_tlast``,  y 62.94 to 88.67
                     ``q_tuser``, ``q_tdata``
fabric        east   ``f_tvalid``, ``f_tready``, ``f_tlast``,  y 67.55 to 82.14
                     ``f_tdest``, ``f_tkeep``, ``f_tdata``
test, reset   south  ``scan_out``, ``scan_in``, ``scan_en``,   x 86.17 to 89.82
                     ``scan_clk``, ``test_mode``,
                     ``core_rst_n``
core clock    south  ``core_clk``                              x 92.89
fabric reset  south  ``fab_rst_n``                             x 134.36
fabric clock  south  ``fab_clk``                               x 137.44
============  =====  ========================================  ================

The block routes its signals on M2 to M7, and its abstract LEF obstructs M1 to M7
over the whole block, so the chip can route across it on M8 and M9 only.

Clocks
------

==========  ==========  ========================================================
Clock       Period      Reaches
==========  ==========  ========================================================
core_clk    888.889 ps  the coder, all 11 SRAMs and the ``q_`` interface
fab_clk     1250 ps     the output stage and the ``f_`` interface, asynchronous
                        to core_clk
scan_clk    10 ns       both domains in the test modes
==========  ==========  ========================================================

Each clock port is constrained as if driven by a ``BUFx4_ASAP7_75t_R``. The
quantizer and the fabric port are built to a clock insertion delay of 350 ps at
their interface registers, and the interfaces carry no skew allowance. The
block's port budgets count from the mean clock arrival at its registers, and
its sign-off holds the registers on port paths within 5% of the period of that
mean (44.4 ps for core_clk, 62.5 ps for fab_clk).

The flow builds both trees to this figure by default. The tree stage raises
core_clk's early sinks with delay cells sized by their loads, so that the mean
of all core_clk sinks rises and the port registers can sit near 350 ps inside
sign-off's port skew limit. The post-route stage then delays or swaps the cells
ahead of the port registers of both clocks on extracted wires, and a last step
after the rule check swaps threshold flavours only. The window is 335 to
350 ps at SS, counted from the clock port with its driver and the 5% derates
(``scripts/check_clocks.tcl``, extracted wires).

=========  =========  ===============  ========  ===========  ===============
Clock      Registers  Range at SS      Mean      Latest sink  Port skew
=========  =========  ===============  ========  ===========  ===============
core_clk   274        339.6 to 347.8   343.2     347.8        33.3 of 44.4
fab_clk    83         336.6 to 348.6   344.1     348.6        7.6 of 62.5
=========  =========  ===============  ========  ===========  ===============

The figures are in ps, those of run F4 at SS (``runs/full_pass4.rst``), the
A0 layout that passed sign-off. Sign-off's port skew is read about the mean of
all sinks of the clock (290.4 ps for core_clk). At TT and FF the same
registers lie lower and as closely together (core_clk 210.0 to 220.2 ps at
FF).

In the second full pass (run ``full_pass2``, extracted wires, SS, counted from
the clock port with its driver and the 5% derates) the port registers of
core_clk sit at a mean of 316.1 ps, none more than 21.2 ps from it, and those
of fab_clk at 318.3 ps within 24.9 ps. All core_clk sinks lie between 277.1 and
346.2 ps and all fab_clk sinks between 298.5 and 343.2 ps. TT and FF are
lower. The Liberty views give the spread of the trees at each corner as clock
tree arcs from the pin, without the port driver and without derates (rising
edge, views of the same database):

======  ==================  ==================
Corner  core_clk (ps)       fab_clk (ps)
======  ==================  ==================
SS      232.3 to 308.7      252.8 to 305.0
TT      182.2 to 244.8      192.8 to 229.3
FF      154.3 to 210.3      158.2 to 185.9
======  ==================  ==================

Port timing
-----------

================================================  ===========  ==============  ===============
Ports                                             Clock        Input delay     Output delay
================================================  ===========  ==============  ===============
``q_*``                                           core_clk     360 ps          360 ps
``f_*``                                           fab_clk      625 ps          625 ps
``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``  core_clk     355.6 ps (40%)  355.6 ps (40%)
``scan_in[7]``, ``scan_out[7]``                   fab_clk      500 ps (40%)    500 ps (40%)
every port but the clocks, in test modes          scan_clk     4 ns (40%)      4 ns (40%)
================================================  ===========  ==============  ===============

These are the maximum delays, and every minimum delay is 0. Delays count from
the mean clock arrival at the block's registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. Every ``f_`` output leaves a flop
through its inverter and an output buffer, and every ``q_`` input and
``f_tready`` enter one. ``q_tready`` is the ready register gated by the
synchronized core reset, so its latest path starts at the reset synchronizer.
The reset ports are bounded by one core_clk period (888.889 ps, clock latency
ignored) and have no hold check.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized
inside the block on both edges, two to three cycles of the domain's clock after
the port changes. Hold each low for at least 8 fab_clk cycles (10 ns) with both
clocks running. Assert both together at power-up and when leaving test mode. A
reset of one domain alone is allowed at any time, with the outcome given in the
interface specification. In the test modes the synchronizers are bypassed and
the reset ports act directly.

Test
----

``test_mode`` is static: 1 selects scan_clk for both domains and bypasses the
reset synchronizers, and 0 must be held in functional operation. ``scan_en``
shifts eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 100 MHz.
Chains 0 to 6 hold 1,770 core_clk flops each and chain 7 the 103 fab_clk flops,
12,493 in all (run ``full_pass2``). The chains invert, since the scan flops have
only an inverted output. ``scan_en`` opens every clock gate and holds every SRAM
disabled, so it must be 0 in functional operation too. The modes are ``func``
(``test_mode`` 0), ``shift`` (``test_mode`` 1, ``scan_en`` 1) and ``capture``
(``test_mode`` 1, ``scan_en`` 0).

In the second full pass ``scan_en`` drives 325 loads with no buffer, which the
Liberty views of that database show as 343 fF of pin capacitance at SS. The
enable tree takes every load of the port, so that the port drives two tree
buffers (routed since run F3b).

Power
-----

VDD and VSS have their pins on the block's M6 straps (0.288 um wide at a 5.4 um
pitch, horizontal). The grid below has M1 and M2 rails and M5 straps, and each
SRAM's M4 supply pins join the M5 straps.

The second full pass (run ``full_pass2``, sign-off on the final database) gives
these figures. They are estimates, because the SRAMs' power is what their
typical Liberty and the specification's figures of 1.0 mW for each plane SRAM,
3.0 mW for each coefficient SRAM and 1.5 mW for the FIFO SRAM state.

======================  ======================================
Figure                  Estimate (``full_pass2``)
======================  ======================================
power, workload at SS   74.7 mW (clock 10.6 mW, leakage 3.8 mW)
static IR drop, VDD     0.68% (4.29 mV)
static IR drop, VSS     0.56% (3.53 mV)
======================  ======================================

The limit is 3% per rail in total, so the chip's own grid must keep its share
below the remainder.

Revisions
---------

A0 is the layout of the full passes. A1 is a metal-only change of A0 from its
spare cells, with the same ports, pins and port timing. It stops the coder at 24
free FIFO entries instead of 16, and it reports escape mode 3 in bit 60 of the
status word (``esc3_used``), whose layout is pending the customer's approval.
*Revision A1* below gives the details. Each revision gets its own set of
views from its own final database.

Hand-off views
--------------

``make views`` builds the flow to A0's and A1's final databases and then the
views of both revisions, the two side by side, each read back by
``make views-check`` (below); it fails if either revision's views fail.
``make views-only`` writes the views of one final database that exists and
never starts the flow. ``VIEWS_VARIANT`` picks its flow variant (``base`` for
A0, ``a1`` for A1), and ``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_OUT`` point
elsewhere. ``make signoff RELEASE=1`` runs both sign-offs with their release
bars and then ``make views``. The views go to ``build/orfs/views/VARIANT``:

==========================  ==========================================================
File                        Contents
==========================  ==========================================================
``vc1_vlc.gds``             the flow's own stream of the final database, unchanged
``vc1_vlc.lef``             abstract: size, pins, supply pins, obstructions on M1 to M7
``vc1_vlc.v``               netlist, without fill, tap and other physical-only cells
``vc1_vlc_CORNER.spef``     extracted parasitics, for SS, TT and FF
``vc1_vlc_CORNER.lib``      timing model of the functional mode, for SS, TT and FF
``vc1_vlc_MODE.sdc``        constraints of ``func``, ``shift`` and ``capture``
==========================  ==========================================================

Each corner is written in an OpenROAD session of its own, because with several
corners loaded the fast model takes the slow corner's clock-to-output. ASAP7 has
one set of extraction rules, so the three SPEF files differ only in their date
line. The SDCs are the block's own constraints resolved against the layout: the
mean clock arrival that the port budgets count from is written as the clock pin
of the register nearest the mean at SS (``-reference_pin``). Read with the
database and its SPEF at each corner, the ``func`` SDC of the second full pass
gives setup +27.64 ps at SS and hold -0.24 ps at FF, the figures of sign-off in
run ``full_pass2``.

Four things should be known before the Liberty models are used at the top:

- They are made without a driving cell on any port, so the chip's own drivers
  come on top, and with ``test_mode`` and ``scan_en`` held at 0, which the chip
  must do in functional operation. They hold no test-mode timing.
- OpenSTA's ``write_timing_model`` leaves out the block's 5% derates (10% on the
  SRAMs). With them, at SS, the block's own clock-to-output is 13 to 28 ps later
  than the model's, its setup limits at the inputs are 24 to 30 ps earlier and
  its hold limits 20 to 23 ps later.
- Each output has a single arc for its clock, at about its latest value. At FF
  the block's earliest derated clock-to-output comes 26 to 28 ps before the
  model's on the ``f_`` outputs and 150 ps before it on ``q_tready``, whose
  earliest path starts at the ready register and latest at the reset
  synchronizer. Hold into the neighbours is therefore to be signed off flat,
  with the netlist, the SPEF and the SDC.
- Arcs through the SRAMs rest on their typical view, and are estimates.

``make views-check`` reads every view back, with the same variables. It checks
that each file is there and the GDS equals the flow's stream byte for byte. At
each corner it reads the database with that corner's SPEF (every routed net
described and annotated, and only drivers without loads left over) and the
``func`` SDC (clocks and held ports as the mode wants, no warning). The netlist
is read with the same SPEF and SDC, and its worst setup and hold slack must
equal the database's within 0.01 ps. It then reads the LEF and the Liberty model
around a top with one instance of the block: the LEF's size and each pin's
shapes must equal the layout's, M1 to M7 must be obstructed, and the model's
nominal voltage and temperature must be the kit's at that corner. The top's
timing is compared with the block's own at the same corner, without derates: the
latest clock-to-output of seven outputs within 10 ps, and the setup and hold
limits of six inputs within 5 ps. The ``shift`` and ``capture`` SDCs are read at
SS as well. On the views of run F3b's A0, the signed-off database
(``runs/views_f3b.rst``; written in 963 s at two threads, each session
under 1.8 GB), every check passed: the model's clock-to-output 6.3 to
8.0 ps later than the block's at SS, 6.0 to 6.5 ps at TT and 5.0 to 5.3 ps
at FF, and its setup and hold limits 0.5 to 4.8 ps off at SS, 1.6 to 4.1
at TT and 1.5 to 3.5 at FF, within the 5 ps allowed. On the views of
that run's A1 (written in 982 s) every check passed as well, with the
offsets in the same ranges at each corner (at SS 6.3 to 8.0 ps and 0.5 to
4.8 ps).

The check leaves some things to others. The GDS is only compared with the
flow's stream, whose layout sign-off judges, and the netlist is compared with
the database's timing, not with the RTL. Only seven outputs and six inputs
(``q_tready``, ``f_tvalid``, ``f_tlast``, ``f_tdata[0]``, ``f_tdata[63]``,
``f_tkeep[7]``, ``f_tdest[1]``, ``q_tvalid``, ``q_tlast``, ``q_tdata[0]``,
``q_tdata[127]``, ``q_tuser[3]``, ``f_tready``) are timed against the model, and
the model holds neither the earliest clock-to-output nor the test modes.

Revision A1
-----------

Revision A1 is a metal-only change of A0 with the same ports, pins and port
timing. Two things differ at the ports, and the interface specification gives
both beside A0's behaviour:

================================  ================  ==========================
Item                              A0                A1
================================  ================  ==========================
stall limit (free FIFO entries)   16                24
status word bit 60                reserved, 0       ``esc3_used``
================================  ================  ==========================

``esc3_used`` is 1 when the picture used escape mode 3. The layout of the status
word with this bit awaits the customer's approval, so software should not rely
on bit 60 until it is approved. It may yet move to another bit or be left out of
A1, which the change allows because it is made separately from the stall limit.
The coder stops when 24 or fewer FIFO entries are free, which changes no rate
at the ports: the bench's workload run gives 196 core_clk cycles a worst-case
macroblock in A1 and 197 in A0, both within the 224-cycle bound.
