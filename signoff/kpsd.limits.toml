kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# pixel stream, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.75]

# blob records, east edge
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_line_cycles"
max = 1040

# outline at 56% starting utilization of the frozen netlist, core to die ring included
[[goal]]
figure = "die_area_um2"
max = 5300000
