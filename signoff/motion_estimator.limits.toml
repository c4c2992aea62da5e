# Malayaite-ME, the specification's limits for the level motion_estimator

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000, a ceiling for synthesis settings

[limits]
ir_drop_pct = 3                # per rail, at the slow corner

[routing]
top_layer = "M7"               # signal layers M2 to M7

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0, fakeram7_64x256 = 4.0 }

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the testbench's FIGURE line

[[goal]]
figure = "bench_cycles_per_block"
max = 2314                     # 14,400 blocks per face, 30 frames per second, 1.0 GHz

# Outline, fixed at RTL freeze: 47% starting utilization of the frozen netlist
# gave a 297.3 x 198.2 um core and a 299.5 x 200.3 um die

[[goal]]
figure = "die_area_um2"
max = 60000
