# Rigel-ACQ acquisition engine: limits from the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 158000                     # twice the planned 79,000, corrected at trial synthesis

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer        = "TopMetal1"     # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.695             # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes          = ["func"]
period_ns      = 20.0              # 50 MHz DDR
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz tester clock on all five pins
uncertainty_ns = [0.05, 1.2]

# Ports by interface
[[timing.port]]
name       = ["lane*_data*", "lane*_frame"]
modes      = ["func"]
input_ns   = [1.8, 8.2]            # valid 1.8 ns either side of each edge
both_edges = true
against    = "pin"

[[timing.port]]
name       = ["host_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["tx_*"]
modes      = ["func"]
input_pct  = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]     # scan ports, and every port in shift
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_samples_per_cycle"     # capacity run, four lanes at one sample a core cycle
min    = 3.96

[[goal]]
figure = "bench_max_lost_samples"          # every in-spec run
max    = 0

[[goal]]
figure = "bench_max_notice_latency_cycles" # latency run, without contention
max    = 18

# Outline of the RTL freeze of revision 2.0: 52% starting utilization, 4:1,
# about 5,239 x 1,310 um on the site and row grid (release 1.0's outline,
# 5,021.76 x 1,258.74 um, was sized for the smaller first freeze)
[[goal]]
figure = "die_area_um2"
max    = 6875000
