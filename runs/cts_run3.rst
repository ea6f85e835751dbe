Clock tree and global route, first run
======================================

A copy of placement run 2 (the RTL before the FIFO drain mode) was taken
through the clock tree, hold repair in every mode and global route with the
new ``flow-cts`` and ``flow-grt`` targets, 8 threads. The router's own timing
repair after global route was skipped to save time, so hold is not repaired
there.

==========================  ============  ==========  ======================  ========  ==========================
Stage                       setup SS      TNS         hold                    overflow  cells, area, utilization
==========================  ============  ==========  ======================  ========  ==========================
placed, ideal clocks        +26.3         0           -14.9 FF                -         65,205, 16,014 um2, 60.7%
tree and func repair        -305.5        n/r         -28.6                   -         81,528, 17,533 um2, 66.5%
capture and shift hold      -             -           capture -220.5 to +10   -         82,571, 17,609 um2, 66.8%
global route                -71.8         -5,253      -65.7 SS, -67.4 FF      0         same
==========================  ============  ==========  ======================  ========  ==========================

Areas here include the SRAMs. Hold repair inserted 12,941 buffers in the
functional mode and could not finish (RSZ-0064), and 1,043 in capture.

Insertion delay, read by ``scripts/check_clocks.tcl`` at SS::

   core_clk 566 to 640 ps, port registers 589 ps on average (25 ps spread)
   fab_clk  339 to 373 ps, port registers 358 ps on average (15 ps spread)
   FAILED: insertion over 350 ps

The core tree is set by its deepest gated branch: each bitplane plane counter
puts about 700 flops behind one clock gate, four buffer levels to the gate, the
gate and its buffer, then four more levels. The builder pads every other branch
to that depth. With the padding removed, ungated flops sit at 325 to 400 ps and
gated ones at 425 to 545 ps, so 350 ps cannot be reached with these gates. The
same latency puts the scan enable paths to the fab_clk flops 306 ps late, since
their budget counts from the core mean arrival.

Global route had no overflow: M2 45%, M3 41%, M4 25%, M5 14%, M6 9%, M7 4%,
624 mm of wire. Detailed route had not finished its first pass when the
session's records were written.

Sign-off groups run on the global-route database (``--only``): bench,
coverage, mutants, size, structure and equiv passed. Crossings first failed
with 892 crossings that the configuration did not list (the crossing buffer's
pointers, handshake and words); with a synchroniser entry for the pointers and
flags and a qualified entry for the words it passed, 7 of 7 items in 110 s. Gate-level simulation failed the workload's
rate limit (228 against 208), since this netlist predates the drain mode.

Next: smaller clock-gate groups in the bitplane unit (or those gates fed near
the root), the cell and net names that collide in the
scan enable tree and spare scripts, and the detailed route.
