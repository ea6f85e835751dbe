include = "signoff/vc1_vlc.limits.toml"
design = "$build/a1/src/design.json"
# a flat block of about 80,000 cells after the tree and repair: twice the
# tools' time-outs
patience = 2

# build folder, for a run on another copy of the build (-D build=...)
[vars]
build = "build"

# A1's RTL through the flow's synthesis; the layout is A0's, rewired from
# the spare cells (make a1-synth a1-eco)
[files]
synth = "$build/orfs/results/asap7/vc1_vlc/a1/1_2_yosys.v"
odb = "$build/orfs/results/asap7/vc1_vlc/a1/6_final.odb"
gds = "$build/orfs/results/asap7/vc1_vlc/a1/6_final.gds"

# metal-only change: cells, fill, M1 and the clock tree as A0 left them
[frozen]
start = "$build/orfs/results/asap7/vc1_vlc/base/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
reason = "revision A1 changes V1 and the metals above it only, from A0's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# SRAMs: kit views, our behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/vc1_vlc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vc1_vlc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/vc1_vlc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Synthesis merges registers whose next states are equal: the top bit of
# each crossing side's binary count with the top bit of its Gray pointer,
# the four plane units' copies of the previous flag, bit 0 of the bitplane
# height and the packer's two keep stages, each with a register that holds
# the same value. The comparison with the RTL left these without a
# partner and the registers they feed unpaired; those rest on the random
# runs.
[[retimed]]
registers = ["u_output.read_binary[5]", "u_packer.u_side.pointer_binary[5]",
             "u_bitplane.u_count.g_plane[*].u_plane.prev_flag",
             "u_bitplane.u_count.g_plane[0].u_plane.height_plus1[0]",
             "u_packer.u_data.s1_keep[*]", "u_packer.u_data.s2_keep[*]"]
reason = "Yosys merges registers of equal next state (Gray and binary top bits, plane copies, keep pipeline); the RTL's names are listed"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through its domain's two-flop synchronizer"

# the four-state run must report an unknown control output
[[fault]]
name = "xcheck_ready_unknown"
patch = "tests/cases/fault_xcheck_ready.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.u_side.acknowledge", "u_output.u_side.pointer", "u_output.u_side.request", "u_packer.u_side.acknowledge", "u_packer.u_side.pointer", "u_packer.u_side.request"]
reason = "crossing buffer: Gray pointers and the reset handshake flags, each through a sync_cell two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packer.u_buffer.entries[*].entry"]
to = ["u_output.f_tdata", "u_output.f_tdest", "u_output.f_tkeep", "u_output.f_tlast"]
reason = "crossing buffer words: written before the write pointer moves, read on fab_clk only once the synchronized write pointer shows them"
