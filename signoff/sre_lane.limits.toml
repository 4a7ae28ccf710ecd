# sre_lane: the specification's limits for the lane partition

kind = "block"
kit = "asap7"
cells = 42000                        # one lane partition, about 21,000 cells planned

[limits]
ir_drop_pct = 1.5                    # 3% per rail, shared with the top

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.470                 # each Gray pointer bit, and every other bounded crossing

# Clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Outline at 58% utilization for the RTL as frozen: about 2,700 um2 of
# cells and taps over the core, plus the core margin.
[[goal]]
figure = "die_area_um2"
max = 4850

# Power recovery of release 1.1: the workload run at most 6.0 mW, a third
# below release 1.0's 8.91 mW.
[[goal]]
figure = "power_mw"
max = 6.0
