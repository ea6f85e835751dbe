Placement runs 1 to 3
=====================

Both runs take the full RTL through synthesis, floorplan, power grid, scan
swap, global placement with spare groups and scan stitching, and detailed
placement (``make -f flow/flow.mk flow-place`` with 8 threads). Timing was read
by ``flow/report_place.tcl`` with ideal clocks.

Run 1
-----

The core came out at 180.9 x 144.72 um for 47.11% starting utilization
(8,768 um2 of synthesized cells). Setup at SS missed by 80 ps::

   setup WNS slow -80.2 ps, fast 92.0 ps
   hold WNS slow 1.9 ps, fast -13.9 ps
   -80.2  scan_en (input port)      -> core flops (scan enable tree)
   -28.7  u_input/read_bank         -> u_scan/desc_ttype[6]
    -8.8  u_input/u_header_buffer   -> u_bitplane/u_count/count[7]

The scan enable was left to the stock repair, which strung it into a buffer
chain 15 deep. The other two paths are RTL: the read select of the coefficient
SRAMs fans out to 256 bits, and the bitplane unit used the input unit's
combinational flag strobe directly in its counters.

For run 2 the scan enable tree is built by ``flow/enable_tree.tcl`` after
stitching. The two RTL paths were left as they were for run 2, since both lie
within 5% of the period. After run 2 the bitplane unit was changed to register
the flag inputs before counting.

Run 2
-----

Core 181.60 x 145.26 um, starting utilization 46.99%. Setup met at SS::

   setup WNS slow 26.3 ps, fast 223.3 ps
   setup TNS 0.0 ps
   hold WNS slow -6.5 ps, fast -14.9 ps
   65045 placed cells (3806 buffers), 9725.4 um2, 51.70% of the core left to cells
   SLVT 14763 of 65045 cells, 22.7%

Ten worst setup paths of each clock at SS::

   core_clk  slack levels  startpoint                 endpoint
              26.3     17  u_scan/search_mask[43]     u_scan/search_mask[55]
              26.6     17  u_scan/search_mask[43]     u_scan/search_mask[40]
              26.7     17  u_scan/search_mask[43]     u_scan/search_mask[51]
              26.8     17  u_scan/search_mask[43]     u_scan/search_mask[47]
              26.9     17  u_scan/search_mask[43]     u_scan/search_mask[58]
              27.0     17  u_scan/search_mask[43]     u_scan/search_mask[45]
              27.0     17  u_scan/search_mask[43]     u_scan/search_mask[48]
              27.8     17  u_scan/search_mask[43]     u_scan/search_mask[50]
              27.9     17  u_scan/search_mask[43]     u_scan/search_mask[59]
              28.0     17  u_scan/search_mask[43]     u_scan/search_mask[46]

   fab_clk   slack levels  startpoint                 endpoint
             249.5      6  f_tready                   u_output/f_tkeep[7]
             249.8      6  f_tready                   u_output/f_tkeep[4]
             249.9      6  f_tready                   u_output/f_tkeep[6]
             250.2      6  f_tready                   u_output/f_tkeep[2]
             251.0      6  f_tready                   u_output/f_tkeep[3]
             251.3      6  f_tready                   u_output/f_tdata[59]
             251.6      6  f_tready                   u_output/f_tdata[58]
             251.6      6  f_tready                   u_output/f_tdata[60]
             251.6      6  f_tready                   u_output/f_tdata[43]
             251.7      6  f_tready                   u_output/f_tdata[56]

The core_clk paths are the scan unit's nonzero search, which clears the found
positions from the permuted mask in one stage. Spares came to 38 groups, 2.48%
of cell area, with every point of the core outside the SRAMs within 19.4 um of
a group. The scan chains are seven core_clk chains of about 1,770 flops and one
fab_clk chain of 103 flops.

Run 3
-----

Run 3 is CI's flow on a clean clone of commit 6186841, which adds the FIFO
drain mode, the bitplane flag intake register and the kept escape mode 3 flops
(``make ci-place``, 32 minutes, then ``make flow-timing`` for the paths).
Synthesis gave 66,525 cells (60,223 without buffers, 12,483 flops), starting
utilization 47.08%::

   setup WNS slow 9.0 ps, fast 213.8 ps
   hold WNS slow -4.3 ps, fast -15.4 ps
   setup TNS 0.0 ps
   65090 placed cells (3791 buffers), 9741.8 um2, 51.79% of the core left to cells
   SLVT 14833 of 65090 cells, 22.8%

The ten worst core_clk paths are again the scan unit's nonzero search
(``u_scan/search_mask[32]`` to ``search_mask[*]``, 17 levels, +9.0 to +12.8 ps).
The worst fab_clk paths start at ``f_tready`` and end at the read pointer and
``f_tkeep`` (+211.8 to +217.4 ps). The floorplan check passed, with the four
escape mode 3 flops present, 38 spare groups at 2.48% and 19.5 um worst reach,
and 12,509 scan flops in eight chains. The early sign-off passed its
placement, exceptions, constrained and sdc checks.

The search path lost 17 ps against run 2 with no change in the scan unit, so
it is placement noise on a path with little margin. Splitting the mask clear
from the search would give it room and is the first RTL change to make if the
tree or routing eats the margin.

Not checked in these runs: the clock tree, routing, and hold repair, which
comes after the tree.
