# Kanpur-SF chip, flat with its pad ring: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; this ceiling is twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times the peak workload's power; static drop scales with current, so 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5; grid on Metal5, TopMetal1 and TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# sealed and filled chip
density = true

[timing]
# crossings and asynchronous inputs: at most one core period
max_delay_ns = 7.5

# clocks: uncertainty is [hold 50 ps, setup 3% of the period]
# generated and virtual clocks carry their master's name as a prefix
[[timing.clock]]
name = "core_clk*"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "bus_clk*"
modes = ["func", "bist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sck*"
modes = ["func", "bist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# bus inputs: valid 9 ns after bus_clk at its pin, held 2 ns
[[timing.port]]
name = ["bus_*"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
against = "pin"

# bus outputs: valid 12 ns after bus_clk at its pin into 10 pF; held 2 ns, as the bus holds the filter's inputs
[[timing.port]]
name = ["snp_en*", "rsp_*"]
modes = ["func", "bist"]
output_ns = [-2.0, 8.0]
against = "pin"

# SPI: 25 ns input delay, 22 ns output delay against spi_sck at its pin
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 22.0]
against = "pin"

# asynchronous level outputs, synchronised on the board: within one core period
[[timing.port]]
name = ["rdy", "irq_n"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
against = "pin"

# scan shift at 20 MHz: inputs change 10 to 20 ns after the scan clock, outputs strobed 10 ns before the next edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 10.0]
against = "pin"

# every port: board driver and 10 pF board load
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput: a tenure at every bus clock answered without retry in the peak workload
[[goal]]
figure = "bench_snoops_per_bus_clock"
min = 1.0

# outline at the RTL freeze: square core at 53% utilization, keep-out included, inside the 80-pad ring (2,314 um a side)
[[goal]]
figure = "die_area_um2"
max = 5354596
