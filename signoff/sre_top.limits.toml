# sre_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 30000                        # top logic, about 15,000 cells planned

[limits]
ir_drop_pct = 1.5                    # 3% per rail, shared with the lane partition

[routing]
top_layer = "M7"                     # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 1.6       # dictionary
macro_mw.fakeram7_64x256 = 1.6       # force mask and value
macro_mw.fakeram7_128x64 = 0.8       # force map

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

# Ports
[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_dict_shifts_per_kcycle"
min = 995

[[goal]]
figure = "bench_literal_shifts_per_kcycle"
min = 497

# Outline at 52% utilization: top cells, taps, the 17 SRAMs and the eight
# partitions over the L's core. The bounding box of that L is about
# 176,800 um2 for the RTL as frozen.
[[goal]]
figure = "die_area_um2"
max = 176000

# Power recovery of release 1.1: the workload run at most 150 mW for the
# whole block (release 1.0: 174.7 mW).
[[goal]]
figure = "power_mw"
max = 150
