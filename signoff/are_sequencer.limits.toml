# Dachstein-ARE, sequencer partition (are_sequencer): the specification's limits.
# Port budgets follow the top's budgeting and stand in the sequencer's own configuration.
kind = "block"
kit = "asap7"
cells = 38000                              # twice the estimate of about 19,000

[limits]
ir_drop_pct = 0.6                          # the partition's share of the 3% per rail; the top takes 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: the frozen netlist's cell area at the starting utilization of 56%
# (A0 113.40 x 55.89 um = 6,338 um2), with 3% for the open protocol fault's change
[[goal]]
figure = "die_area_um2"
max = 6530
