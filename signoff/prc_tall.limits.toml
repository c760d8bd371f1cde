kind = "block"
kit = "asap7"

# synthesized cells planned for about 85,000 placed; the bar of 1.5 times keeps
# one level within the 110,000 cells that the sign-off machine takes
cells = 73000

[limits]
# the block's share of the 3% rail budget; the modem top's M8 and M9 grid takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# estimated SRAM read power, added to each instance
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5

# compute clock, 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.025]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# layer symbols, from the adjacent modulation mapper
[[timing.port]]
name = "layer_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# antenna samples, toward the IFFT block across the die
[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# reports, sounding vectors and slot allocations
[[timing.port]]
name = "csi_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# configuration ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets, straps and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: one RE of four layers to 16 ports every 8 cycles at 8 lanes
[[goal]]
figure = "bench_cycles_per_re"
max = 8.0

# the tall part's outline, for a column about 164 um wide between the mapper and the IFFT:
# 164.160 x 211.680 um die, core 159.840 x 207.360 um (1:1.3 width to height on the row and
# 2.16 um macro grids), within the 1.41 GHz part's area at 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34821.0

[[goal]]
figure = "die_width_um"
max = 164.160

[[goal]]
figure = "die_height_um"
max = 211.680

[[goal]]
figure = "core_height_to_width"
value = "core_height_um / core_width_um"
min = 1.29
max = 1.31
