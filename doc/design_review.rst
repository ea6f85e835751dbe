Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added the S cases, and the T cases review changes to the
clock tree and the scan chains made while closing the layout. Each row gives
the failing case, its severity, what the design does about it, and the bench
run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Once the FIFO memory holds a word, each word costs a write and a read of
       its single port, so the output sustains 32 bits per core cycle, not 45.5.
       A macroblock of 20 bits per coefficient then takes 240 cycles.
     - high
     - Both rates are stated, reads and writes share the port, and the
       224-cycle bound is claimed for at most 18.7 bits per coefficient.
     - bench ``workload`` (``mb_cycles`` with the memory empty and after a gap)
   * - R2
     - At picture end the plane codes can put about 512 words on the header
       stream while ``f_tready`` is low, and the stall stopped only the scan
       unit.
     - high
     - The registered stall stops every FIFO writer: scan, header buffer,
       plane code reads and status queue.
     - bench ``fifo`` (``f_tready`` low through a picture end with four planes)
   * - R3
     - Macroblock header codewords and the next picture's configuration ran
       ahead of the coefficients still in the lanes.
     - high
     - Header codewords and the picture tag travel with the macroblock through
       its bank and the lanes. Two configuration sets are selected by tag.
     - bench ``codes_a``, ``codes_b``, ``mixed`` (configuration changes between pictures)
   * - R4
     - Picture header fields after the planes could not be ordered, and the
       next picture's header could land between them.
     - high
     - A header buffer two pictures deep with plane marks, played by the
       packer around the plane codes. Lengths in bits in the status word.
     - bench ``bitplane`` (fields after and between marks), ``bigplane``
   * - R5
     - Raw bitplane mode sends flags in the macroblock layer, which has left
       the block at picture end.
     - high
     - Raw is counted and reported (``raw_shorter``), never chosen. This is a
       stated deviation from the mode list.
     - bench ``bitplane`` (``raw_shorter`` set on random planes)
   * - R6
     - Two first-use escape mode 3 codes in one cycle at offset 61 sum past 128
       bits, wrapping a 7-bit offset and completing two words.
     - high
     - 8-bit offset and up to two words a cycle into the write queue, which
       the stall counts.
     - bench ``escape`` (two first escape mode 3 codes at every word offset)
   * - R7
     - A reset just after an edge left ``q_tready`` high for most of a cycle,
       and a core reset withdrew a presented ``f_`` word.
     - high
     - Both reset edges are synchronized, ``q_tready`` and ``f_tvalid`` are
       flops cleared by the synchronized reset, and a core reset leaves the
       presented word until it is taken.
     - bench ``reset_core``, ``reset_fab``, ``reset_both``
   * - R8
     - A clock gate whose enable resets to 0 stays closed through reset, so the
       registers behind it keep their power-up values.
     - high
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - ``make xcheck`` (four-state Icarus run); sign-off's gate-level runs from random starts, not run yet
   * - R9
     - A sticky escape mode 3 flag cleared at status write gives picture N the
       flag of N+1's first block.
     - high
     - Each lane's escape mode 3 bit travels with its code into the packer's
       input register, and status words are captured at the end marker into a
       two-deep queue. A1 keeps one flag for each picture tag and carries
       bit 60 through both queue slots (four flops).
     - revision A1 bench (``make a1-bench``): ``a1_flags`` (a picture with an
       escape mode 3 code in its last block, on lane 1 alone, then one
       without, and the reverse; a core reset in mid-picture) and
       ``a1_stall`` (two status words queued with flags 1 and 0, then 0
       and 1); 18 of 18 runs pass on the patched RTL, and both runs fail on
       A0's RTL and on a single shared flag
   * - R10
     - Spare groups as first listed came to 0.6% of cell area.
     - medium
     - Groups of four scan flops and a dozen gates, 30 to 40 of them.
     - floorplan check (spare area)
   * - R11
     - On a fixed grid, a third of the spare sites fell inside SRAMs.
     - medium
     - Groups placed by rule, moved out of SRAMs and halos, with extra groups
       in the plane SRAM channels, at the SRAM pin edges, by the FIFO and on
       fab_clk.
     - floorplan check (20 um distance map)
   * - R12
     - The utilization figure and the core size did not agree.
     - medium
     - One definition: standard cells over the core less SRAMs and halos
       clipped to the core. The floorplan script sizes the core from it.
     - floorplan check (utilization)
   * - R13
     - A segment queue needs as many entries as the FIFO when plane codes
       interleave word by word with the next picture's data.
     - medium
     - A per-word tag array beside the FIFO memory.
     - bench ``fifo`` (plane codes under ``f_tready`` gaps)
   * - S1
     - With the FIFO memory holding data, writes get every other cycle, and
       two lanes of 28-bit escape codes overflow the merge hold in six cycles
       while 100 entries are free.
     - high
     - Writes take the port whenever the write queue holds a word, and the
       stall also counts the queue.
     - bench ``fifo`` and ``escape`` (escape bursts while the memory holds data)
   * - S2
     - Picture N+2's configuration replaced N's while N's planes were still
       being coded.
     - high
     - A tag stays busy until its status word is queued, and CONFIG of a third
       picture waits on it, so nothing of N+2 enters early.
     - bench ``bigplane`` (a large picture with four planes, then two small ones)
   * - S3
     - The port registers were not matched to the neighbours' 350 ps clock
       insertion, so hold at the fabric failed by about 130 ps.
     - high
     - The tree stage balances the port registers on the placement estimate.
       The post-route stage (``flow/post_route_eco.tcl``) puts a delay cell
       ahead of each fab_clk leaf whose port registers lie under 335 ps on
       extracted wires, so that they land in 335 to 350 ps at SS with no sink
       over 350 ps. core_clk's port registers stay where the tree puts them:
       sign-off holds the registers on port paths within 5% of the period
       (44.4 ps) of the mean arrival of all the clock's sinks, since the port
       budgets count from that mean, and core_clk's mean is 266.8 ps at SS
       by sign-off's measure, so its port registers can reach about 311 ps
       at most. Moving them to 335 ps took the port skew to 65.9 ps on run
       R3. Both hold only with the mean of all core_clk sinks at 291 ps or
       more and no sink over 350 ps, a change of the tree that has not been
       made through routing; a study at the tree stage
       (``runs/s3_core_tree.rst``) raised the estimated mean by 23.7 ps
       with load-sized delay cells, and balanced the port registers by
       the measured step of each delay cell after the stage's repair: 210
       of 274 in the range that lands in the window, none of it routed.
       That plan is now in the flow behind ``CORE_CLOCK_RAISE=1`` (row T3)
       and was built to sign-off in run F4: core_clk's sink mean rose from
       286.8 to 312.0 ps by the post-route stage's measure, its port
       registers read 339.6 to 352.4 ps there, and a flavour swap of 3
       delay cells brought them to 339.6 to 347.4 ps on the final database
       with no sink over 350 ps. The integration notes give each clock's
       port register arrival.
     - ``scripts/check_clocks.tcl`` fails outside the window. Met in run
       F4 with the rule check of 514fa1f and the RTL of 5289164:
       ``SIGNOFF PASS vc1_vlc: 28 passed`` and the check passed (core_clk's
       port registers 339.6 to 347.8 ps at SS, fab_clk's 336.6 to 348.6 ps,
       ``runs/full_pass4.rst``, "Sign-off's RTL comparison and the lane
       tables"); ``CORE_CLOCK_RAISE=1`` is the default since. Earlier: open
       for core_clk (the same figures in run
       F3b, ``runs/full_pass3b.rst``, whose sign-off passed; run F4,
       ``runs/full_pass4.rst``, where the check passed and sign-off failed
       on three routing corner spacings at 25f9ff3 and on one, in routing
       and DRC, at 2e1ce2e); see
       ``runs/post_route_eco.rst``, "Stage revised: fab_clk only, tie nets,
       slew, a routed hold round", for the figures of run R3 through the
       revised stage
   * - S4
     - An asynchronously asserted reset changed ``f_tvalid`` inside the
       fabric's setup window.
     - high
     - Both reset edges pass two flops, so port handshakes change only on a
       clock edge.
     - by structure (``reset_sync``); bench ``reset_fab`` on a stalled word
   * - S5
     - A core reset moved the crossing buffer's Gray write pointer by several
       bits at once, so the fab side could read an old word.
     - high
     - A side in reset freezes its pointer until the other side acknowledges,
       and the core side sees the buffer as full throughout.
     - bench ``reset_core``, ``reset_fab``, ``reset_both``
   * - S6
     - Synthesis removed the escape mode 3 registers that revision A1 needs.
     - medium
     - The registers are marked dont_touch before the flow's dead-logic
       removal, with the reason in the flow script.
     - floorplan check (kept registers), which failed on placement run 2
   * - T1
     - The tree builder no longer builds a tree below clock gates of at most
       16 registers; the gate's own BUFx6f drives them. Their registers then
       arrive earlier than the rest (placement estimate: core_clk spread 124
       ps against 99), which moves hold and setup on every path into and out
       of them, and the clock slew at those registers rests on one buffer.
     - medium
     - The functional repair times the new tree as it stands; its hold
       buffers fell from 3,485 to 2,528 and setup after the tree stayed
       positive (R2). Port registers keep their balance step and the
       post-route stage.
     - ``runs/clock_tree_small_gates.rst`` and ``runs/routing.rst`` (R2, R3
       at global route); sign-off's clocks group (clock slew at TT) on a
       routed run, not yet run
   * - T2
     - The scan chains are ordered by clock gate group within each strip
       instead of by location alone. A chain could then jump between distant
       groups, lengthening scan wires, or separate a synchronizer's first
       stage from its second.
     - low
     - Groups follow the mean position of their members along the strip's
       path, and the synchronizer pairs are put back in order after the
       grouping, as before.
     - ``make ci-place`` (floorplan and constraint checks) and the early
       sign-off run on the new stitch; ``scripts/scan_shift.sh`` on a routed run, not yet run
   * - T3
     - core_clk's tree is raised (``CORE_CLOCK_RAISE=1``, review case S3):
       delay cells ahead of every branch whose sinks lie under 318 ps at the
       estimate, and a delay cell by its measured step ahead of each group
       of port registers after the tree stage's repair. Paths between
       raised and unraised sinks see new skew in every mode; the tree gains
       about 220 cells and the repair about 1,300 hold buffers, which crowd
       M2; a resized port delay cell is legalized and routed again, which
       moves its registers after their arrival was judged; and the latest
       sink may pass 350 ps.
     - medium
     - The tree stage repairs setup and hold after the raise and again
       after the port balance; the post-route stage times every mode on
       extracted wires and repairs hold; a last step after the rule check
       (``flow/vt_trim.tcl``) swaps threshold flavours only, which moves
       no cell and no wire, until every port register lies in 335 to
       349.5 ps with no sink over 350 ps. The default flow
       (``CORE_CLOCK_RAISE=0``) built the signed-off tree of run F3b until
       run F4 signed off; ``CORE_CLOCK_RAISE=1`` is the default since.
     - run F4 (``runs/full_pass4.rst``): global route with no overflow,
       detailed route clean, post-route setup +45.1 ps and hold +3.8 ps at
       the stage's own reading; on the post-route result with the
       flavour step tried, ``scripts/check_clocks.tcl`` passed and
       sign-off's clocks (18 of 18; core_clk's port skew 33.3 of 44.4 ps),
       slack (54 of 54) and electrical (19 of 19) groups passed. On its
       final database (rule check of eight rounds, flavour step, final
       steps at 25f9ff3): ``scripts/check_clocks.tcl`` passed and sign-off
       ended ``SIGNOFF FAIL`` on routing (three M3 corner spacings left by
       the rule check) and record (against F3b's recorded figures), every
       other group passing. With the rule check's keep-outs (2e1ce2e) the
       check passed again and sign-off failed on routing and DRC alone,
       one M2 corner spacing found in the check's last round; with the
       rule check of 514fa1f sign-off's routing and DRC groups pass on
       the final database; its whole sign-off then passed with the lane tables as case statements (5289164), and the default became ``CORE_CLOCK_RAISE=1``. Closed by run F4
