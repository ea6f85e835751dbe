Clock tree: no tree below gates of at most 16 registers
=========================================================

The tree builder gives every gated net an H-tree of its own. For the
output FIFO's tag entries, whose gates each clock five registers, that is a
root BUFx12, two branch BUFx12 and a dummy load (the builder's log:
"Sinks 6, Path depth 2 - 2, Dummy loads inserted 1"). Of the 313 gated nets
after the gate copies, 128 have 8 registers or fewer and 2 have 9 to 16. In
the placed design of run R1 (the grouped scan stitch, ``hold_buffers.rst``)
the two 10 um bins at the FIFO's tag registers (160 to 180 um, 10 to 20 um)
held 92 to 94 um2 of cells in 100 um2, a quarter of it clock buffers.

The gated net's own driver, the clock gate's BUFx6f, drives 16 registers
within their cluster without help. pre_cts.tcl now passes the tree builder
the list of nets to build (``-clk_nets``): both clock roots and every gated
net of more than 16 registers. The small ones are left to their gate's
buffer, and the builder times their gates as sinks of the parent tree.

Trial on R1's placement (tree, SRAM clocks and port balance as the flow does
them, then the functional repair; placement-estimate wires, flow timing with
both corners; check_clocks.tcl at SS)

==========================================  ==============  ==============
R1 placement, after the tree and repair     R1 (flow)       small gates
                                                            left out
==========================================  ==============  ==============
BUFx12 in the tree                          1,985           1,575
endpoints with a hold miss before repair    2,052           1,671
hold buffers                                3,485           1,537
setup after repair                          +2.0 ps         +1.1 ps
hold after repair                           +9.2 ps         +9.4 ps
core_clk sinks at SS (estimate)             320.1-418.9 ps  269.2-392.8 ps
core_clk port registers at SS (estimate)    339.3-390.6 ps  330.4-357.2 ps
fab_clk sinks at SS (estimate)              332.2-379.6 ps  332.2-379.6 ps
==========================================  ==============  ==============

The placement estimate reads the tree about 70 ps slower than the
extracted wires (the second full pass: 418 ps latest core_clk sink in the
estimate, 346.2 ps extracted), so the figures above compare the two trees
and do not measure the insertion limit. The latest core_clk sink moved
26 ps earlier and the earliest 51 ps earlier, so the spread grew from 99 to
124 ps, and the repair still needed half the hold buffers. Clock slew at the
registers behind the left-out gates is not measured here; sign-off's clocks
group judges it on the routed design.

An earlier form of this trial on the second pass's placement was stopped at
the port balance, where its first round showed port registers from 127 ps.
That figure is the same in the flow's own runs (port registers on a short
branch before the balance pads them), so it was no reason to stop.
