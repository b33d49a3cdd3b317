# Jericho-PKE4, the four-element derivative: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# the planned four-element size, about 30,000 placed cells: the ceiling is twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, 133 MHz and its synchronous half
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# west, operand stream from the key-store DMA
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# east, result stream to the host bridge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.1, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# north, AXI4-Lite and interrupt on cfg_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.1, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 10

# south and every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [1, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [1, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# four elements, and a 2048-bit multiply within 4,500 cycles as it stands
[[goal]]
figure = "bench_elements"
min = 4
max = 4

[[goal]]
figure = "bench_mul2048_cycles"
max = 4500

# the workload's two 1024-bit exponentiations take the same number of cycles
[[goal]]
figure = "exp1024_cycle_difference"
value = "abs(bench_exp1024_first_cycles - bench_exp1024_second_cycles)"
max = 0

# the outline joins these limits once the first synthesis at four elements sets it
