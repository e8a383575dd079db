# Illampu-BF: the specification's limits for the level illampu_bf

kind = "block"
kit = "sky130hd"

# Twice the planned 90,000 cells; synthesis settings alone move the count by half.
cells = 180000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# ---------------------------------------------------------------- clocks
# 115.2 MHz and 102.4 MHz, rounded down by under 1 ps.

[[timing.clock]]
name = ["clk_ais"]
modes = ["ais", "vde", "shift"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_vde"]
modes = ["ais", "vde", "shift"]
period_ns = 9.765
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["pclk"]
modes = ["ais", "vde", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["ais", "vde", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Any other clock, such as a virtual clock for port timing, takes its mode's clock.

[[timing.clock]]
name = ["*"]
modes = ["ais"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["vde"]
period_ns = 9.765
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------- ports
# Input and output delays, from the mean clock arrival at the port registers.

[[timing.port]]
name = ["chn_*"]
modes = ["ais"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["chn_*"]
modes = ["vde"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["dmd_*"]
modes = ["ais"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
load_ff = 50.0

[[timing.port]]
name = ["dmd_*"]
modes = ["vde"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
load_ff = 50.0

[[timing.port]]
name = ["apb_*"]
modes = ["ais", "vde"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["ais", "vde", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# In shift mode every other port is timed against scan_clk like the scan pins.

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["dmd_*"]
load_ff = 50.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ---------------------------------------------------------------- goals
# Beams of one snapshot in 512 cycles, sustained.

[[goal]]
figure = "bench_snapshot_cycles"
max = 512

# First beat of a snapshot to its first beam sample at dmd_data, beats back to back.

[[goal]]
figure = "bench_first_beam_cycles"
max = 44

# Beams resume after a mode switch, the worse of the two directions.

[[goal]]
figure = "bench_resume_cycles"
max = 4000

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: 2,798.88 x 1,865.92 um (3:2) at 55 % starting
# utilization of the open regions, 5,222,486 um2, within the die plan's 7 mm2.

[[goal]]
figure = "die_area_um2"
min = 5222400
max = 5222500
