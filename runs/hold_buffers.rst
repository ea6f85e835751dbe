Hold buffers after the clock tree
=================================

The second full pass ended its tree stage (4_cts.odb) with 7,577 hold
buffers, all BUFx2 (7,536 from the functional repair, 41 from the capture
mode repair), 552 um2 and a tenth of the placed cells. We followed each
buffer chain to the first cell after it, and for every scan input we
compared the clock net of the flop with the clock net of the flop that
feeds it.

=========================================  ========  =======
First cell after the buffer chain          Buffers   Share
=========================================  ========  =======
scan input (SI) of a flop                  5,189     68%
a gate input (mostly the coefficient       1,706     23%
write path in the input unit)
SRAM write data pin (wd_in)                520       7%
flop data (D)                              162       2%
=========================================  ========  =======

The chains were stitched by location only. Of the 12,485 links from one
scan flop to the next, 6,219 joined flops behind different clock gates
(or a gate and the ungated tree), and 4,132 of those carried a hold buffer.
Of the 6,266 links within one gate's group, 254 did. A link inside a group
has the flop's clock-to-output (about 30 ps at FF) against the scan input's
hold (about -3 ps), the 8 ps hold uncertainty and the flow's 10 ps margin,
so about 15 ps to spare. Between gated branches the skew takes that up.
The hold buffers on scan inputs come from the skew between gated branches,
not from the margin.

Fix
---

The stitch now keeps each clock gate's flops together. Within each chain's
strip the order along the path is kept, and the groups of one gate follow
the mean position of their members (``by_gate`` in flow/scan_stitch.tcl).
Chain lengths and the chains' domains are as before. Gate copies made
before the tree split a group by location, which keeps their flops
contiguous along the path.

Run R1 is the flow from a clean clone of 4f9f5f6 with this stitch (landed
as 57e5cef) and nothing else changed in the stages up to the tree.

=====================================  ===========  ===========
Tree stage (4_cts.odb)                 second pass  R1
=====================================  ===========  ===========
endpoints with a hold miss before      5,558        2,052
repair, functional
hold buffers, functional repair        7,536        3,485
hold buffers, capture repair           41           35
hold buffers, area                     552.4 um2    256.6 um2
placed cells                           75,955       71,896
cell area                              10,900.5     10,605.5
setup after repair (flow, both         +4.5 ps      +2.0 ps
corners)
=====================================  ===========  ===========

What is left in R1 was not broken down again. In the second pass, 520
buffer chains ended at an SRAM write data pin, where the fakeram views ask
50 ps of hold at every corner, and 837 at gates of the input unit's
coefficient write path; those come from the SRAMs' hold, not from skew.
Leaving the tree builder out below gates of at most 16 registers halved
R1's count again on the same placement (3,485 to 1,537,
``clock_tree_small_gates.rst``).
