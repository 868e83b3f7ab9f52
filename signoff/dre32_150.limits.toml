# Disk registration engine at 32 windows, clk_core speed grade of 150 MHz: the specification's
# limits for level dre32_150
kind = "block"
kit = "ihp-sg13g2"
cells = 122000                 # ceiling: twice the planned 61,000 cells at 150 MHz (55,795 at 115 MHz)

[limits]
ir_drop_pct = 1.5              # the block's share of 2.5% per rail; the chip grid keeps 1.0%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666              # 150 MHz
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.50]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz on all three
uncertainty_ns = [0.05, 1.20]

# pixel port, south edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# result port, notch edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# register port, west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads, every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_disk_cycles"       # FIGURE disk_cycles: longest refinement of one disk
max = 2112

[[goal]]
figure = "bench_pass_gap_cycles"   # FIGURE pass_gap_cycles: last pixel of a pass to first of the next
max = 96

[[goal]]
figure = "bench_dropped_frames"    # FIGURE dropped_frames: frames skipped at full rate, every window enabled
max = 0

# size driver, from the workload run of the testbench
[[goal]]
figure = "bench_windows"           # FIGURE windows: windows that returned a record in every frame of the workload run
min = 32

# outline, the frozen L of dre32: 2,820 x 2,200 um with a 1,525 x 1,220 um notch in the northeast;
# the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 6204000
