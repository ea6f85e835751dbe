Clock tree studies
==================

The clock tree alone was built on the placed database of the CI flow at
commit 405b858 (the same RTL as now), with the flow's ``pre_cts.tcl`` and the
tree builder, and measured by ``scripts/check_clocks.tcl`` on that database
(placement parasitics, the platform's clock wire estimate, no timing repair).
Each study changed one thing against the one before it. Insertion is the
range over all core_clk sinks at SS; the limit is 350 ps.

=====  ============================================================  ===================  ===================
Study  Change                                                        core_clk at SS (ps)  fab_clk at SS (ps)
=====  ============================================================  ===================  ===================
A      stock: BUFx12 LVT tree, ICGx1 RVT gates, AO22x2 LVT mux       480.4 to 581.6       192.4 to 226.8
C      BUFx12 SLVT tree                                              439.4 to 537.2       177.6 to 209.4
B      and SLVT gate, gate buffer and mux cells                      384.7 to 482.2       169.2 to 201.1
D      and gate copies for every 40 registers (``gate_clone.tcl``)   316.4 to 393.2       168.6 to 200.8
E      copies for every 24 registers                                 310.5 to 412.3       168.6 to 200.8
F      copies for every 64 registers                                 330.2 to 415.8       168.6 to 200.8
G      D with sink clusters of 30 and 40 um                          316.4 to 700.7       168.6 to 200.8
J      D with the SRAM clock pins one level above their leaf         316.4 to 464.4       168.6 to 200.8
K      D with a BUFx12 for each SRAM clock pin, one level up         316.4 to 388.4       168.6 to 200.8
=====  ============================================================  ===================  ===================

What the paths showed (``report_checks -format full_clock_expanded`` at SS):

- In A, a bitplane row buffer flop sat behind four levels to its gate, the
  gate (25 ps) and its buffer (52 ps), then four levels below the gate; the
  builder put seven delay buffers (170 ps) ahead of the ungated registers to
  match. Without them the ungated registers were at about 330 ps.
- The gates with the most registers were the scan unit's extract register
  (769), the four bitplane row buffers (641 each), the scan load words (193
  each) and the input skid and word registers (129 to 136).
- In D the remaining latest sinks were SRAMs and spare flops on the same leaf
  as an SRAM: an SRAM clock pin is 25 fF, about fifty flops' worth. In J that
  load on a higher net slowed its whole branch; in K the SRAM's own buffer
  took 48 ps to drive it, so the flow feeds it from two levels above the leaf.
- E's and F's latest sinks were later than D's (412 and 416 ps); their
  distributions below the SRAMs were not read. 40 was kept.

With ``-balance_levels`` the tree was the same as J. The study runs took 3 to
8 minutes each at 4 threads; their scripts were scratch and are not kept, the
flow's ``pre_cts.tcl``, ``gate_clone.tcl`` and ``clock_balance.tcl`` hold the
result.

``flow/check_names.tcl`` stopped the study flow on that older placement with
"1208 nets share a cell's name" (the scan enable tree and the spare ties named
nets after their cells); ``enable_tree.tcl`` and ``spares.tcl`` now name them
apart, and the check passes on the new placement.
