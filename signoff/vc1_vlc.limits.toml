# vc1_vlc: the specification's limits (SS 0.63 V 100 C for setup, FF for hold)
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.0      # plane SRAMs
macro_mw.fakeram7_64x256 = 3.0      # coefficient SRAMs
macro_mw.fakeram7_128x64 = 1.5      # FIFO SRAM

[timing]
max_delay_ns = 0.8889               # crossings and asynchronous inputs: one core_clk period

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889                # 1.125 GHz
uncertainty_ns = [0.008, 0.02667]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25                    # 800 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.008, 0.3]

# quantizer stream
[[timing.port]]
name = ["q_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# fabric stream
[[timing.port]]
name = ["f_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan ports in the functional mode, against the chain's own clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in the scan modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock drivers
[[timing.port]]
name = ["core_clk", "fab_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# worst-case macroblock: 384 / LANES + 32 cycles at the planned two lanes
[[goal]]
figure = "bench_mb_cycles"
max = 224

# outline: 185.922 x 149.580 um die, 1.25:1 core, 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 27811
