# Piave-SYNC two-SRAM derivative sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 25,800 cells of the release 1.3 netlist with two
# field-sync phases, as a ceiling
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# a crossing's data settles within one core clock period
[timing]
max_delay_ns = 9.4

# core clock, 106 MHz functional and 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.434
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# configuration clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port, scan ports included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

# sample input from the down-converter
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.8]

# stream to the equalizer
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 4.7]

# lock and status
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# register port on the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# sustained input rate: one sample every two cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

# outline: 4:3 die sized for 53% starting utilization of the synthesized
# cells and the two 1024x64 SRAMs, 151 steps of core (1542.24 x 1156.68 um
# die, 1,783,879 um2) for 386,900 to 399,100 um2 of cells
[[goal]]
figure = "die_area_um2"
max = 1790000

# power on the workload run, within the 10.1 mW budget of release 4.0
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 10.1
