kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# PORTS

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_det_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_cycles_per_detection"
max = 3000

# The frozen outline, 3,709.28 x 927.20 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3440000
