# Dachstein-ARE, top level (are_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 20000                              # the top's own logic, twice the estimate of about 10,000
related_clocks = [["core_clk", "reg_clk"]] # the register clock is divided from the core clock, in phase

[limits]
ir_drop_pct = 2.4                          # the top's share of the 3% per rail; each partition takes 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: 937.5 MHz core, 468.75 MHz register clock, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# link credits and accept-or-hold, router adjacent
[[timing.port]]
name = ["link*_rx_credit", "link*_rx_hold", "link*_tx_credit"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# link data and valid, router adjacent
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# barrier sideband
[[timing.port]]
name = ["barrier_*"]
modes = ["func"]
input_ns = [0.0, 0.587]
output_ns = [0.0, 0.587]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite register port and its interrupt, tile fabric, distant
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan, test, reset and clock pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every pin in scan shift, against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the bench
[[goal]]
figure = "bench_flits_per_link_cycle"      # accepted flits per link per cycle, sustained workload
min = 1.0

[[goal]]
figure = "bench_sum_latency_cycles"        # flit registered at the link pins to its sum leaving them, no contention
max = 10

# outline at RTL freeze: the partitions at their starting utilization, the pin strip and
# channels of at most 12 um (A0 213.30 x 345.60 um = 73,716 um2; B0 is narrower)
[[goal]]
figure = "die_area_um2"
max = 75200
