# Dachstein-ARE, reduction slice partition (are_slice, placed four times): the specification's limits.
# Port budgets follow the top's budgeting and stand in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 46000                              # twice the estimate of about 23,000

[limits]
ir_drop_pct = 0.6                          # the partition's share of the 3% per rail; the top takes 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# outline at RTL freeze: the frozen netlist's cell and macro area at the starting utilization of 50%
# (A0 190.62 x 53.19 um = 10,139 um2; B0 is narrower)
[[goal]]
figure = "die_area_um2"
max = 10240
