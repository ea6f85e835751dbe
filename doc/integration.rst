Integration notes
=================

These notes are for the chip team that places ``vc1_vlc`` beside the quantizer
and the fabric port. The port behaviour is in ``doc/interface.rst``.

Clocks
------

The block takes three clocks on its south edge: core_clk (1.125 GHz), fab_clk
(800 MHz, asynchronous to core_clk) and scan_clk (100 MHz, test only). Each
port is constrained as if driven by a ``BUFx4_ASAP7_75t_R``. The quantizer and
the fabric port are built to a clock insertion delay of 350 ps, and the
interfaces carry no skew allowance, so the block's port registers are to be
balanced to just under 350 ps at the slow corner. Until the clock tree is built
this is a target, not a measured figure.

Port timing
-----------

==============  ===========  ==============  ===============================
Ports           Clock        Input delay     Output delay
==============  ===========  ==============  ===============================
``q_*``         core_clk     360 ps          360 ps
``f_*``         fab_clk      625 ps          625 ps
``scan_*``      scan_clk     40% of period   40% of period
==============  ===========  ==============  ===============================

Delays count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. ``q_tready`` and every
``f_`` output leave a flop directly, and every ``q_`` input and ``f_tready`` enter
one.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized
inside the block on both edges. Hold each low for at least 8 fab_clk cycles with
both clocks running. Assert both at power-up and when leaving test mode. A reset
of one domain alone is allowed at any time, with the outcome given in the
interface specification.

Test
----

``test_mode`` is static: 1 selects scan_clk for both domains and bypasses the
reset synchronizers. ``scan_en`` shifts eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains stay within one clock domain. SRAM chip enables are
held low while ``scan_en`` is high.

Power
-----

The block is one supply domain, VDD and VSS, with pins on its top power straps.
The static IR drop limit of 3% per rail is met with 1.0 mW for each plane SRAM,
3.0 mW for each coefficient SRAM and 1.5 mW for the FIFO SRAM added to the
workload's power. Since drops of the levels add, the chip's own grid must keep
its share below the remainder.

Hand-off views
--------------

The hand-off set per revision is the GDS, LEF, Liberty (slow and fast corner),
netlist, SPEF and SDC. The flow reaches detailed placement so far, so none of
these views is written yet. The SRAMs have only a typical Liberty view, so
every timing figure that passes through them is an estimate, taken with a 10%
derate on them.
