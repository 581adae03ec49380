kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"        # M8 and M9 carry the chip grid

[power]
macro_mw.fakeregfile_64x64 = 1.7     # 1.5 mW at 1.0625 GHz, scaled to 1.2 GHz
macro_mw.fakeram_256x128 = 4.6       # 4.0 mW at 1.0625 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "readout_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_segment_interval"
max = 352

[[goal]]
figure = "bench_flat_segment_interval"
max = 352

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 52% utilization, 1.6:1, 485 rows
min = 28863
max = 28927
