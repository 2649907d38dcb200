# Nannyberry-EDEC revision C at 900 MHz: revision C's database at 1.111 ns, and hold kept for the chip's flat timing
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the SRAMs have no characterized power
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# bitstream from the NoC read DMA, north edge
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# token streams to the reconstruction block, south edge
[[timing.port]]
name = ["tok*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# four lanes together, from the workload run
[[goal]]
figure = "bench_tokens_per_cycle"
min = 0.8

# hold that the plan leaves for the chip's flat timing, at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# outline frozen with the RTL: a 283.392 x 189.000 um core in a 285.552 x 191.160 um die
[[goal]]
figure = "die_area_um2"
max = 54586.2

# corners of the updated kit; the configuration gives each its extraction rules
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"
