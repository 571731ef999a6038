kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[timing]
max_delay_ns = 0.888           # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "clk"                   # core, 1.125 GHz
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"                  # fabric, 400 MHz
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                     # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "fe_*"                  # front-end samples
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbi_*"                 # crossing bus in
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "te_*"                  # transform engine, both links
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eq_*"                  # equalizer link
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tc_*"                  # timing correction
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbo_*"                 # crossing bus out
modes = ["func"]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # AHB-Lite, 45% of the fabric period
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # clocks, resets and scan ports
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACRO POWER ESTIMATES
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_256x32 = 1.5 }

# THROUGHPUT
[[goal]]
figure = "bench_reader_block_cycles"    # mean cycles per block on te_smp, workload run
max = 64

[[goal]]
figure = "bench_rotator_block_cycles"   # mean cycles per block on eq, workload run
max = 64

# OUTLINE AT RTL FREEZE
# 52% utilization of the frozen netlist in a 1.4:1 core, with the table column
# setting the height: core 139.104 x 99.360 um, die 141.264 x 101.520 um.
[[goal]]
figure = "die_area_um2"
max = 14342
